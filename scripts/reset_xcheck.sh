#!/usr/bin/env bash
# Four-state reset check in Icarus

# Usage: scripts/reset_xcheck.sh [RTL_DIR] ; exits non-zero when a control output is unknown
set -euo pipefail
rtl_dir="${1:-rtl}"
out=build/checks/xcheck
mkdir -p "$out"

# Model the clock gate cell from the kit's regular-threshold view, renamed to the flavour the RTL uses
kit_seq="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
echo "xcheck: clock gate model from $(basename "$kit_seq")"
awk '/^primitive altos_latch/{keep=1} /^module ICGx1_ASAP7_75t_R /{keep=1} keep{print} /^endprimitive/{if(keep)done=1; keep=0} /^endmodule/{keep=0}' "$kit_seq" \
  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > "$out/cells.v"
grep -q "module ICGx1_ASAP7_75t_L" "$out/cells.v" || { echo "xcheck: FAIL no clock gate model"; exit 1; }

# Compile the RTL with the memory models and the bench
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files=$(echo "$files" | sed "s#rtl/#$rtl_dir/#g")
echo "xcheck: compiling $(echo $files | wc -w) RTL files from $rtl_dir"
iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb "$out/cells.v" rtl/macros/*.sv $files tests/reset_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "xcheck: FAIL compile"; exit 1; }

echo "xcheck: running"
timeout 600 vvp -n "$out/sim" | tee "$out/run.log"
grep -q "^2 passed, 0 failed" "$out/run.log"
