# Douro-IOMMU

Douro-IOMMU is the address translation agent behind one x16 PCIe 5.0 root port
stack of a server I/O die. It answers ATS translation requests and
untranslated-access lookups from a context cache and a 1,024-entry IOTLB, walks
nested page tables over an AXI4 master with `WALK_CONTEXTS` walks in flight,
queues page requests to memory, and runs queued invalidation with ATS
invalidations to devices and write-ordering waits. It is one flat ASAP7 block
at 1.0 GHz with 11 SRAM macros.

![Layout after the clock tree, run full-01](runs/full-01/layout_cts.png)

The RTL is frozen at commit d7c639a. From there an RTL change needs a reason
from a report, a review or a failing test, recorded with it in the
specification.

**Status: not signed off.** The RTL is frozen (commit d7c639a). The flow
runs to GDS, and the first full run of the frozen RTL (full-01) had reached
detailed routing when this was written; its sign-off has not been run, so the
layout, timing and power figures below are from placement and the clock tree,
and the open items stand in `signoff/pending`.

## Targets and measured figures

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 8 cycles | 7 | bench `test=workload`, `signoff run --only bench` on f1764e5 |
| Intake stalls in the all-hit phase | 0 | 0 | bench `test=workload`, `signoff run --only bench` on f1764e5 |
| Response gaps in the all-hit phase | 0 | 0 | bench `test=workload`, `signoff run --only bench` on f1764e5 |
| Walks in flight | `WALK_CONTEXTS` (6) | 6 | bench `test=workload`, `signoff run --only bench` on f1764e5 |
| Cells | about 50,000 (ceiling 100,000) | 72,508 at synthesis, 93,687 after the clock tree, `WALK_CONTEXTS` = 6 | full-01 (d7c639a RTL) |
| Utilization | 52% at the outline | 57% placed, 60.3% after the clock tree | full-01 (f4d40c5) |
| Setup at SS, 1.0 GHz | WNS 0 | 0.0 ps placed, ideal clocks | full-01 (d7c639a RTL, f4d40c5 flow) |
| Hold at SS and FF | 5 ps uncertainty | -11.6 ps at FF placed, ideal clocks (SRAM write data); 0.0 ps with a 10 ps margin after the clock-tree repair (placement parasitics); routed hold not run | full-01 (f4d40c5) |
| Max transition | 150 ps data, 60 ps clock | not run | |
| Clock skew, insertion | 80 ps, 350 ps | 171.1 ps, 470.6 ps after the clock tree (placement parasitics) | full-01 (f4d40c5) |
| Port-register window | 25 ps from the mean | rp_ 29.0, axi_ 22.0, cfg_ 9.2 ps after the clock tree | full-01 (f4d40c5) |
| Hold buffers | at most 6% of cell area | 6.5% after the clock tree (11,250 buffers) | full-01 (f4d40c5) |
| SLVT share | at most 32% of cells | 4.4% after the clock tree (clock buffers are SLVT) | full-01 (f4d40c5) |
| Static IR drop | at most 2% per rail | 1.97% VSS, 1.34% VDD at the slow corner (floorplan estimate) | place-04 (6d1a1fd) |
| Coverage | 90% lines and branches | passes | `signoff run --only ...,coverage` on f1764e5 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `signoff run --only ...,mutants` on f1764e5 |
| Protocol model check | no error | no error | `make model` on 90cd885 |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/douro_iommu.toml` signs the block
off. It also uses OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, and rumur (Debian package, for `make model` only).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing test: lock, design, bench, coverage and mutants, the flow through global placement with its checks, sign-off's early checks, and the project's own checks |
| `make signoff` | rebuilds the block to GDS in `build/`, runs `signoff run signoff/douro_iommu.toml` in both modes at every corner, then the project's own checks on the result |
| `make gds` | synthesis, floorplan, placement, clock tree, global and detailed route, fill and GDS in `build/`, a database saved after each stage |
| `make place` | synthesis, floorplan, global and detailed placement in `build/` |
| `make ci-place` | the flow through global placement with the setup, constraint, macro, supply and floorplan checks |
| `make model` | the two Murphi models of the invalidation protocol (about five minutes, outside CI) |
| `make image` | the layout picture of the placed database |

`.ci/run` took 34 minutes on this machine from a clean clone (commit ff6705b),
most of it synthesis and global placement.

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
- `checks/selftest.sh`: runs each check on its bad inputs in
  `tests/cases/checks/` and expects the failure.

## Documents

The specification, interface notes, integration notes and the design review
are in `doc/`. Run records are in `runs/`.
