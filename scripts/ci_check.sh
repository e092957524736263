#!/usr/bin/env bash
# Continuous integration checks

# Runs the sign-off command's function checks at both levels in the background while the
# model tests, the own checks and the partition's flow through placement run in the foreground.
set -uo pipefail
threads="${THREADS:-4}"
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name"
  fi
}

step() {
  local name=$1
  shift
  echo "ci: $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 3 "$out/$name.log" | sed 's/^/    /'
  record "$name" $status
}

# Expect a check to fail on a bad input
step_fails() {
  local name=$1
  shift
  echo "ci: $name (must fail)"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 2 "$out/$name.log" | sed 's/^/    /'
  record "$name" $((status == 0 ? 1 : 0))
}

# Expect a check to find faults (status 1), not to stop on an error of its own
expect_faults() {
  "$@"
  local status=$?
  echo "exit status $status, 1 expected"
  [ "$status" -eq 1 ]
}

# Start the function checks of both levels
for level in zcal_dac zcal_top; do
  echo "ci: signoff $level lock,design,bench,mutants,coverage in the background"
  signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j 3 --out "$out/signoff_$level" \
    > "$out/signoff_$level.log" 2>&1 &
  echo $! > "$out/signoff_$level.pid"
done

# Model and case files
step model_tests python3 -m pytest -q model/test_model.py
step case_files python3 model/gen_cases.py --check

# Four-state reset run, and the same on a copy with a lost reset
step reset_xcheck scripts/reset_xcheck.sh
rm -rf "$out/lost_reset" && mkdir -p "$out/lost_reset" && cp -r rtl "$out/lost_reset/"
patch -s -d "$out/lost_reset" -p1 < tests/cases/xcheck_lost_reset.patch
step_fails reset_xcheck_lost_reset scripts/reset_xcheck.sh "$out/lost_reset/rtl"

# Testbench at four correlator lanes, and the same on a copy with a lane 1 twiddle never loaded
step lanes_bench scripts/lanes_bench.sh rtl "$out/lanes4"
rm -rf "$out/lane1_twiddle" && mkdir -p "$out/lane1_twiddle" && cp -r rtl "$out/lane1_twiddle/"
patch -s -d "$out/lane1_twiddle" -p1 < tests/cases/correlator_lane1_twiddle.patch
step lanes_bench_lane1_twiddle expect_faults scripts/lanes_bench.sh "$out/lane1_twiddle/rtl" "$out/lanes4_lane1_twiddle"

# Wire-shape check on legal wires, then on a bend and on a line-end gap
python="${PYTHON_EXE:-python3}"
for case in good bend gap; do
  step "wires_${case}_input" "$python" tests/cases/bad_wires.py "$out/wires_$case.gds" $case
done
step wires_good "$python" scripts/check_wires.py "$out/wires_good.gds"
for case in bend gap; do
  step "wires_$case" expect_faults "$python" scripts/check_wires.py "$out/wires_$case.gds"
done

# Partition through placement, then its floorplan and early sign-off checks
step dac_place make dac-place dac-png DAC_THREADS="$threads"
step dac_floorplan env LEVEL=zcal_dac DB=build/zcal_dac/3_place.odb \
  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
step bad_floorplan_input env DB=build/zcal_dac/3_place.odb BAD_DB="$out/bad_floorplan.odb" \
  openroad -exit -no_init -threads 1 tests/cases/bad_floorplan.tcl
step_fails dac_floorplan_bad env LEVEL=zcal_dac DB="$out/bad_floorplan.odb" \
  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
step dac_rules env LEVEL=zcal_dac DB=build/zcal_dac/3_place.odb STAGE=place \
  openroad -python -exit scripts/check_rules.py
step bad_rules_input env DB=build/zcal_dac/3_place.odb BAD_DB="$out/bad_reserved.odb" \
  openroad -exit -no_init -threads 1 tests/cases/bad_reserved_wire.tcl
step_fails dac_rules_bad env LEVEL=zcal_dac DB="$out/bad_reserved.odb" STAGE=place \
  openroad -python -exit scripts/check_rules.py
step_fails dac_clock_without_tree env LEVEL=zcal_dac DB=build/zcal_dac/3_place.odb CORNER=SS \
  openroad -exit -no_init -threads 1 scripts/check_clock.tcl
step dac_early signoff run signoff/zcal_dac.toml --early build/zcal_dac/3_place.odb -j "$threads" \
  --out "$out/early_zcal_dac"

# Top: synthesis and early sign-off on its netlist
step top_synth make top-synth TOP_THREADS="$threads"
step top_early signoff run signoff/zcal_top.toml --early build/zcal_top/1_synth.v -j "$threads" \
  --out "$out/early_zcal_top"

# Collect the background runs
for level in zcal_dac zcal_top; do
  wait "$(cat "$out/signoff_$level.pid")"
  status=$?
  tail -n 4 "$out/signoff_$level.log" | sed 's/^/    /'
  record "signoff_$level" $status
done

echo "ci: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
