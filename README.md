# Douro-IOMMU

Douro-IOMMU is the address translation agent behind one x16 PCIe 5.0 root port
stack of a server I/O die. It answers ATS translation requests and
untranslated-access lookups from a context cache and a 1,024-entry IOTLB, walks
nested page tables over an AXI4 master with `WALK_CONTEXTS` walks in flight,
queues page requests to memory, and runs queued invalidation with ATS
invalidations to devices and write-ordering waits. It is one flat ASAP7 block
at 1.0 GHz with 11 SRAM macros. Two revisions are kept: A0 on the base targets,
and B0, an ECO on A0's routed database for tighter hold and data slew.

<img src="runs/full-15/routed_clock.png" width="560" alt="Routed block of run full-15 with its clock nets drawn from driver to loads">

The picture is the routed A0 block of run full-15, with each clock net drawn
as straight lines from its driver to its loads.

**Neither revision is signed off.** On A0 and on B0, sign-off gives
SIGNOFF PASS, but `checks/timing_targets.sh` misses the targets that the
table below marks missed, and on B0 `checks/b0_scope.sh` misses the
hold-buffer share (both listed in `signoff/pending`). Every data pin meets
B0's 110 ps (104.2 ps at worst) and every pin of the clock network meets the
SDC's 60 ps on clock paths, in both modes and at every corner (A0 56.9 ps,
B0 50.5 ps at worst). A0 is run full-15 (`make route`, then `make signoff`
at commit 2c19dbb, from an empty build folder); B0 is b0-10 (`eco/` of
b40fc99 on full-15's A0, `make b0-signoff`, with its sign-off record
renewed by `signoff run --record`). Together they are the current state,
and no release has been marked from them. Version 1.0 was marked from
commit 7a36180 (A0 from
flow 832e942, B0 from `eco/` of ade5d23). It was not signed off either.
Sign-off passed on its A0, but `checks/timing_targets.sh` failed there
(full-08, full-10), and B0 was open on data slew.

- Clock network: after the ECO stage, up to three rounds on the routed
  wires give the driver of each clock net with a pin over 55 ps at SS the
  kit's strongest master of its kind and move its slow clock buffers
  halfway towards it (`flow/eco_clock.tcl`), and a setup stage after the
  hold stage swaps threshold flavours to a 12 ps margin. The worst
  clock-network pin went from 80.8 ps (full-13, flow 8a1c132) to 56.9 ps
  (full-15, flow 2c19dbb).
- A0, full-15: `signoff run` gives **SIGNOFF PASS** (29 checks, `record`
  within its bounds) in `make signoff` at commit 2c19dbb. Setup is met with
  +12.8 ps and hold with +4.9 ps at the worst corners.
- B0, b0-10: after B0's swap step, a last slew stage (`eco/b0_slew.tcl`)
  repairs, by buffers and resizing, any pin that the extracted wires put
  over 110 ps. It routes the nets it changes, and it stops the ECO, with no
  result written, while a pin is over in either mode. It split the one slow
  net that the swap step left (two loads at 140.7 ps at SS). `signoff run`
  gives **SIGNOFF PASS** (30 checks, `record` within its bounds) at
  commit 3c5415d, after its record was renewed from this run. Setup is
  met (+12.0 ps at SS, func) and hold with 10 ps of uncertainty (+4.2 ps
  at FF). Its netlist passes the scan shift simulation through all 16
  chains.

## Targets and measured figures

A0 figures are from full-15's `make signoff` (flow 2c19dbb) and the own
scripts in it; B0 figures from b0-10's `make b0-signoff` (`eco/` of b40fc99
on full-15's A0). Sign-off's figures are in each run's `report.json`; the
records are `runs/full-15.rst` and `runs/b0-10.rst`.

