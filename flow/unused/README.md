# Flow changes that the current layout does not use

Nothing here is read by `make`, by the sign-off or by CI.

## `full-13-tree-and-hold.patch`

The tree-stage and ECO changes of run full-13, kept as a patch against the
current flow. They run as committed at 8a1c132 (full-13's A0, and b0-08's B0
on it); `git apply flow/unused/full-13-tree-and-hold.patch` puts them back on
the current tree. The patch was written by `git diff` from the current flow
to the flow of 8a1c132, for `Makefile`, `scripts/stage.sh`,
`flow/cts_balance.tcl`, `flow/cts_post.tcl` and `flow/eco.tcl`.

What it changes:

- Tree stage: clock nets whose worst load reads over 45 ps on the placement
  estimate are split, in up to six rounds (the current flow: 85 ps, three
  rounds); a long clock net to one load gets a buffer halfway; a clock gate
  too weak for its net becomes `ICGx8DC`.
- ECO stage: clock nets over 50 ps on the routed wires get a second driver
  before repair, the wires are extracted again, and the clock nets are routed
  on M4 to M7.
- A hold stage after the ECO (`eco_hold`): B0's round script (`eco/b0.tcl`)
  with A0's constraints, func mode only, on the ECO's routed result.

Why it is not used: its aim was the specification's 60 ps transition on
every clock-network pin, and full-13 still missed that (80.8 ps at SS against
full-12's 91.8 ps). The splits made many leaves early, the leaf balancer then
added 3,312 buffers (full-12: 655), and skew (114.8 ps), the port-register
windows (rp_ 28.3, axi_ 30.4 ps), insertion delay (495.5 ps) and the hold-buffer
share (8.0%) all came out worse than full-12's, which met skew, the windows and
the hold-buffer share. The records are `runs/full-13.rst` and
`runs/b0-08.rst`.
