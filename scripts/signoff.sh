#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks

# Runs after make has built both levels to GDS. Each step's log goes to build/signoff_all/.
# With RECORD=1 the sign-off runs write their figures to runs/signoff.csv.
set -uo pipefail
threads="${THREADS:-4}"
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "signoff: $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo $status > "$out/$name.status"
  tail -n 3 "$out/$name.log" | sed "s/^/    $name: /"
  if [ $status -eq 0 ]; then
    echo "signoff: PASS $name"
  else
    echo "signoff: FAIL $name"
  fi
}

# Expect a check to fail on a bad input
step_fails() {
  local name=$1
  shift
  echo "signoff: $name (must fail)"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 2 "$out/$name.log" | sed "s/^/    $name: /"
  if [ $status -ne 0 ]; then
    echo 0 > "$out/$name.status"
    echo "signoff: PASS $name failed as it must"
  else
    echo 1 > "$out/$name.status"
    echo "signoff: FAIL $name passed a bad input"
  fi
}

# Expect a check to find faults (status 1), not to stop on an error of its own
expect_faults() {
  "$@"
  local status=$?
  echo "exit status $status, 1 expected"
  [ "$status" -eq 1 ]
}

# The partition's sign-off runs first, because the top's levels check needs the partition's verdict on
# the same layout: run beside it, the top's check found none (top-final-7). The own checks then run
# beside the top's sign-off on the remaining cores.
side_threads="${SIDE_THREADS:-5}"
step "signoff_zcal_dac" signoff run signoff/zcal_dac.toml -j "$threads" ${record[@]+"${record[@]}"}
step "signoff_zcal_top" signoff run signoff/zcal_top.toml -j "$threads" ${record[@]+"${record[@]}"} &
top_job=$!

(
  # Floorplan, utilization, channels, pin sides and SLVT share of the final layouts
  for level in zcal_dac zcal_top; do
    step "floorplan_$level" env LEVEL=$level DB=build/$level/6_final.odb STITCHED=1 \
      openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
  done

  # Manufacturability rules on the routed layouts, with the stored trunk list in the log
  for level in zcal_dac zcal_top; do
    step "rules_$level" env LEVEL=$level DB=build/$level/6_final.odb ROUTED=1 \
      openroad -python -exit scripts/check_rules.py --list
  done

  # Rule check on bad trunk inputs, each case checking the exit and the count itself
  step rules_bad_trunk_jog env LEVEL=zcal_dac DB=build/zcal_dac/6_final.odb BAD_DB="$out/bad_trunk_jog.odb" \
    openroad -python -exit -threads 1 tests/cases/bad_trunk_jog.py
  step rules_bad_trunk_split env LEVEL=zcal_dac DB=build/zcal_dac/6_final.odb BAD_DB="$out/bad_trunk_split.odb" \
    openroad -python -exit -threads 1 tests/cases/bad_trunk_split.py

  # Bends and line-end gaps of M4 to M7 over each whole layout, the top with its partitions merged.
  # The sign-off deck reads only some windows of a large die, and it misses line ends on adjacent M5 and
  # M7 tracks.
  python="${PYTHON_EXE:-python3}"
  step wires_zcal_dac "$python" scripts/check_wires.py build/zcal_dac/6_final.gds --top zcal_dac --layers M4,M5,M6
  step wires_zcal_top "$python" scripts/check_wires.py build/zcal_top/6_final.gds --top zcal_top
  for case in bend gap; do
    step "wires_bad_${case}_input" "$python" tests/cases/bad_wires.py "$out/bad_wires_$case.gds" $case
    step "wires_bad_$case" expect_faults "$python" scripts/check_wires.py "$out/bad_wires_$case.gds"
  done

  # Four-state reset run on the RTL
  step reset_xcheck scripts/reset_xcheck.sh

  # Scan shift through every chain of each level's final netlist, the top with its partitions
  step scan_shift_zcal_dac bash scripts/scan_shift.sh build/zcal_dac/6_final.v build/zcal_dac/3_scan_chains.txt
  step scan_shift_zcal_top bash scripts/scan_shift.sh build/zcal_top/6_final.v build/zcal_top/3_scan_chains.txt \
    build/zcal_dac/6_final.v build/zcal_dac/3_scan_chains.txt

  # Flat timing of the whole design at SS and FF in both modes, then the same with one net's
  # parasitics removed from the partition and in shift with the scan enable held, both of which must fail
  step flat_timing env THREADS="$side_threads" OUT="$out/flat_timing" bash scripts/flat_timing.sh
  step flat_timing_bad_input bash tests/cases/bad_spef_net.sh build/zcal_dac/6_final.spef "$out/bad_net.spef"
  step_fails flat_timing_bad env CORNER=SS MODE=func DAC_SPEF="$out/bad_net.spef" OUT="$out/flat_timing_bad" \
    sta -no_splash -threads "$side_threads" -exit scripts/flat_timing.tcl
  step_fails flat_timing_bad_scan_enable env CORNER=FF MODE=shift SDC=tests/cases/bad_scan_enable.sdc \
    OUT="$out/flat_timing_bad_scan_enable" sta -no_splash -threads "$side_threads" -exit scripts/flat_timing.tcl

  # Insertion delay and skew over every flop of the flat design, then with one partition's clock slowed
  for corner in SS FF; do
    step "flat_clock_$corner" env FLAT=1 CORNER=$corner sta -no_splash -threads "$side_threads" -exit scripts/check_clock.tcl
  done
  step_fails flat_clock_bad env FLAT=1 CORNER=SS SDC=tests/cases/bad_clock_branch.sdc \
    sta -no_splash -threads "$side_threads" -exit scripts/check_clock.tcl
)
wait "$top_job"

# Tally the steps, a step without a status counting as failed
for log in "$out"/*.log; do
  name=$(basename "$log" .log)
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "signoff: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
