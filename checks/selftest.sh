#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=tests/cases/checks
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p build/checks/selftest

# The DEF and SPEF inputs are written here from tests/cases/write_layouts.py.
layouts=build/checks/selftest/layouts
rm -rf "$layouts"
if ! python3 tests/cases/write_layouts.py "$layouts"; then
  echo "SELFTEST FAIL the test layouts could not be written"
  exit 1
fi

missed=0

# Each case must exit non-zero and print a line that matches the pattern.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local log=build/checks/selftest/$name.log
  if "$@" > "$log" 2>&1; then
    echo "SELFTEST MISS $name: passed on a bad input, see $log"
    missed=$((missed + 1))
  elif line=$(grep -m1 -E -- "$pattern" "$log"); then
    echo "SELFTEST PASS $name: $line"
  else
    echo "SELFTEST MISS $name: failed without a line matching '$pattern', see $log"
    missed=$((missed + 1))
  fi
}

# FOUR-STATE SIMULATION
expect_fail xprop_epoch_no_reset '^XPROP FAIL rp_wr_epoch = x+ at' \
  checks/xprop/run.sh --replace rtl/wr_order.v=$cases/xprop_epoch_no_reset.v both

# TIMING TARGETS
# The placed pair has its launch register 24 SLVT buffers behind the capture register's clock, two
# named hold buffers and more cell area than core.
expect_fail timing_targets_skewed '^TARGET clock_skew_ps [0-9.]+ 80 FAIL' \
  env TARGETS_DB=$layouts/timing_targets_skewed.def TARGETS_SDC=$cases/timing_targets_skewed.sdc \
  TARGETS_LEF="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
  TARGETS_LIBERTY="$platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*" \
  TARGETS_INTERFACES=rp_ openroad -exit -no_splash -threads 2 checks/timing_targets.tcl
for target in insertion_delay_ps port_spread_rp_ps hold_buffer_area_pct slvt_cells_pct utilization_pct; do
  if ! grep -qE "^TARGET $target [0-9.]+ [0-9.]+ FAIL" build/checks/selftest/timing_targets_skewed.log; then
    echo "SELFTEST MISS timing_targets_skewed: $target did not fail"
    missed=$((missed + 1))
  fi
done

# SCAN SHIFT
expect_fail scan_se_tied_low '^SCAN FAIL chain 0: scan_out\[0\]' \
  checks/scan_shift/run.sh $cases/scan_se_tied_low.v
expect_fail scan_broken_chain '^SCAN FAIL chain 0: f1_d is driven by NAND2' \
  checks/scan_shift/run.sh $cases/scan_broken_chain.v

# The hand-stitched pair must pass, or the failures above prove nothing.
if checks/scan_shift/run.sh $cases/scan_two_chains.v > build/checks/selftest/scan_two_chains.log 2>&1; then
  echo "SELFTEST PASS scan_two_chains: $(tail -1 build/checks/selftest/scan_two_chains.log)"
else
  echo "SELFTEST MISS scan_two_chains: failed on a good netlist, see build/checks/selftest/scan_two_chains.log"
  missed=$((missed + 1))
fi

# RESET USE
expect_fail reset_async_into_cfg '^RESET FAIL u_core_reset_in_cfg asserts asynchronously' \
  python3 checks/reset_use/check.py --replace rtl/cfg_port.v=$cases/cfg_port_async_reset.v

# B0 SCOPE
# Against the 51 cells of the A0 layout, the bad B0 layout moves one by 6 um, removes one and adds
# six hold buffers. The good one resizes one, moves it 3.3 um and adds one hold buffer.
b0_lef="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
expect_fail b0_scope_bad '^TARGET b0_largest_move_um [0-9.]+ 5 FAIL' \
  env B0_SCOPE_LEF="$b0_lef" checks/b0_scope.sh $layouts/b0_scope_a0.def $layouts/b0_scope_b0_bad.def
for target in b0_touched_pct b0_removed_cells b0_hold_buffer_area_pct; do
  if ! grep -qE "^TARGET $target [0-9.]+ [0-9.]+ FAIL" build/checks/selftest/b0_scope_bad.log; then
    echo "SELFTEST MISS b0_scope_bad: $target did not fail"
    missed=$((missed + 1))
  fi
