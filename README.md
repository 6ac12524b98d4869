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
  against 140.1 ps in full-10); B0's scope freezes the tree, so this could
  only be done in A0. With it
  the own skew target (63.0 ps) and hold-buffer share (5.9%) pass; insertion
  delay (429.8 ps) and utilization (60.5%) still miss (`signoff/pending`).
- B0, b0-07 (`eco/` of 5cc1485 on full-12's A0, inside full-12): new cells
  that repair puts over an SRAM are moved clear of it before legalization.
  **Data slew now meets 110 ps at every corner and mode**, both on data pins
  and at the inputs of A0's tree (b0-06: 2 data pins up to 120.9 ps and 22
  to 24 leaf-buffer inputs up to 137.9 ps), and hold meets 10 ps of
  uncertainty (+5.0 ps at FF). But **setup misses by 1.7 ps** at SS in func
  mode on two output ports (`rp_ats_inv_data[94]`, `axi_wdata[13]`), which
  the ECO's own timing read as met (+5.2 ps), so **B0 is not signed off**
  (`signoff/pending`, `runs/b0-07.rst`). The ECO touched 2,578 of A0's
  93,442 cells (2.76%: 2,317 added, 261 resized, 85 moved, none removed;
  largest move 3.078 um).
- Release 1.0 (commit 7a36180) was marked on the second ground the project
  set for it: not both revisions passed, but every remaining miss had had at
  least three different attempts and stood listed, and `signoff run
  --release` was run on both configurations: A0 PASS (full-10), B0 FAIL on
  `electrical` alone (b0-06). Its records are `runs/full-10.rst`,
  `runs/b0-06.rst` and `runs/full-11.rst`.

## Targets and measured figures

A0 figures are from full-12's sign-off (commit 7058569) and the own checks
on its database; full-07 to full-11 (flow 832e942) gave the figures that
`runs/full-12.rst` compares them with. B0 figures are from b0-07's sign-off (`eco/` of 5cc1485 on full-12's A0,
inside full-12) and the own scripts on its database.

