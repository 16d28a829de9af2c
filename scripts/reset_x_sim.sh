#!/usr/bin/env bash
# Usage: scripts/reset_x_sim.sh OUT_DIR [PLUSARG ...]
set -euo pipefail

out=$1
shift
mkdir -p "$out"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$cells/$model" ] || { echo "FAIL cell model $cells/$model not found"; exit 1; }
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/shama_rtu.json"))["files"]))')
iverilog -g2012 -o "$out/reset_x.vvp" -s shama_rtu_reset_x_tb tb/shama_rtu_reset_x_tb.v sim/fakeram7_64x256.v $rtl \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "FAIL the four-state bench does not build"; exit 1; }
timeout 600 vvp -n "$out/reset_x.vvp" "$@" > "$out/run.log" 2>&1 || { tail -5 "$out/run.log"; echo "FAIL vvp stopped"; exit 1; }
grep -E "^(FAIL|RESET X CHECK)" "$out/run.log" | head -20
grep -q "^RESET X CHECK PASS" "$out/run.log" && ! grep -q "^FAIL" "$out/run.log"