done
if env B0_SCOPE_LEF="$b0_lef" checks/b0_scope.sh $layouts/b0_scope_a0.def $layouts/b0_scope_b0_good.def \
    > build/checks/selftest/b0_scope_good.log 2>&1; then
  echo "SELFTEST PASS b0_scope_good: $(tail -1 build/checks/selftest/b0_scope_good.log)"
else
  echo "SELFTEST MISS b0_scope_good: failed on a good layout, see build/checks/selftest/b0_scope_good.log"
  missed=$((missed + 1))
fi

# CLOCK SLEW
# One hand-written tree in two placements: in the long one a BUFx2 drives three flops 150 to 250 um
# away. Each folder holds a SPEF for every corner, as sign-off's does, except the one left short of FF.
slew_work=build/checks/selftest/clock_slew
rm -rf "$slew_work"
mkdir -p "$slew_work/long_net" "$slew_work/short_nets" "$slew_work/unannotated" "$slew_work/missing_corner"
for corner in SS TT FF; do
  cp $layouts/clock_slew_long_net.spef "$slew_work/long_net/$corner.spef"
  cp $layouts/clock_slew_short_nets.spef "$slew_work/short_nets/$corner.spef"
  cp $layouts/clock_slew_unannotated.spef "$slew_work/unannotated/$corner.spef"
done
for corner in SS TT; do
  cp $layouts/clock_slew_short_nets.spef "$slew_work/missing_corner/$corner.spef"
done
slew_env=(env CLOCK_SLEW_SDC=$cases/clock_slew_tree.sdc
  CLOCK_SLEW_LEF="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/fakeram7_128x64.lef")

expect_fail clock_slew_long_net '^TARGET clock_slew_func_SS_ps [0-9.]+ 60 FAIL' \
  "${slew_env[@]}" checks/clock_slew.sh $layouts/clock_slew_long_net.def "$slew_work/long_net" "$slew_work/long_net/record"
for pair in func_TT func_FF shift_SS shift_TT shift_FF; do
  if ! grep -qE "^TARGET clock_slew_${pair}_ps [0-9.]+ 60 FAIL" build/checks/selftest/clock_slew_long_net.log; then
    echo "SELFTEST MISS clock_slew_long_net: $pair did not fail"
    missed=$((missed + 1))
  fi
done
if ! grep -q '^f3/CLK,clock_leaf,' "$slew_work/long_net/record/clock_slew_func_SS.csv" 2>/dev/null; then
  echo "SELFTEST MISS clock_slew_long_net: the record does not list f3/CLK first"
  missed=$((missed + 1))
fi

expect_fail clock_slew_unannotated '^CLOCK_SLEW FAIL func/SS: 1 of 4 clock nets have no parasitics in SS.spef, first clock_gated' \
  "${slew_env[@]}" checks/clock_slew.sh $layouts/clock_slew_short_nets.def "$slew_work/unannotated" "$slew_work/unannotated/record"
expect_fail clock_slew_missing_corner '^CLOCK_SLEW FAIL func/FF: missing parasitics .*/FF.spef' \
  "${slew_env[@]}" checks/clock_slew.sh $layouts/clock_slew_short_nets.def "$slew_work/missing_corner" "$slew_work/missing_corner/record"

expect_fail clock_slew_unknown_mode '^CLOCK_SLEW FAIL scan/SS: unknown mode scan' \
  "${slew_env[@]}" CLOCK_SLEW_MODES=scan checks/clock_slew.sh $layouts/clock_slew_short_nets.def "$slew_work/short_nets" "$slew_work/unknown_mode/record"

# The short placement must pass in every mode and at every corner, or the failures above prove nothing.
if "${slew_env[@]}" checks/clock_slew.sh $layouts/clock_slew_short_nets.def "$slew_work/short_nets" "$slew_work/short_nets/record" \
    > build/checks/selftest/clock_slew_short_nets.log 2>&1; then
  echo "SELFTEST PASS clock_slew_short_nets: $(tail -1 build/checks/selftest/clock_slew_short_nets.log)"
else
  echo "SELFTEST MISS clock_slew_short_nets: failed on a good layout, see build/checks/selftest/clock_slew_short_nets.log"
  missed=$((missed + 1))
fi

if [ $missed -gt 0 ]; then
  echo "SELFTEST FAIL $missed missed"
  exit 1
fi
echo "SELFTEST PASS"
