# Douro-IOMMU

Douro-IOMMU is the address translation agent behind one x16 PCIe 5.0 root port
stack of a server I/O die. It answers ATS translation requests and
untranslated-access lookups from a context cache and a 1,024-entry IOTLB, walks
nested page tables over an AXI4 master with `WALK_CONTEXTS` walks in flight,
queues page requests to memory, and runs queued invalidation with ATS
invalidations to devices and write-ordering waits. It is one flat ASAP7 block
at 1.0 GHz with 11 SRAM macros. Two revisions are kept: A0 on the base targets,
and B0, an ECO on A0's routed database for tighter hold and data slew.

<img src="runs/full-06/routed_clock.png" width="560" alt="Routed block of run full-06 with its clock nets drawn from driver to loads">

The picture is the routed block of run full-06, with each clock net drawn as
straight lines from its driver to its loads.

**Status: neither revision is signed off.** The newest sign-off run is
full-07's first ECO attempt (RTL e3534e2, flow 18cdb1d): its ECO closed setup
(met in every mode and corner, where full-06 missed by 19.2 ps) and data slew,
but broke the layout, so it ends SIGNOFF FAIL on LVS and routing (236 nets
left without wires by the swaps after routing), DRC (28,300 V1 cuts without
their M2 end-cap, because the ECO extracted parasitics, which drops the
router's patches, before writing its database) and hold (4.7 ps at func FF
on 3 scan inputs). Both causes are fixed in the flow (commits 94fdc15 to
8fc5b44); the second attempt with the fixes had not finished when this was
written. full-06 (flow 83911fe, ECO stage off) remains the best complete
sign-off: routing, DRC and LVS pass there, and it misses setup by 19.2 ps,
data slew on 33 pins and clock-pin slew on 9. B0's ECO, its configuration and
its scope checks exist and were exercised on a copy of full-03 and, in parts,
on full-07's routed database; B0 has not been built on a routed A0 with the
present scripts. Every miss stands in `signoff/pending` with its figure and
cause.

## Targets and measured figures

A0 figures are from full-06's sign-off run (flow 83911fe, ECO stage off)
unless the run column says otherwise. B0 figures are from the ECO's trial on
a copy of full-03's final database.

| Target | Limit (A0 / B0) | A0 | B0 | Run |
|---|---|---|---|---|
| Hit latency | at most 8 cycles | 7 | same RTL | bench `test=workload`, full-06 sign-off |
| Walks in flight | `WALK_CONTEXTS` (6) | 6 | same RTL | bench `test=workload`, full-06 sign-off |
| Cells | about 50,000 (ceiling 100,000) | 72,806 at synthesis; 94,771 standard cells routed | | full-06 |
| Outline | frozen, 45,424 to 45,425 um2 | die 268.326 x 169.29 um (45,424.9 um2) | unchanged | full-06 sign-off |
| Utilization | sized at 52% (own target 60%) | 60.7% routed | | full-06 |
| Setup at 1.0 GHz | WNS 0 at SS | func -19.2 ps (69 endpoints), output -3.2 ps (2); shift meets | see the B0 record | full-06 sign-off |
| Setup on the global routes | nearly met before detailed routing | -87.5 ps before repair, 0.0 ps after (10 ps margin) | | full-06 |
| Hold, SS and FF | 5 ps / 10 ps uncertainty | met in both modes at every corner but one endpoint at func FF (-0.01 ps) | see the B0 record | full-06 sign-off |
| Data slew | 150 ps / 110 ps | 33 pins over at SS, 17 at TT, 15 at FF (worst 354.1 ps) | see the B0 record | full-06 sign-off |
| Clock-pin slew | 60 ps at TT | 65.2 ps, 9 of 13,029 pins over | frozen tree | full-06 sign-off |
| Clock skew | 80 ps | 88.0 ps | frozen tree | full-06, own check with sign-off SS parasitics |
| Insertion delay | 350 ps | 476.7 ps | frozen tree | full-06, own check |
| Port-register window | 25 ps own, 50 ps sign-off | own rp_ 15.9, axi_ 14.1, cfg_ 10.1 ps | | full-06, own check |
| Hold buffers | 6% / 8% of cell area | 6.3% | see the B0 record | full-06, own check |
| SLVT share | at most 32% of cells | 4.9% | | full-06, own check |
| Static IR drop | 2% per rail | VDD 1.75%, VSS 1.36% | | full-06 sign-off |
| Router violations, DRC, LVS | none | 0; DRC pass; LVS pass | | full-06 sign-off |
| Coverage | 90% lines and branches | pass | same RTL | full-06 sign-off |
| Mutants | 26 of 30, 14 of 20 control | pass | same RTL | full-06 sign-off |
| ECO touched cells | B0: at most 4% of A0's | | see the B0 record | |
| ECO largest move | B0: 5 um | | see the B0 record | |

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