| Target | Limit (A0 / B0) | A0 | B0 | Run |
|---|---|---|---|---|
| Hit latency | at most 8 cycles | 7 | 7 (same RTL) | bench `test=workload`, A0 full-12, B0 b0-07 sign-off |
| Walks in flight | `WALK_CONTEXTS` (6) | 6 | 6 (same RTL) | bench `test=workload`, A0 full-12, B0 b0-07 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 72,806 at synthesis; 93,431 placed cells, 801 of them added by A0's ECO stage | 2,317 added by the B0 ECO | A0 full-12, B0 b0-07 |
| Outline | frozen, 45,424 to 45,425 um2 | die 268.326 x 169.29 um (45,424.9 um2) | unchanged (frozen check) | A0 full-12, B0 b0-07 sign-off |
| Utilization | sized at 52% (own target 60%) | 60.5% routed (missed) | 61.1% | A0 full-12, B0 b0-07, own check |
| Setup at 1.0 GHz | WNS 0 at SS | met: func SS +5.6 ps, TT +106.5, FF +154.0; shift SS +450.3, TT +606.9, FF +694.8 | **missed**: func SS -1.7 ps (output ports `rp_ats_inv_data[94]`, `axi_wdata[13]`), TT +102.5, FF +153.7; shift SS +432.7, TT +598.0, FF +691.6 (b0-06: func SS +1.2) | A0 full-12, B0 b0-07 sign-off |
| Hold, SS / TT / FF | 5 ps / 10 ps uncertainty | met: +16.9 / +14.2 / +7.5 ps, both modes | met: +13.9 / +9.8 / +5.0 ps, both modes (full-12's A0 with 10 ps: +11.9 at SS, +2.5 at FF) | A0 full-12, B0 b0-07 sign-off |
| Data slew | 150 ps / 110 ps | met at every corner (worst 141.8 ps at SS); no input of the tree's own buffers over 91.8 ps | met at every corner and mode (b0-06: 2 data pins up to 120.9 ps and 22 to 24 leaf clock-buffer inputs up to 137.9 ps) | A0 full-12, B0 b0-07 sign-off |
| Clock-pin slew | 60 ps at TT | met (47.4 ps) | met (52.4 ps), frozen tree | A0 full-12, B0 b0-07 sign-off |
| Clock skew | 80 ps | 63.0 ps (met) | 64.9 ps (met), frozen tree | A0 full-12, B0 b0-07, own check with sign-off SS parasitics |
| Insertion delay | 350 ps | 429.8 ps (missed) | 431.6 ps (missed), frozen tree | A0 full-12, B0 b0-07, own check |
| Port-register window | 25 ps own, 50 ps sign-off | own rp_ 12.5, axi_ 16.2, cfg_ 9.3 ps; sign-off passes (26.5 ps) | own rp_ 12.9, axi_ 15.4, cfg_ 10.6 ps; sign-off passes | A0 full-12, B0 b0-07 |
| Hold buffers | 6% / 8% of cell area | 5.9% (met) | 5.97% (met) | A0 full-12, B0 b0-07, own checks |
| SLVT share | at most 32% of cells | 4.4% | 4.6% | A0 full-12, B0 b0-07, own check |
| Static IR drop | 2% per rail | VDD 1.37%, VSS 1.69% | VDD 1.36%, VSS 1.68% | A0 full-12, B0 b0-07 sign-off |
| Router violations, DRC, LVS | none | 0; DRC pass (258 rules); LVS pass | 0 (routing passes); DRC pass; LVS pass | A0 full-12, B0 b0-07 sign-off |
| Equivalence | ECO result equals A0's netlist | | `equiv` passes; `frozen` (clock tree, logic, ports, pins, outline) passes | b0-07 sign-off |
| Coverage | 90% lines and branches | pass (99.8% lines, 99.2% branches) | pass | A0 full-12, B0 b0-07 sign-off |
| Mutants | 26 of 30, 14 of 20 control | pass | pass | A0 full-12, B0 b0-07 sign-off |
| ECO touched cells | B0: at most 4% of A0's | | 2,578 of 93,442 (2.76%): 2,317 added, 261 resized, 85 moved, 0 removed | b0-07, sign-off goals and `checks/b0_scope.sh` |
| ECO largest move | B0: 5 um | | 3.078 um | b0-07, `checks/b0_scope.sh` |
| Release bars | `signoff run --release` | pass in full-10 (full-12 not yet run with `--release`) | not run for b0-07 (b0-06: fail on `electrical` only) | full-10, b0-06 |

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

- `scripts/clock_net_slew.tcl` and `scripts/clock_split_estimate.tcl`: the
  worst load slew of every clock net of a routed database, and an estimate
  of what splitting the nets over a limit would do to their slew and to the
  sinks' arrivals (reports, not checks).
- `scripts/worst_paths.py SIGNOFF_OUT CHECK`: the worst paths of sign-off's
  timing reports per mode and corner, for run records (a report, not a check;
  it stops on a report without paths).

## Open items and known weaknesses

- A0's own targets: insertion delay 429.8 ps (350) and utilization 60.5%
  (60) miss in full-12 after four attempts (`signoff/pending`, runs cts-01
  to cts-03, full-06, hold-01, full-07, full-12); skew and the hold-buffer
  share pass since full-12.
- B0's setup: b0-07 misses by 1.7 ps at SS on two output ports, while the
  ECO's own timing read +5.2 ps on the same database; the difference was not
  examined. The first path runs through a B0 slew buffer in LVT
  (`load_slew46572`). b0-05 missed by 14.7 ps and b0-06 met by 1.2 ps: the
  margin of B0's setup after the ECO is thin in every run.
- A0 changed after release 1.0 (full-12's tree), so the hand-off views,
  `doc/integration.rst`'s latency and clock-to-output tables (full-07 and
  b0-06 figures) and `runs/signoff.csv` (full-10's record) are not yet
  rebuilt from full-12; `make views` and `make views-b0` write them.
- The split of long clock nets is written three times:
  `flow/cts_balance.tcl` (the tree stage, on the placement estimate, in
  rounds), `flow/eco.tcl` (the ECO stage, on the routed wires, one round,
  the first driver left in place) and `scripts/clock_split_estimate.tcl` (a
  report). Joining them changes the tree stage's inputs and reruns A0 from
  there.
- A0's hold stage runs B0's round script (`eco/b0.tcl`) with A0's
  constraints, so A0's netlist holds hold buffers named `b0_hold_*`, and
  A0's own target script counts them. It runs in func mode only: a shift
  round after it stopped in the resizer (RSZ-0074) on a net whose global
  routes the touched-only routing had left incomplete, after finding nothing
  to repair. The ECO stage only reports hold after its own routing, and the
  hold stage repairs it.
- Far-placed ECO cells: 197 of b0-07's new cells stand more than 5 um from
  where repair put them, most of them moved out of a macro on purpose
  (`runs/b0-07/placed_far.csv`). A0's free area near every flop
  (`scripts/eco_room.tcl`) was measured on full-10's A0, not on full-12's.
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
- The bench's general epoch check accepts the current, previous or next
  epoch on every response, and its status-write order check counts each
  write in the epoch that its own response carries, so a write counted in
  too new an epoch looks drained. Only review case 9 of `test=review_cases`
  checks a write's epoch against the known close. `model/pipeline.m` counts
  invalidations without wrapping, so the model cannot show a stamp that
  wraps. Sign-off's bench runs `WALK_CONTEXTS` 6 only; case 9 was also run
  at 12 on a copy of the RTL with the parameter changed, outside the
  project's scripts.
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