| Target | Limit (A0 / B0) | A0 | B0 | Run |
|---|---|---|---|---|
| Hit latency | at most 8 cycles | 7 | 7 (same RTL) | sign-off `bench`, full-15 and b0-10 |
| Walks in flight | `WALK_CONTEXTS` (6) | 6 | 6 (same RTL) | sign-off `bench`, full-15 and b0-10 |
| Cells | about 50,000 (ceiling 100,000 at synthesis) | 73,309 at synthesis; 100,070 placed cells | 102,919 placed cells (2,849 added) | full-15, b0-10 |
| Outline | frozen, 45,424 to 45,425 um2 | die 268.326 x 169.29 um (45,425 um2) | unchanged (frozen check) | full-15, b0-10 |
| Utilization | sized at 52% (own target 60%) | 62.0% routed (missed) | 62.7% (missed) | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), own check |
| Setup at 1.0 GHz | WNS 0 at SS | met: func SS +12.8 ps, TT +121.2, FF +175.0; shift SS +431.2, TT +596.7, FF +691.2 | met: func SS +12.0 ps, TT +118.4, FF +175.8; shift SS +416.3, TT +591.8, FF +690.3 | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), sign-off `slack` |
| Hold, SS / TT / FF | 5 ps / 10 ps uncertainty | met: +20.1 / +10.2 / +4.9 ps, both modes | met: +21.2 / +10.9 / +4.2 ps, both modes | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), sign-off `slack` |
| Data slew | 150 ps / 110 ps | met at every corner and mode (132.2 ps at SS) | met at every corner and mode (104.2 ps at SS) | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), sign-off `electrical` |
| Clock slew, register clock pins at TT | 60 ps | met (48.8 ps) | met (49.1 ps), frozen tree | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), sign-off `clocks` |
| Clock slew, every clock-network pin, func and shift, at SS, TT and FF | 60 ps | met: 55.8 / 54.7 / 56.9 ps, both modes | met: 50.5 / 49.1 / 50.5 ps, both modes, frozen tree | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), `checks/clock_slew.sh` |
| Clock skew | 80 ps | 105.0 ps (missed; sign-off's own figure 68.8 ps) | 102.6 ps (missed), frozen tree | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), own check with sign-off SS parasitics |
| Insertion delay | 350 ps | 481.2 ps (missed) | 478.9 ps (missed) | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), own check |
| Port-register window | 25 ps own, 50 ps sign-off | own rp_ 29.7, axi_ 39.4 (missed), cfg_ 11.5 ps; sign-off passes (35.4 ps) | own rp_ 28.5, axi_ 37.9 (missed), cfg_ 10.3 ps; sign-off passes (36.0 ps) | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), own check, sign-off `clocks` |
| Hold buffers | 6% / 8% of cell area | 8.0% (missed) | 8.1% (missed) | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), own checks |
| SLVT share | at most 32% of cells | 6.3% | 6.4% | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), own check |
| Static IR drop | 2% per rail | 1.37% worst rail | 1.37% worst rail | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), sign-off `ir` |
| Router violations, DRC, LVS | none | 0; DRC pass; LVS pass | 0; DRC pass; LVS pass | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), sign-off |
| Equivalence | ECO result equals A0's netlist | `equiv` and `rtl` pass | `equiv` passes; `frozen` (clock tree, logic, ports, pins, outline) passes | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), sign-off |
| Scan shift | every chain | 16 chains pass | 16 chains pass | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), `checks/scan_shift/run.sh` |
| Coverage, mutants | 90% lines and branches; mutant bars | pass | pass | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), sign-off |
| ECO touched cells | B0: at most 4% of A0's | | 3,229 of 100,081 (3.23%): 2,849 added, 380 resized, 104 moved, 0 removed | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), `checks/b0_scope.sh` |
| ECO largest move | B0: 5 um | | 2.160 um | full-15 and b0-10 (flow 2c19dbb, `eco/` of b40fc99), `checks/b0_scope.sh` |
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | full-15 (`make signoff`, 2c19dbb), b0-10 (`signoff run` at 3c5415d, after `--record`) |
| Signed off | `SIGNOFF PASS` and every own check passes | no (own checks miss the targets marked missed) | no (own checks: the misses as A0's, and B0's hold-buffer share) | full-15, b0-10 |
| Release bars | `signoff run --release` | not run for full-15 (pass in full-10) | not run for b0-10 | not run (full-10's pass was at flow 832e942) |

## Tools

The project needs the installed `signoff` command, which is its sign-off. A
revision is signed off when `signoff run signoff/douro_iommu.toml` (A0) or
`signoff run signoff/douro_iommu_b0.toml` (B0) gives `SIGNOFF PASS` and the
own checks below pass on the same build. It also uses OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and rumur (Debian
package, for `make model` only).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing test: lock, design, bench, coverage and mutants, the flow through global placement with its checks, sign-off's early checks, and the project's own checks |
| `make gds` | A0: synthesis, floorplan, placement, clock tree, global route with repair, detailed route, the ECO stage on the routed database, the hold stage after it (clock-slew rounds, then hold repair), the setup stage (threshold swaps), fill and GDS in `build/` |
| `make b0-gds` | B0: the ECO of `eco/b0.tcl` on A0's final database, its last slew stage (`eco/b0_slew.tcl`) and GDS, in `build/b0/` |
| `make test-b0-slew-stop` | runs B0's last slew session with `tests/cases/b0_slew_unmet.sdc` on B0's swap result and expects it to stop with its error and write no database (needs B0 built; outside CI) |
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
  pattern through each in shift mode. `make signoff` runs it on A0's and on
  B0's final netlist.
- `checks/clock_slew.sh DATABASE PARASITICS_DIR [RECORD_DIR]`: the slew at
  every pin of the clock network (every pin of a clock net, the clock ports)
  in func and shift mode at SS, TT and FF, each pair alone with the corner's
  own Liberty and sign-off's extracted wires, against the SDC's 60 ps limit
  on clock paths. Sign-off's own clock check reads register clock pins at TT
  only.
- `checks/b0_scope.sh A0 B0`: the ECO's largest move (5 um), its share of
  touched cells (4%), removed cells and the hold-buffer share (8%).
- `checks/selftest.sh`: runs each check on its bad inputs in `tests/cases/`
  and expects the failure. The small DEF placements and SPEF parasitics
  among them are written at test time by `tests/cases/write_layouts.py`.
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

## Known issues

The slew items of the electrical check, by their names
(`NAME:electrical:slew/MODE/CORNER`), against the kit's rules and the
specification's limits. Sign-off's `electrical` items of those names read
the data pins against 150 ps (A0) or 110 ps (B0); they do not read the
clock-network pins against the SDC's 60 ps on clock paths (run full-13's
`electrical` passed with eleven clock-network pins over it at SS), so
`checks/clock_slew.sh` reads those in the same six mode and corner pairs.

