#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "CLOCK_SLEW FAIL usage: clock_slew.sh DATABASE PARASITICS_FOLDER [RECORD_FOLDER]"
  exit 1
fi
record=${3:-${CLOCK_SLEW_RECORD:-}}
if [ -z "$record" ]; then
  echo "CLOCK_SLEW FAIL no record folder: give it as the third argument or in CLOCK_SLEW_RECORD"
  exit 1
fi
command -v openroad >/dev/null || { echo "CLOCK_SLEW FAIL missing tool openroad"; exit 1; }
mkdir -p "$record" || { echo "CLOCK_SLEW FAIL cannot make $record"; exit 1; }

export CLOCK_SLEW_DB=$(realpath -m "$1")
export CLOCK_SLEW_RECORD=$(realpath -m "$record")
export CLOCK_SLEW_SDC=${CLOCK_SLEW_SDC:-$root/flow/sdc/douro_iommu.sdc}
parasitics=$(realpath -m "$2")

# One session for each mode and corner, with that corner's Liberty alone. Sign-off writes one SPEF for
# each corner; the modes share the wires and differ in their constraints.
missed=0
modes=${CLOCK_SLEW_MODES:-func shift}
corners=${CLOCK_SLEW_CORNERS:-SS TT FF}
for mode in $modes; do
  for corner in $corners; do
    log=$CLOCK_SLEW_RECORD/clock_slew_${mode}_$corner.log
    CLOCK_SLEW_MODE=$mode CLOCK_SLEW_CORNER=$corner CLOCK_SLEW_SPEF=$parasitics/$corner.spef \
      openroad -exit -no_splash -threads 4 "$root/checks/clock_slew.tcl" > "$log" 2>&1
    status=$?
    grep -E '^(NOTE|TARGET|CLOCK_SLEW|Error|\[ERROR)' "$log"
    if grep -qE "^TARGET clock_slew_${mode}_${corner}_ps [0-9.]+ [0-9.]+ PASS$" "$log" && [ $status -eq 0 ]; then
      continue
    fi
    missed=$((missed + 1))
    if ! grep -qE "^(TARGET clock_slew_${mode}_${corner}_ps .* FAIL|CLOCK_SLEW FAIL)" "$log"; then
      echo "CLOCK_SLEW FAIL $mode/$corner: openroad exited with $status and no result, see $log"
    fi
  done
done

total=$(( $(echo $modes | wc -w) * $(echo $corners | wc -w) ))
if [ $missed -gt 0 ]; then
  echo "CLOCK_SLEW FAIL $missed of $total mode and corner pairs missed"
  exit 1
fi
echo "CLOCK_SLEW PASS"
