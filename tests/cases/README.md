# Test inputs

Every file here is written by hand for the project's own checks, small enough to read, and is no
build product of the flow. The DEF files are placements of a few dozen cells, not layouts of the
design:

| File | Read by | What it holds |
|---|---|---|
| `rotated_macro.def` | `make test-check-floorplan` | an SRAM placed R90, which `scripts/check_floorplan.py` must reject |
| `b0_scope_a0.def` | `checks/selftest.sh` | a start placement for `checks/b0_scope.sh` |
| `b0_scope_b0_good.def` | `checks/selftest.sh` | an ECO of it within B0's scope, which must pass |
| `b0_scope_b0_bad.def` | `checks/selftest.sh` | an ECO of it over every scope limit, which must fail |
| `checks/timing_targets_skewed.def` | `checks/selftest.sh` | a small placement on which `checks/timing_targets.sh` must fail |
| `unmatched_port.sdc` | `make test-ci-checks` | a constraint that matches no port, which the CI checks must reject |
| `checks/clock_slew_long_net.def`, `.spef` | `checks/selftest.sh` | a clock net across the 252 um placement to a flop, on which `checks/clock_slew.sh` must fail at every corner |
| `checks/clock_slew_short_nets.def`, `.spef` | `checks/selftest.sh` | a small tree with short nets, on which it must pass |
| `checks/clock_slew_unannotated.spef` | `checks/selftest.sh` | parasitics that leave a clock net out, which it must reject |
| `checks/clock_slew_tree.sdc` | `checks/selftest.sh` | the clock of both clock-slew placements |

The SPEF files are hand-written parasitics of those few nets, not extracted from any layout.

The other files under `checks/` are the inputs of the other own checks.
