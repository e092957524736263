#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks

# Runs after make has built both levels to GDS. Each step's log goes to build/signoff_all/.
set -uo pipefail
threads="${THREADS:-4}"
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
  tail -n 3 "$out/$name.log" | sed 's/^/    /'
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: FAIL $name"
  fi
}

# Sign-off command, partition first, since the top reads its views
for level in zcal_dac zcal_top; do
  step "signoff_$level" signoff run "signoff/$level.toml" -j "$threads"
done

# Floorplan, utilization, channels, pin sides and SLVT share of the final layouts
for level in zcal_dac zcal_top; do
  step "floorplan_$level" env LEVEL=$level DB=build/$level/6_final.odb STITCHED=1 \
    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
done

# Manufacturability rules on the routed layouts
for level in zcal_dac zcal_top; do
  step "rules_$level" env LEVEL=$level DB=build/$level/6_final.odb ROUTED=1 \
    openroad -python -exit scripts/check_rules.py
done

# Four-state reset run on the RTL
step reset_xcheck scripts/reset_xcheck.sh

echo "signoff: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
