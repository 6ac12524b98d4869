#!/usr/bin/env bash
# Run one flow stage when the content of its inputs differs from the last successful run.
# Usage: RESULTS=DIR stage.sh BUILD STAGE "INPUT FILES" RESULT "COMMAND"
set -euo pipefail

build=$1
stage=$2
inputs=$3
result=$4
command=$5

order=(synth floorplan global_place place cts grt route eco eco_hold eco_setup final gds)
declare -A outputs=([synth]="1_*" [floorplan]="1_synth.* 2_*" [global_place]="3_1_* 3_2_* 3_3_*" [place]="3_4_* 3_5_* 3_place*"
  [cts]="4_*" [grt]="5_1_* route.guide" [route]="5_2_* 5_3_* 5_route.sdc" [eco]="5_4_* 5_route.odb" [eco_hold]="5_8_*" [eco_setup]="5_9_* b0_swaps.txt b0_eco_cells.csv" [final]="6_1_* 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef" [gds]="6_final.gds 6_1_merged.gds")
hashes=$build/hash
mkdir -p "$hashes"

previous=""
later=()
for index in "${!order[@]}"; do
  if [[ ${order[$index]} == "$stage" ]]; then
    if (( index > 0 )); then
      previous=$(cat "$hashes/${order[$((index - 1))]}")
    fi
    later=("${order[@]:$index}")
  fi
done

# The command carries the flow variables, so a changed setting counts as a changed input. The
# build folder's own path is left out, so that a folder reached by another path is still current.
key=${command//$build/BUILD}
hash=$( { printf '%s\n' "$previous" "$key"
  for file in $(printf '%s\n' $inputs | sort); do printf '%s\n' "$file"; cat "$file"; done
} | sha256sum | cut -c1-64)

if [[ -f $hashes/$stage && $(cat "$hashes/$stage") == "$hash" && -f $result ]]; then
  echo "$stage: inputs unchanged, $(basename "$result") kept"
  exit 0
fi

for name in "${later[@]}"; do
  rm -f "$hashes/$name"
  read -ra patterns <<< "${outputs[$name]}"
  for pattern in "${patterns[@]}"; do
    rm -f "$RESULTS"/$pattern
  done
done

start=$(date +%s)
eval "$command"
echo "$hash" > "$hashes/$stage"
echo "$stage $(( $(date +%s) - start )) s" | tee -a "$build/stage_times.txt"
