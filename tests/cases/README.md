# Test inputs

Every file here is written by hand for the project's own checks and is small enough to read. The
DEF placements and SPEF parasitics are not kept as files. `write_layouts.py OUTPUT_DIR` writes
them at test time, `checks/selftest.sh` into `build/checks/selftest/layouts/` and
`make test-check-floorplan` into `build/checks/layouts/`. They are placements of a few dozen
cells and hand-set parasitics of a few nets, not layouts or extractions of the design.

| Input | Read by | What it holds |
|---|---|---|
| `rotated_macro.def` (written) | `make test-check-floorplan` | an SRAM placed R90, which `scripts/check_floorplan.py` must reject |
| `b0_scope_a0.def` (written) | `checks/selftest.sh` | a start placement for `checks/b0_scope.sh` |
| `b0_scope_b0_good.def` (written) | `checks/selftest.sh` | an ECO of it within B0's scope, which must pass |
| `b0_scope_b0_bad.def` (written) | `checks/selftest.sh` | an ECO of it over every scope limit, which must fail |
| `timing_targets_skewed.def` (written) | `checks/selftest.sh` | a small placement on which `checks/timing_targets.sh` must fail |
| `checks/timing_targets_skewed.sdc` | `checks/selftest.sh` | its clock and port constraints |
| `unmatched_port.sdc` | `make test-ci-checks` | a constraint that matches no port, which the CI checks must reject |
| `b0_slew_unmet.sdc` | `make test-b0-slew-stop` | B0's constraints with a 5 ps transition limit on an input port, which no repair can meet; the B0 ECO's last slew session must stop with its error and write no result |
| `clock_slew_long_net.def`, `.spef` (written) | `checks/selftest.sh` | a clock net across the 252 um placement to a flop, on which `checks/clock_slew.sh` must fail in both modes at every corner |
| `clock_slew_short_nets.def`, `.spef` (written) | `checks/selftest.sh` | a small tree with short nets, on which it must pass, and fail when asked for a mode other than func and shift |
| `clock_slew_unannotated.spef` (written) | `checks/selftest.sh` | parasitics that leave a clock net out, which it must reject |
| `checks/clock_slew_tree.sdc` | `checks/selftest.sh` | the clock of both clock-slew placements |

The other files under `checks/` are the inputs of the other own checks.