- The clock-network part of these items, on A0 and B0: met in full-15
  (flow 2c19dbb) and b0-10 (`eco/` of b40fc99) in all six pairs (table
  above).
- `douro_iommu:electrical:slew/func/SS` to `slew/shift/FF`: data pins met
  in full-15 (132.2 ps at SS, 150 ps limit).
- `douro_iommu_b0:electrical:slew/func/SS` to `slew/shift/FF`: data pins
  met in b0-10 (`eco/` of b40fc99; 104.2 ps at SS, 110 ps limit).

## Open items and known weaknesses

- The clock tree misses skew, insertion delay, the rp_ and axi_ port
  windows, the hold-buffer shares and utilization, on A0 and on B0's frozen
  tree. The tree stage splits,
  balances and repairs hold on a placement estimate that reads the slowly
  routed clock nets as fast, so the leaves it delays arrive late on the
  routed wires and hold repair grows with the skew. `signoff/pending` gives
  each figure, its best and the attempts, and the runs are recorded in
  `runs/`. The flow of run full-14 (full-12's tree settings on the current
  RTL) is kept outside the build as `flow/unused/full-14-tree.patch`, which
  runs as committed at 990108d.
- A0 changed after release 1.0, so the hand-off views,
  `doc/integration.rst`'s latency and clock-to-output tables (full-07 and
  b0-06 figures) are not rebuilt from full-15; `make views` and
  `make views-b0` write the views.
