# Douro-IOMMU

Douro-IOMMU is the address translation agent behind one x16 PCIe 5.0 root port
stack of a server I/O die. It answers ATS translation requests and
untranslated-access lookups from a context cache and a 1,024-entry IOTLB, walks
nested page tables over an AXI4 master with `WALK_CONTEXTS` walks in flight,
queues page requests to memory, and runs queued invalidation with ATS
invalidations to devices and write-ordering waits. It is one flat ASAP7 block
at 1.0 GHz with 11 SRAM macros. Two revisions are kept: A0 on the base targets,
and B0, an ECO on A0's routed database for tighter hold and data slew.

<img src="runs/full-12/routed_clock.png" width="560" alt="Routed block of run full-12 with its clock nets drawn from driver to loads">

The picture is the routed A0 block of run full-12, with each clock net drawn
as straight lines from its driver to its loads.

**Version 1.0 was marked from commit 7a36180 (A0: flow 832e942; B0: `eco/`
of ade5d23), with A0 signed off and B0 open on data slew. Since then run
full-12 (commit 7058569) changed A0's clock tree and B0's placement of new
cells; its figures below are the current state. No release has been marked
from it yet.**

- A0, full-12 (`make signoff` at commit 7058569 with an empty build folder):
  **SIGNOFF PASS** for `signoff/douro_iommu.toml` (29 checks). The tree
  stage now splits every clock net whose load slew exceeds 85 ps on the
  placement estimate between two drivers (`flow/cts_balance.tcl`), so that
  no input of the tree's own buffers reads over 110 ps (91.8 ps at most,
  against 140.1 ps in full-10), which B0's scope freezes. With it
  the own skew target (63.0 ps) and hold-buffer share (5.9%) pass; insertion
  delay (429.8 ps) and utilization (60.5%) still miss (`signoff/pending`).
- B0 in full-12 (run b0-07, `eco/` of 5cc1485 on full-12's A0): new cells
  that repair puts over an SRAM are moved clear of it before legalization.
  Its result is recorded in `runs/b0-07.rst` once its sign-off has run; until
  then B0's figures in the table are b0-06's, on full-10's A0 (setup +1.2 ps
  at SS, hold +5.0 ps at FF, `electrical` open on 2 data pins up to 120.9 ps
  and on 22 to 24 inputs of the tree's leaf buffers up to 137.9 ps).
- Release 1.0 (commit 7a36180) was marked on the second ground the project
  set for it: not both revisions passed, but every remaining miss had had at
  least three different attempts and stood listed, and `signoff run
  --release` was run on both configurations: A0 PASS (full-10), B0 FAIL on
  `electrical` alone (b0-06). Its records are `runs/full-10.rst`,
  `runs/b0-06.rst` and `runs/full-11.rst`.

## Targets and measured figures

A0 figures are from full-12's sign-off (commit 7058569) and the own checks
on its database; full-07 to full-11 (flow 832e942) gave the figures that
`runs/full-12.rst` compares them with. B0 figures are from b0-06's sign-off (`eco/` of ade5d23, on full-10's A0,
sign-off at commit 200b14a) and the own scripts on its database; run full-11
(`make signoff` from a clean checkout at 9577f2c) gave every one of them
again.

