#!/usr/bin/env bash
# Scan shift simulation of the partition

# Usage: scripts/scan_shift.sh [NETLIST] [CHAINS]
# NETLIST is a stitched netlist of zcal_dac, CHAINS the stitching report with one "chain N length L" line
# a chain. Exits non-zero unless a pattern shifts through every chain.
set -euo pipefail
netlist="${1:-build/zcal_dac/3_scan.v}"
chains="${2:-build/zcal_dac/3_scan_chains.txt}"
out="build/checks/scan_shift/$(basename "$netlist" .v)"
mkdir -p "$out"
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "shift: FAIL $file is missing"; exit 1; }
done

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
for cell in $(grep -oE '^ *ICGx[0-9a-z]+_ASAP7_75t_[A-Z]+' "$netlist" | sort -u); do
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
for cell in $(grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" | sort -u); do
  printf '\nmodule %s ();\nendmodule\n' "$cell" >> "$out/cells.v"
done

# Take the chain lengths from the stitching report
plusargs=$(awk '/^chain [0-9]+ length [0-9]+/{printf "+length%s=%s ", $2, $4}' "$chains")
[ "$(echo $plusargs | wc -w)" -eq 4 ] || { echo "shift: FAIL expected 4 chains in $chains"; exit 1; }
echo "shift: $plusargs"

# Compile the netlist with the memory models and the bench
echo "shift: compiling $netlist"
iverilog -g2012 -o "$out/sim" -s scan_shift_tb "$out/cells.v" rtl/macros/*.sv "$netlist" tests/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "shift: FAIL compile"; exit 1; }

echo "shift: running"
timeout 1200 vvp -n "$out/sim" $plusargs | tee "$out/run.log"
grep -q "^4 passed, 0 failed" "$out/run.log"