- The split of long clock nets is written three times:
  `flow/cts_balance.tcl` (the tree stage, on the placement estimate, in
  rounds), `flow/eco.tcl` (the ECO stage, on the routed wires, one round,
  the first driver left in place) and `scripts/clock_split_estimate.tcl` (a
  report). Joining them changes the tree stage's inputs and reruns A0 from
  there. The hold stage's clock rounds (`flow/eco_clock.tcl`) then move the
  ECO's new drivers, which `flow/eco.tcl` places at the centre of the loads
  they take over, halfway back towards the driver of their input (round 1
  of full-15 moved `eco_clksplit_20` by 117.7 um); placing them so in
  `flow/eco.tcl` would mend that at its source, and reruns A0's ECO stage.
- A0's hold stage runs B0's round script (`eco/b0.tcl`) with A0's
  constraints, so A0's netlist holds hold buffers named `b0_hold_*`, and
  A0's own target script counts them. It runs in func mode only: a shift
  round after it stopped in the resizer (RSZ-0074) on a net whose global
  routes the touched-only routing had left incomplete, after finding nothing
  to repair. The ECO stage only reports hold after its own routing, and the
  hold stage repairs it. Shift-mode hold after the hold stage stands on
  sign-off's reading (+4.9 ps at FF in full-15). A0's setup stage runs B0's
  swap choice and swap step (`eco/b0_choose.tcl`, `eco/b0_swap.tcl`) with
  A0's constraints, and their swap list and cell record keep B0's names
  (`b0_swaps.txt`, `b0_eco_cells.csv` in A0's results folder).
- A clock round of the hold stage whose pins over 55 ps admit no change
  still takes the fill out and puts it back, runs the router and extracts
  the wires: round 3 of full-15 (one pin, a gate's clock input on a net
  whose driver is already BUFx24) took 10 minutes and changed nothing.
  The rounds have no other change for such a pin, so it stays where the
  last change left it (56.9 ps at FF in full-15, under the 60 ps limit).
- Far-placed ECO cells: 265 of b0-10's new cells (`eco/` of b40fc99)
  stand more than 5 um from where repair put them (174, 46, 35, 7, 1 and
  2 in its six placing steps;
  b0-07: 197, `runs/b0-07/placed_far.csv`), most of them moved out of a
  macro on purpose. A0's free area near every flop (`scripts/eco_room.tcl`)
  was measured on full-10's A0, not on full-15's.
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
  and reruns that stage. Every B0 session script opens with the same
  set-up: loading, the legalizer's set-up, the SDC and SPEF reads and the
  kept clock nets (`eco/b0_post.tcl`, `eco/b0_setup.tcl`,
  `eco/b0_slew.tcl`, and the openings of `eco/b0.tcl`,
  `eco/b0_choose.tcl` and `flow/eco_clock.tcl`). B0's last slew stage
  (`eco/b0_slew.tcl`) also repeats the post-route step's repair and
  routing, and writes the ECO cell record with a copy of the swap step's
  code (`eco/b0_swap.tcl`). Joining these in `eco/b0_procs.tcl` or a file
  of their own changes inputs of A0's hold stage (`eco/b0.tcl`,
  `eco/b0_procs.tcl`, `flow/eco_clock.tcl`) or setup stage
  (`eco/b0_choose.tcl`, `eco/b0_swap.tcl`), and so reruns A0 from that
  stage, then all of B0 (94 minutes for the B0 stage in b0-10, `eco/` of
  b40fc99) and both sign-offs, about three hours, which has not been
  run; the copies stand until then.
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
  min in full-10) on this machine; full-15, with the clock rounds and the
  setup stage, took 5 h 3 min from an empty build folder to B0's last own
  check (`make route`, then `make signoff`, which was restarted once after
  the hold stage for the new setup stage), and about 8.5 hours on full-09's slower
  one, where it could not end within a working session. B0's last slew
  stage, added since, took 19 minutes in b0-10 (`eco/` of b40fc99).
- 48 net names of A0's netlist, DEF and SPEF carry the path of the checkout
  that synthesised them (Yosys names the results of a function in
  `rtl/walker.v` after the file's path, `u_walker.entry_address$func$...`),
  so the hand-off netlist names the build machine's folders. Cells, places
  and wires do not depend on it (full-11 against full-10). Changing it
  changes A0's synthesis and every later stage, so it is left.

## Documents

The specification, interface notes, integration notes and the design review
are in `doc/`. Run records are in `runs/`.
