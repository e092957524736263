#!/usr/bin/env bash
# Flat timing of zcal_top at both corners in both modes

# Usage: scripts/flat_timing.sh [CORNERS] [MODES], by default "SS FF" and "func shift". Runs one OpenSTA
# session for each corner and mode, one after the other, because one session with several corners mixes
# their clock latencies. The inputs of scripts/flat_timing.tcl can be set in the environment.
set -uo pipefail
corners="${1:-SS FF}"
modes="${2:-func shift}"
threads="${THREADS:-4}"
logs="${OUT:-build/checks/flat_timing}"
mkdir -p "$logs"
failed=()
for corner in $corners; do
  for mode in $modes; do
    echo "flat_timing: $corner $mode"
    CORNER=$corner MODE=$mode sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
      > "$logs/${corner}_$mode.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL)' "$logs/${corner}_$mode.log" | sed 's/^/    /'
    if [ "$status" -ne 0 ]; then
      failed+=("${corner}_$mode")
      tail -n 3 "$logs/${corner}_$mode.log" | sed 's/^/    /'
    fi
  done
done
echo "flat_timing: failed: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
