# Douro-IOMMU

Douro-IOMMU is the address translation agent behind one x16 PCIe 5.0 root port
stack of a server I/O die. It answers ATS translation requests and
untranslated-access lookups from a context cache and a 1,024-entry IOTLB, walks
nested page tables over an AXI4 master with `WALK_CONTEXTS` walks in flight,
queues page requests to memory, and runs queued invalidation with ATS
invalidations to devices and write-ordering waits. It is one flat ASAP7 block
at 1.0 GHz with 11 SRAM macros. Two revisions are kept: A0 on the base targets,
and B0, an ECO on A0's routed database for tighter hold and data slew.

<img src="runs/full-07/routed_clock.png" width="560" alt="Routed block of run full-07 with its clock nets drawn from driver to loads">

The picture is the routed block of run full-07, with each clock net drawn as
straight lines from its driver to its loads.

**Status: A0 is signed off and passes the release bars; B0 is built and
does not pass; release 1.0 is not marked.**

- A0: `make signoff` at commit 832e942 (run full-08: RTL e3534e2, the ECO
  stage, final stage and GDS rebuilt from full-07's routed stages, with a
  cell record identical to full-07's) ended **SIGNOFF PASS** for
  `signoff/douro_iommu.toml` (29 checks, 4,094 s), and `signoff run
  signoff/douro_iommu.toml --release` on the same database passed too. The
  project's own target script still misses skew, insertion delay, the
  hold-buffer share and utilization (see the table and `signoff/pending`).
- B0: two attempts of the ECO of `eco/b0.tcl` on full-08's final database.
  The latest, b0-03 (commit 8689dc7), touched 2,100 of A0's 95,689 cells
  (2.19%: 1,827 added, 273 resized, 76 moved, none removed; largest move
  3.348 um), and `signoff run signoff/douro_iommu_b0.toml --record` on it
  ended **SIGNOFF FAIL**: `electrical` open, `record` failed on a pending row
  that the run itself made stale (the row is now removed), and every other
  check passing: setup, hold, DRC, LVS, routing, IR, equivalence, RTL and
  the frozen scope. 28 of the pins over B0's 110 ps slew limit are inputs of
  leaf clock buffers in A0's tree, which B0's scope freezes, so B0 cannot
  meet both its slew target and its scope there; that conflict stands open in
  `signoff/pending`. The other 13 are data pins, which two attempts (b0-02,
  b0-03) did not bring under the limit, because the ECO routed every net
  again after it had repaired them. The third attempt, b0-04 (commit
  954842c), routes only the nets that its later steps change and repairs
  slew again on the routed wires; it was cut off before its sign-off by the
  end of its session, and its results were lost with the machine (figures
  as far as it went in `runs/b0-04.rst`).
- Release 1.0 needs both revisions to pass, or every miss to have had three
  attempts, and neither holds for B0: its third attempt at data slew (b0-04)
  has no sign-off.
- `make signoff` from an empty build folder (full-09, commit 52bfab2)
  rebuilt A0 to GDS with full-07's figures and gave **SIGNOFF PASS** for A0
  (29 checks, full-08's slack figures); B0 was stopped there
  (`runs/full-09.rst`).

## Targets and measured figures

A0 figures are from full-08's sign-off run (flow 832e942; full-07 gave the
same) and the own checks on its database. B0 figures are from b0-02's
sign-off (commit 06cf4ee) and the own scripts on its database, and from
b0-03's (commit 8689dc7) where the run column names it.

| Target | Limit (A0 / B0) | A0 | B0 | Run |
|---|---|---|---|---|
| Hit latency | at most 8 cycles | 7 | 7 (same RTL) | bench `test=workload`, full-08 and b0-02 sign-off |
| Walks in flight | `WALK_CONTEXTS` (6) | 6 | 6 (same RTL) | bench `test=workload`, full-08 and b0-02 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 72,806 at synthesis; 94,771 standard cells before the ECO, 910 added and 3 removed by it | 528 added by the B0 ECO | full-08, b0-02 |
| Outline | frozen, 45,424 to 45,425 um2 | die 268.326 x 169.29 um (45,424.9 um2) | unchanged (frozen check) | full-08, b0-02 sign-off |
| Utilization | sized at 52% (own target 60%) | 61.0% routed | 61.1% | full-08, b0-02, own check |
| Setup at 1.0 GHz | WNS 0 at SS | met: func SS +5.7 ps, TT +100.3, FF +147.8; shift SS +446.1 | met: b0-02 func SS +5.3 ps, TT +99.8, FF +150.7, shift SS +445.0; b0-03 func SS +2.5 ps, shift SS +432.8 | full-08, b0-02 and b0-03 sign-off |
| Hold, SS and FF | 5 ps / 10 ps uncertainty | met: +16.3 ps at SS, +7.7 ps at FF, both modes | met: b0-02 +10.4 ps at SS, +3.0 ps at FF; b0-03 +9.6 and +2.2 ps; both modes | full-08, b0-02 and b0-03 sign-off |
| Data slew | 150 ps / 110 ps | met at every corner | **missed**: b0-02 32 pins at SS (28 clock-tree buffer inputs up to 140.1 ps over all corners, 9 data pins up to 143.8 ps); b0-03 35 at SS (13 data pins up to 139.6 ps) | full-08, b0-02 and b0-03 sign-off |
| Clock-pin slew | 60 ps at TT | met (53.1 ps) | met (53.6 ps), frozen tree | full-08, b0-02 sign-off |
| Clock skew | 80 ps | 85.8 ps | 89.3 ps, frozen tree | full-08, b0-02, own check with sign-off SS parasitics |
| Insertion delay | 350 ps | 473.0 ps | 471.5 ps, frozen tree | full-08, b0-02, own check |
| Port-register window | 25 ps own, 50 ps sign-off | own rp_ 14.9, axi_ 13.7, cfg_ 9.8 ps; sign-off passes | own rp_ 16.7, axi_ 15.0, cfg_ 9.7 ps; sign-off passes | full-08, b0-02 |
| Hold buffers | 6% / 8% of cell area | 6.7% (missed) | b0-02 6.8%, b0-03 6.7% (met) | full-08, b0-02, b0-03, own checks |
| SLVT share | at most 32% of cells | 5.0% | 5.1% | full-08, b0-02, own check |
| Static IR drop | 2% per rail | VDD 1.75%, VSS 1.36% | VDD 1.75%, VSS 1.36% | full-08, b0-02 sign-off |
| Router violations, DRC, LVS | none | 0; DRC pass; LVS pass | 0; DRC pass; LVS pass | full-08, b0-02 sign-off |
| Equivalence | ECO result equals A0's netlist | | `equiv` and `rtl` pass; `frozen` (clock tree, logic, ports, pins, outline) passes | b0-02 sign-off |
| Coverage | 90% lines and branches | pass | pass | full-08, b0-02 sign-off |
| Mutants | 26 of 30, 14 of 20 control | pass | pass | full-08, b0-02 sign-off |
| ECO touched cells | B0: at most 4% of A0's | | b0-02: 614 of 95,689 (0.64%): 528 added, 86 resized, 7 moved, 0 removed; b0-03: 2,100 (2.19%): 1,827 added, 273 resized, 76 moved, 0 removed | b0-02, b0-03, sign-off goals and `checks/b0_scope.sh` |
| ECO largest move | B0: 5 um | | b0-02 2.484 um; b0-03 3.348 um | b0-02, b0-03, `checks/b0_scope.sh` |
| Release bars | `signoff run --release` | pass | not run to a verdict (see b0-02) | full-08 |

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

`.ci/run` passed in 1,446 s (24 minutes) at commit 2434739, alone on the
machine, against an aim of 20 minutes (1,864 s the time before). At commit
ca4872c it passed again (7 of 7) in 1,940 s, in a clone outside the
checkout with an empty HOME, beside a full build of A0 in its global-route
repair; there the lock check was not applicable, since a clone outside the
checkout has no locked limits beside it to compare. The
function checks (bench, coverage, mutants at `-j 6`) end after about 10
minutes, and the own checks and sign-off's early checks run beside the flow,
so the critical path is the flow itself: synthesis (about 6 minutes),
floorplan (8, of which the IR estimate 6) and global placement (13).
Shortening that without dropping a check is still open.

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
  inputs read up to 140.1 ps. They meet A0's 150 ps and sign-off's clock-pin
  check (which reads register clock pins at TT), but not B0's 110 ps, and
  B0's scope freezes the tree. The specification's 60 ps clock limit, read
  for every pin of the tree rather than for clock pins, would not hold for
  them in A0 either.
- B0's data pins over 110 ps (13 in b0-03): the ECO repaired slew, then
  routed every net again, and the new wires undid part of the repair. The
  third attempt (b0-04) routes only the touched nets after the func round and
  repairs again on the routed wires; it has no sign-off yet (cut off).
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
  and reruns that stage.
- CI takes 24 minutes against an aim of 20 (32 beside a full build).
- `make signoff` from an empty build folder has not yet run to its end. Its
  first run (full-09, commit 52bfab2) rebuilt A0 to GDS with full-07's
  figures at every stage (cell record 910 added, 166 resized, 3 removed),
  after a fix to a synthesis race under its `-j 2`; B0 was stopped there.
  The whole command takes about 8.5 hours (A0 to GDS 4 h 20 min, then B0
  about 3 h beside A0's sign-off, then B0's sign-off), longer than a working
  session lands within, so its verdicts come from a build folder that
  outlives one session.

## Documents

The specification, interface notes, integration notes and the design review
are in `doc/`. Run records are in `runs/`.
