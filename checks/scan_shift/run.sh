#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: run.sh NETLIST [TOP]"
netlist=$(realpath -e "$1" 2>/dev/null) || fail "missing netlist $1"
top_option=()
[ $# -ge 2 ] && top_option=(--top "$2")
cd "$root"

# TOOLS AND INPUTS
for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
kit_ram=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x128.v
for file in "$kit_ram" sim/models/fakeram7_64x256.v sim/models/fakeram7_128x64.v; do
  [ -f "$file" ] || fail "missing $file"
done

# A0's and B0's final netlists share a name, so sign-off gives each run a folder of its own.
work=${SCAN_SHIFT_WORK:-build/checks/scan_shift/$(basename "$netlist" .v)}
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# Combinational cells and flops come from the typical Liberty of each flavour that the netlist uses.
# Yosys leaves out the clock gates, whose model chains.py writes.
flavours=$(grep -oE '_ASAP7_75t_(L|SL|R)\b' "$netlist" | sort -u |
  sed -e 's/.*_L$/LVT/' -e 's/.*_SL$/SLVT/' -e 's/.*_R$/RVT/')
[ -n "$flavours" ] || fail "no ASAP7 cells in $netlist"
libraries=()
for flavour in $flavours; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no typical $group library for $flavour in $liberty_dir"
    libraries+=("$library")
  done
done
script="$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}") proc; write_verilog -noattr $work/cells.v"
yosys -q -l "$work/cells.log" -p "$script" > /dev/null 2>&1 || fail "yosys could not build cell models, see $work/cells.log"

# The kit's model of the 256x128 macro has a specify block that Icarus cannot parse.
sed -e '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$work/fakeram_256x128.v"
macros=("$work/fakeram_256x128.v" sim/models/fakeram7_64x256.v sim/models/fakeram7_128x64.v)

# CHAINS
python3 "$here/chains.py" --netlist "$netlist" "${top_option[@]}" --models "$work/cells.v" "${macros[@]}" \
  --out "$work" | tee "$work/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

# SHIFT
iverilog -g2012 -o "$work/shift.vvp" -I "$work" -s scan_shift_tb "$here/scan_shift_tb.v" "$netlist" "$work/cells.v" \
  "$work/clock_gates.v" "${macros[@]}" > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile error"; }
vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1
grep -E '^SCAN (PASS|FAIL)' "$work/shift.log"
last=$(grep -E '^SCAN (PASS|FAIL)' "$work/shift.log" | tail -1)
[[ $last == "SCAN PASS all"* ]] || { [ -n "$last" ] || fail "no result line, see $work/shift.log"; exit 1; }
