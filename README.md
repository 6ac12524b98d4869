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

**Status: A0 is signed off; B0 is not built.** `signoff run
signoff/douro_iommu.toml -j 14 --record` on full-07's final database (RTL
e3534e2, flow b53db43 with its ECO stage; pending rows as of commit 973635a)
ended **SIGNOFF PASS** (28 checks passed, 2,672 s). The project's own target
script still misses skew, insertion delay, the hold-buffer share and
utilization (see the table and `signoff/pending`). B0's ECO scripts exist and
their new steps ran in parts on full-07's routed database, but B0 has not been
built on A0's final database, so it is not signed off, and release 1.0 is not
marked.

## Targets and measured figures

A0 figures are from full-07's sign-off run (RTL e3534e2, flow b53db43) and
the own checks on its database, unless the run column says otherwise. B0
figures are from the ECO's trial on a copy of full-03's final database.

| Target | Limit (A0 / B0) | A0 | B0 | Run |
|---|---|---|---|---|
| Hit latency | at most 8 cycles | 7 | same RTL | bench `test=workload`, full-07 sign-off |
| Walks in flight | `WALK_CONTEXTS` (6) | 6 | same RTL | bench `test=workload`, full-07 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 72,806 at synthesis; 94,771 standard cells before the ECO, 910 added and 3 removed by it | | full-07 |
| Outline | frozen, 45,424 to 45,425 um2 | die 268.326 x 169.29 um (45,424.9 um2) | unchanged | full-07 sign-off |
| Utilization | sized at 52% (own target 60%) | 61.0% routed | | full-07, own check |
| Setup at 1.0 GHz | WNS 0 at SS | met: func SS +5.7 ps, TT +100.3, FF +147.8; shift SS +446.1 | see the B0 record | full-07 sign-off |
| Hold, SS and FF | 5 ps / 10 ps uncertainty | met: worst +7.7 ps at FF, +16.3 ps at SS, both modes | see the B0 record | full-07 sign-off |
| Data slew | 150 ps / 110 ps | met at every corner | see the B0 record | full-07 sign-off |
| Clock-pin slew | 60 ps at TT | met | frozen tree | full-07 sign-off |
| Clock skew | 80 ps | 85.8 ps | frozen tree | full-07, own check with sign-off SS parasitics |
| Insertion delay | 350 ps | 473.0 ps | frozen tree | full-07, own check |
| Port-register window | 25 ps own, 50 ps sign-off | own rp_ 14.9, axi_ 13.7, cfg_ 9.8 ps; sign-off passes | | full-07 |
| Hold buffers | 6% / 8% of cell area | 6.7% | see the B0 record | full-07, own check |
| SLVT share | at most 32% of cells | 5.0% | | full-07, own check |
| Static IR drop | 2% per rail | VDD 1.75%, VSS 1.36% | | full-07 sign-off |
| Router violations, DRC, LVS | none | 0; DRC pass; LVS pass | | full-07 sign-off |
| Coverage | 90% lines and branches | pass | same RTL | full-07 sign-off |
| Mutants | 26 of 30, 14 of 20 control | pass | same RTL | full-07 sign-off |
| ECO touched cells | B0: at most 4% of A0's | | not built on full-07 (trial on full-03: 9.3%) | b0-01 |
| ECO largest move | B0: 5 um | | not measured | |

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
| `make image` | a layout picture; `IMAGE_STAGE` names the database, `IMAGE_CLOCK=1` draws the clock nets |

`.ci/run` passed in 2,008 s (33.5 minutes, 6 of 6 checks) from a fresh clone
with an empty HOME, beside a detailed route, against an aim of 20 minutes; the
version before it took 2,188 s (36.5 minutes). The function checks (bench,
coverage, mutants at `-j 6`) end after about 10 minutes, and the own checks
and sign-off's early checks now run beside the flow, so the critical path is
the flow itself: synthesis (about 6 minutes), floorplan (8, of which the IR
estimate 6) and global placement (13). Shortening that without dropping a
check is still open.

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

## Documents

The specification, interface notes, integration notes and the design review
are in `doc/`. Run records are in `runs/`.
