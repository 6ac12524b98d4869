# Flow changes that the current layout does not use

Nothing here is read by `make`, by the sign-off or by CI.

## `full-14-tree.patch`

The flow of run full-14, kept as a patch against the flow of full-13
(8a1c132). It runs as committed at 990108d. The patch was written by
`git diff` from full-13's flow to the flow of 990108d, for `Makefile`,
`scripts/stage.sh`, `flow/cts_balance.tcl`, `flow/cts_post.tcl` and
`flow/eco.tcl`. On the flow of full-15 its `Makefile` and `scripts/stage.sh`
parts no longer apply (`git apply --check` fails there), since full-15
added the clock rounds and the setup stage; the other three files' parts
do.

What it changes:

- The tree stage goes back to full-12's settings: clock nets are split at
  85 ps on the placement estimate in up to three rounds, with no one-load
  buffers and no `ICGx8DC` swap.
- The leaf balancer gives a leaf driver that also feeds other leaf drivers
  its delay buffers ahead of its own registers only, one buffer at their
  centre.
- The ECO stage has no clock split on the routed wires, its setup repair
  runs without buffer removal (which stopped full-14's first ECO with
  GRT-0703), and there is no hold stage after it.

Why it is not used: on the current RTL it gave a worse layout than full-13.
A0 failed sign-off on the port-register window (50.071 ps against 50 at SS),
and the own figures with sign-off's wires were skew 113.6 ps, rp_ window
35.8 ps, hold buffers 7.2% of cell area and a clock-network slew of 144.6 ps
at SS. The record is `runs/full-14.rst`.

## `full-14-grt-trial.patch`

A trial on top of full-14's flow, recorded in `runs/full-14.rst` (Clock wire
estimate): before the leaves are balanced on the global routes, the tree
stage's delay buffers ahead of the leaf drivers that read late there are
taken out. It applies to 990108d (`git apply` after
`full-14-tree.patch`); the patch was written by `git diff` from 990108d to
the trial's flow. It took the latest leaf on the global routes from 454.9
to 443.6 ps and changed neither the hold-buffer count nor the routed skew
much (110.2 ps), so it is not used.
