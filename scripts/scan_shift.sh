#!/usr/bin/env bash
# Scan shift simulation

# Usage: scripts/scan_shift.sh [NETLIST] [CHAINS] [PARTITION_NETLIST] [PARTITION_CHAINS]
# NETLIST is a stitched netlist of zcal_dac or zcal_top, CHAINS its stitching report with one
# "chain N length L" line a chain. The level is taken from the netlist's module. The top is simulated
# flat, with the partition's stitched netlist and report (by default build/zcal_dac/6_final.v and
# build/zcal_dac/3_scan_chains.txt). Exits non-zero unless a pattern shifts through every chain.
set -euo pipefail
netlist="${1:-build/zcal_dac/3_scan.v}"
chains="${2:-build/zcal_dac/3_scan_chains.txt}"
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "shift: FAIL $file is missing"; exit 1; }
done

# Find the level and the netlists to compile
if grep -q '^module zcal_top' "$netlist"; then
  level=zcal_top
  partition_netlist="${3:-build/zcal_dac/6_final.v}"
  partition_chains="${4:-build/zcal_dac/3_scan_chains.txt}"
  for file in "$partition_netlist" "$partition_chains"; do
    [ -s "$file" ] || { echo "shift: FAIL $file is missing"; exit 1; }
  done
  grep -q '^module zcal_dac' "$partition_netlist" || { echo "shift: FAIL $partition_netlist holds no zcal_dac"; exit 1; }
  netlists=("$netlist" "$partition_netlist")
  bench=scan_shift_top_tb
  bench_files=(tests/scan_shift_tb.sv tests/scan_shift_top_tb.sv)
  expected_chains=19
  run_limit=5400
elif grep -q '^module zcal_dac' "$netlist"; then
  level=zcal_dac
  partition_chains="$chains"
  netlists=("$netlist")
  bench=scan_shift_tb
  bench_files=(tests/scan_shift_tb.sv)
  expected_chains=4
  run_limit=1200
else
  echo "shift: FAIL $netlist holds neither zcal_top nor zcal_dac"
  exit 1
fi
out="${SHIFT_DIR:-build/checks/scan_shift}/${level}_$(basename "$netlist" .v)"
mkdir -p "$out"
echo "shift: $level from ${netlists[*]}"

# Model the cells from the kit's Liberty at SS. Flop outputs get 50 ps, so that flops behind clock
# buffers and gates, which see the edge some delta cycles later, still take the old value.
libs=$(ls build/kit/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib 2>/dev/null || true)
[ -n "$libs" ] || { echo "shift: FAIL no Liberty in build/kit, run make first"; exit 1; }
echo "shift: cell models from $(echo $libs | wc -w) Liberty files"
script="$out/cells.ys"
: > "$script"
for lib in $libs; do
  echo "read_liberty -ignore_miss_func $lib" >> "$script"
done
echo "write_verilog -noattr $out/liberty_cells.v" >> "$script"
yosys -q -s "$script" > "$out/cells.log" 2>&1 || { tail -20 "$out/cells.log"; echo "shift: FAIL cell models"; exit 1; }
{
  echo '`timescale 1ns/1ps'
  sed -E 's/^  assign (QN?) = (IQN?);/  assign #0.05 \1 = \2;/' "$out/liberty_cells.v"
} > "$out/cells.v"
grep -q "assign #0.05 QN = IQN" "$out/cells.v" || { echo "shift: FAIL no delayed flop output in the models"; exit 1; }

# Model the clock gates, which Liberty describes by a state table: a latch open while CLK is low
for cell in $(cat "${netlists[@]}" | grep -oE '^ *ICGx[0-9a-z]+_ASAP7_75t_[A-Z]+' | sort -u); do
  cat >> "$out/cells.v" <<VERILOG

module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
done

# Give the physical-only cells (taps, fill, decaps) empty models
for cell in $(cat "${netlists[@]}" | grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' | sort -u); do
  printf '\nmodule %s ();\nendmodule\n' "$cell" >> "$out/cells.v"
done

# Take the chain lengths from the stitching reports. Partition chain k is top chain 4d + k of
# partition d, and the top's own chains keep their numbers.
partition_lengths=$(awk '/^chain [0-3] length [0-9]+$/{print $2, $4}' "$partition_chains")
[ "$(echo "$partition_lengths" | awk 'NF' | wc -l)" -eq 4 ] || { echo "shift: FAIL expected chains 0 to 3 in $partition_chains"; exit 1; }
if [ "$level" = zcal_top ]; then
  plusargs=$(echo "$partition_lengths" | awk '{for (d = 0; d < 4; d++) printf "+length%d=%s ", 4 * d + $1, $2}')
  top_lengths=$(awk '/^chain (16|17|18) length [0-9]+$/{printf "+length%s=%s ", $2, $4}' "$chains")
  [ "$(echo $top_lengths | wc -w)" -eq 3 ] || { echo "shift: FAIL expected chains 16 to 18 in $chains"; exit 1; }
  plusargs="$plusargs$top_lengths"
else
  plusargs=$(echo "$partition_lengths" | awk '{printf "+length%s=%s ", $1, $2}')
fi
[ "$(echo $plusargs | wc -w)" -eq "$expected_chains" ] || { echo "shift: FAIL expected $expected_chains chain lengths"; exit 1; }
echo "shift: $plusargs"

# Leave the physical-only instances (taps, fill, decaps), which have no pins, out of copies of the
# netlists: a final partition holds about 280,000 of them, which slow compilation and simulation
compiled=()
for file in "${netlists[@]}"; do
  copy="$out/$(basename "$(dirname "$file")")_$(basename "$file")"
  awk '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* /{skip = 1} !skip{print} skip && /;/{skip = 0; removed++}
    END{print "shift: " removed + 0 " physical-only instances left out of " FILENAME > "/dev/stderr"}' \
    "$file" > "$copy"
  compiled+=("$copy")
done

# Compile the netlists with the memory models and the bench
echo "shift: compiling ${netlists[*]}"
iverilog -g2012 -o "$out/sim" -s "$bench" "$out/cells.v" rtl/macros/*.sv "${compiled[@]}" "${bench_files[@]}" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "shift: FAIL compile"; exit 1; }

echo "shift: running $bench"
timeout "$run_limit" stdbuf -oL vvp -n "$out/sim" $plusargs | tee "$out/run.log"
grep -q "^$expected_chains passed, 0 failed" "$out/run.log"