| Target | Limit (A0 / B0) | A0 | B0 | Run |
|---|---|---|---|---|
| Hit latency | at most 8 cycles | 7 | 7 (same RTL) | bench `test=workload`, A0 full-12, B0 b0-06 sign-off |
| Walks in flight | `WALK_CONTEXTS` (6) | 6 | 6 (same RTL) | bench `test=workload`, A0 full-12, B0 b0-06 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 72,806 at synthesis; 93,431 placed cells, 801 of them added by A0's ECO stage | 2,394 added by the B0 ECO (98,072 placed cells) | A0 full-12, B0 b0-06 |
| Outline | frozen, 45,424 to 45,425 um2 | die 268.326 x 169.29 um (45,424.9 um2) | unchanged (frozen check) | A0 full-12, B0 b0-06 sign-off |
| Utilization | sized at 52% (own target 60%) | 60.5% routed (missed) | 61.6% | A0 full-12, B0 b0-06, own check |
| Setup at 1.0 GHz | WNS 0 at SS | met: func SS +5.6 ps, TT +106.5, FF +154.0; shift SS +450.3, TT +606.9, FF +694.8 | met: func SS +1.2 ps, TT +96.2, FF +143.7; shift SS +430.3, TT +595.8, FF +689.3 (b0-05: func SS -14.7 ps) | A0 full-12, B0 b0-06 sign-off |
| Hold, SS / TT / FF | 5 ps / 10 ps uncertainty | met: +16.9 / +14.2 / +7.5 ps, both modes | met: +9.6 / +7.8 / +5.0 ps, both modes (A0's database with 10 ps: +11.3 at SS, +2.7 at FF) | A0 full-12, B0 b0-06 sign-off |
| Data slew | 150 ps / 110 ps | met at every corner (worst 141.8 ps at SS); no input of the tree's own buffers over 91.8 ps | **missed**: 2 data pins, `place26347/A` 120.9 ps and `place26331/A` 120.6 ps at SS; 22 to 24 leaf clock-buffer inputs up to 137.9 ps (frozen tree) | A0 full-12, B0 b0-06 sign-off |
| Clock-pin slew | 60 ps at TT | met (47.4 ps) | met (52.0 ps), frozen tree | A0 full-12, B0 b0-06 sign-off |
| Clock skew | 80 ps | 63.0 ps (met) | 93.0 ps, frozen tree | A0 full-12, B0 b0-06, own check with sign-off SS parasitics |
| Insertion delay | 350 ps | 429.8 ps (missed) | 473.4 ps, frozen tree | A0 full-12, B0 b0-06, own check |
| Port-register window | 25 ps own, 50 ps sign-off | own rp_ 12.5, axi_ 16.2, cfg_ 9.3 ps; sign-off passes (26.5 ps) | own rp_ 17.0, axi_ 14.1, cfg_ 10.4 ps; sign-off passes | A0 full-12, B0 b0-06 |
| Hold buffers | 6% / 8% of cell area | 5.9% (met) | 6.8% (met) | A0 full-12, B0 b0-06, own checks |
| SLVT share | at most 32% of cells | 4.4% | 5.2% | A0 full-12, B0 b0-06, own check |
| Static IR drop | 2% per rail | VDD 1.37%, VSS 1.69% | VDD 1.77%, VSS 1.36% | A0 full-12, B0 b0-06 sign-off |
| Router violations, DRC, LVS | none | 0; DRC pass (258 rules); LVS pass | 0; DRC pass; LVS pass | A0 full-12, B0 b0-06 sign-off |
| Equivalence | ECO result equals A0's netlist | | `equiv` and `rtl` pass; `frozen` (clock tree, logic, ports, pins, outline) passes | b0-06 sign-off |
| Coverage | 90% lines and branches | pass (99.8% lines, 99.2% branches) | pass | A0 full-12, B0 b0-06 sign-off |
| Mutants | 26 of 30, 14 of 20 control | pass | pass | A0 full-12, B0 b0-06 sign-off |
| ECO touched cells | B0: at most 4% of A0's | | 2,689 of 95,689 (2.81%): 2,394 added, 295 resized, 86 moved, 0 removed | b0-06, sign-off goals and `checks/b0_scope.sh` |
| ECO largest move | B0: 5 um | | 3.348 um | b0-06, `checks/b0_scope.sh` |
| Release bars | `signoff run --release` | pass in full-10 (full-12 not yet run with `--release`) | fail: `electrical` only (29 checks pass) | full-10, b0-06 |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/douro_iommu.toml` (A0) and
`signoff run signoff/douro_iommu_b0.toml` (B0) signs a revision off. It also
uses OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, and rumur (Debian package, for `make model` only).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing test: lock, design, bench, coverage and mutants, the flow through global placement with its checks, sign-off's early checks, and the project's own checks |
| `make gds` | A0: synthesis, floorplan, placement, clock tree, global route with repair, detailed route, the ECO stage on the routed database, fill and GDS in `build/` |
| `make b0-gds` | B0: the ECO of `eco/b0.tcl` on A0's final database, in `build/b0/` |
| `make signoff` | rebuilds A0 and B0 to GDS, runs `signoff run` on both configurations, then the project's own checks on both |
| `make views`, `make views-b0` | the hand-off views of each revision in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make ci-place` | the flow through global placement with the setup, constraint, macro, supply and floorplan checks |
| `make model` | the two Murphi models of the invalidation protocol (about five minutes, outside CI) |
| `make image` | a layout picture; `IMAGE_STAGE` names the database, `IMAGE_CLOCK=1` draws the clock nets, `IMAGE_RESULTS` names another results folder (B0's), `IMAGE_HIGHLIGHT` a CSV of cells to mark |

`.ci/run` passed in 810 s (13.5 minutes) on the CI machine at commit
1bbcefa, within the aim of 20 minutes; the same script took 1,788 s there
at commit eb0ae97 and 1,446 s at commit 2434739, so the CI machine's speed
varies by about a factor of two from one landing to the next. The function checks (bench, coverage, mutants
at `-j 6`) end after about 10 minutes, and the own checks and sign-off's
early checks run beside the flow, so the critical path is the flow itself:
synthesis, floorplan with its IR estimate, and global placement (245, 363
and 776 s on full-09's machine; 133, 214 and 383 s on full-10's).
On a machine as slow as eb0ae97's it misses the aim again; nothing was
shortened since.

`make signoff` runs A0's and B0's sign-off side by side (seven jobs each);
A0's starts as soon as A0's GDS stands. Two sign-off runs and the router
together fit the machine's 47 GB; a third sign-off run beside them was
killed for memory (b0-02).

A stage is run again when the content of its inputs changes. `build/` holds
every result and can be removed; `make` rebuilds it from the committed files.

## Own checks

These cover what `signoff` does not measure. Each prints one PASS or FAIL line
per item and fails on a miss or on any missing input.

- `checks/xprop/run.sh`: a four-state Icarus simulation of the RTL in which no
  valid, ready, acknowledge, epoch or scan output is unknown after reset, with
  both resets and with each reset held alone.
- `checks/reset_use/check.py`: every flop that a reset synchronizer reaches in
  a domain that keeps running while that reset asserts takes it through a flop
  of its own, so that assertion is synchronous there too.
- `checks/timing_targets.sh DATABASE [SPEF]`: clock skew and insertion delay,
  port-register spread per interface, hold-buffer area, SLVT share and
  utilization, at the slow corner.
- `checks/scan_shift/run.sh NETLIST`: traces every scan chain and shifts a
  pattern through each in shift mode.
- `checks/b0_scope.sh A0 B0`: the ECO's largest move (5 um), its share of
  touched cells (4%), removed cells and the hold-buffer share (8%).
- `checks/selftest.sh`: runs each check on its bad inputs in `tests/cases/`
  and expects the failure.
- `scripts/eco_room.tcl`: free placement area within 5 um of every flop,
  for the B0 ECO (a report, not a check).

The flow is flat, so the timing that `signoff` reports is flat timing of the
whole block.

- `scripts/worst_paths.py SIGNOFF_OUT CHECK`: the worst paths of sign-off's
  timing reports per mode and corner, for run records (a report, not a check;
  it stops on a report without paths).

## Open items and known weaknesses

- A0's own targets: skew 85.8 ps (80), insertion 473.0 ps (350), hold
  buffers 6.7% (6) and utilization 61.0% (60) miss after three attempts each
  (`signoff/pending`, runs cts-01 to cts-03, full-06, hold-01, full-07).
- B0's data slew: A0's tree has four sixth-level nets whose leaf-buffer
  inputs read up to 140.1 ps (b0-03; 137.9 ps at FF in b0-05 and b0-06).
  They meet A0's 150 ps and sign-off's clock-pin check (which reads register clock pins at TT), but not B0's 110 ps, and
  B0's scope freezes the tree. The specification's 60 ps clock limit, read
  for every pin of the tree rather than for clock pins, would not hold for
  them in A0 either.
- B0's data pins over 110 ps: 9 in b0-02, 13 in b0-03, 2 in b0-05 and
  b0-06 (`place26347/A` and `place26331/A`, up to 121.3 ps). b0-05 and
  b0-06 repair slew again on the routed wires and route only the nets that
  their later steps change. `place26347/A` (at x 205 um on the south edge)
  is fed by `wire50497`, which repair wanted over the SRAM
  `u_prq.u_ram_low` and the legalizer placed 22.4 um west of there;
  `place26331/A` is a load of A0's `wire47374`, which the swap choice made
  SLVT. 170 of B0's new cells
  stand more than 5 um from where repair put them
  (`runs/b0-06/placed_far.csv`, 178 placed, 8 taken out again).
- B0's setup: b0-05 missed by 14.7 ps on `axi_wdata[30]` and `[158]`, where
  four steps of the ECO each put a wire buffer on the same long net, each
  wanted over that SRAM and legalized beside the one before; the shift-mode
  steps do not time func mode. b0-06's setup step (`eco/b0_setup.tcl`,
  commit ade5d23) takes such stacked buffers off the paths that miss setup
  (8 of them), and B0 then meets setup by 1.2 ps at SS: a thin margin. The
  resizer's own buffer removal could not run on B0's routed database
  (RSZ-0074, GRT-0703, signal 11), so the step edits the netlist by odb.
- A0's ECO routes every signal net again from its guides (full-06), and so
  does B0's func round: with A0's other wires kept, the router stopped on
  DRT-1231 (b0-01, b0-04) or ended with 875 violations that 60 passes did not
  reduce (b0-04). B0's shift round and post-route step route only the nets
  they change.
- A0's swap choice (`flow/eco_choose.tcl`) reads the slew report of one
  corner only (`report_check_types` without `-scene`), so its slew swaps saw
  the fast corner alone. A0's sign-off reads every corner and passes; B0's
  choice reads each corner since b0-04. Changing A0's script reruns its ECO
  stage.
- The A0 and B0 ECO scripts repeat some procedures (the slew-driver swap,
  the SPEF annotation, the swap loop); joining them changes A0's ECO inputs
  and reruns that stage. B0's setup step (`eco/b0_setup.tcl`) repeats the
  session set-up of `eco/b0_post.tcl` (loading, the legalizer's set-up, the
  SDC and SPEF reads, the kept clock nets) and the opening of
  `eco/b0_choose.tcl` and `eco/b0_swap.tcl`; moving that into
  `eco/b0_procs.tcl` reruns the whole B0 stage (91 minutes), which did not
  fit after b0-06.
- CI time depends on the CI machine: 810 s at 1bbcefa, within the aim of
  20 minutes, but 1,788 s at eb0ae97 with the same flow stages.
- `make signoff` from a clean checkout took 4 h 5 min in full-11 (3 h 56
  min in full-10) on this machine, and about 8.5 hours on full-09's slower
  one, where it could not end within a working session.
- 48 net names of A0's netlist, DEF and SPEF carry the path of the checkout
  that synthesised them (Yosys names the results of a function in
  `rtl/walker.v` after the file's path, `u_walker.entry_address$func$...`),
  so the hand-off netlist names the build machine's folders. Cells, places
  and wires do not depend on it (full-11 against full-10). Changing it
  changes A0's synthesis and every later stage, so it is left.

## Documents

The specification, interface notes, integration notes and the design review
are in `doc/`. Run records are in `runs/`.
