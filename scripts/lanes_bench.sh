#!/usr/bin/env bash
# Testbench at four correlator lanes

# Usage: scripts/lanes_bench.sh [RTL_DIR] [OUT_DIR]. Exit status 1 when a run fails, 2 when the testbench
# cannot be built or run.
set -euo pipefail
rtl_dir="${1:-rtl}"
out="${2:-build/lanes4}"

fail() {
  echo "lanes_bench: ERROR $*"
  exit 2
}
trap 'echo "lanes_bench: ERROR at line $LINENO"; exit 2' ERR

# Check the tools and the project files
for tool in verilator make g++ python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in design.json signoff/zcal_top.toml "$rtl_dir/zcal_pkg.sv"; do
  [ -f "$file" ] || fail "$file not found"
done

# Copy the RTL
case "$(realpath "$rtl_dir")/" in
  "$(realpath -m "$out")"/*) fail "$rtl_dir lies inside $out, which is emptied first" ;;
esac
rm -rf "$out"
mkdir -p "$out"
cp -r "$rtl_dir" "$out/rtl"
echo "lanes_bench: copied $rtl_dir to $out/rtl"

# Set LANES to 4 in the copy
package="$out/rtl/zcal_pkg.sv"
pattern='^( *localparam int LANES = )[0-9]+;'
matches=$(grep -cE "$pattern" "$package" || true)
[ "$matches" -eq 1 ] || fail "$matches lines of $package set LANES, expected exactly 1"
sed -i -E "s/$pattern/\\14;/" "$package"
grep -qE '^ *localparam int LANES = 4;' "$package" || fail "LANES not set to 4 in $package"
echo "lanes_bench: set $(grep -oE 'LANES = [0-9]+' "$package") in the copy"

# List the RTL, the memory models and the testbench
sources=$(python3 - "$out/rtl" <<'EOF'
import json
import sys
import tomllib

copy = sys.argv[1]
design = json.load(open("design.json"))
with open("signoff/zcal_top.toml", "rb") as handle:
    macros = tomllib.load(handle)["macro"]
models = [path for macro in macros for path in macro.get("model", [])]
for path in design["files"] + models:
    print(copy + path[len("rtl"):] if path.startswith("rtl/") else path)
EOF
)
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
for file in $sources $bench; do
  [ -f "$file" ] || fail "$file not found"
done

# Model the kit clock gate from its Liberty statetable, a latch that is open while CLK is low
cat > "$out/cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

# Build the testbench
# Compile the C++ without optimization. At -O1 the build takes about seven minutes, mostly on the testbench's own
# long process, and the runs below take seconds either way.
echo "lanes_bench: building zcal_tb with $(verilator --version | cut -d" " -f1-2) from $(echo $sources $bench | wc -w) files"
start=$SECONDS
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module zcal_tb -o bench \
    -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" \
    $sources "$out/cells.sv" $bench > "$out/build.log" 2>&1; then
  grep -m 5 -E '%Error|error:' "$out/build.log" || tail -n 5 "$out/build.log"
  fail "build, see $out/build.log"
fi
[ -x "$out/obj/bench" ] || fail "no program in $out/obj"
echo "lanes_bench: built in $((SECONDS - start)) s"

# Start the runs that compare correlator results
runs="workload calibrate solve solve_s1"
plusargs=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
for run in $runs; do
  [[ " $plusargs " == *" +test=$run "* ]] || fail "run $run is not in the testbench list of design.json"
done
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
echo "lanes_bench: running $runs with +period_ns=$period"
start=$SECONDS
declare -A pids
for run in $runs; do
  timeout 300 "$out/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" > "$out/run.$run.log" 2>&1 &
  pids[$run]=$!
done

# Judge each run by its last line
failed=0
for run in $runs; do
  status=0
  wait "${pids[$run]}" || status=$?
  log="$out/run.$run.log"
  last=$(grep -vE '^- |^FIGURE |^\s*$' "$log" | tail -n 1 | sed 's/^ *//;s/ *$//' || true)
  if [ "$status" -eq 124 ]; then
    reason="timed out after 300 s"
  elif [ "$status" -ne 0 ]; then
    reason="exit status $status"
  elif grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    reason=$(grep -m 1 -E ' finished after |%Error|%Fatal|BENCH FAIL' "$log" | sed 's/^ *//' || true)
  elif [ "$last" != "BENCH PASS" ]; then
    reason="last line is '${last:-nothing}'"
  elif [ "$run" = workload ] && ! grep -qx 'FIGURE correlator_lanes 4' "$log"; then
    reason="the testbench did not read 4 lanes from ID"
  else
    echo "lanes_bench: PASS $run"
    continue
  fi
  failed=$((failed + 1))
  echo "lanes_bench: FAIL $run: $reason"
  grep -E ' ERROR ' "$log" | head -n 3 | sed 's/^ */    /' || true
done
echo "lanes_bench: runs took $((SECONDS - start)) s"

count=$(echo $runs | wc -w)
if [ "$failed" -ne 0 ]; then
  echo "lanes_bench: FAIL $failed of $count runs at LANES = 4, logs in $out"
  exit 1
fi
echo "lanes_bench: PASS $count runs at LANES = 4"
