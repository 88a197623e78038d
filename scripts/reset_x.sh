#!/bin/bash
# usage: scripts/reset_x.sh NETLIST OUTDIR [plusargs]
set -eo pipefail
netlist=$1
out=$2
shift 2
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
scripts/delayed_cells.sh "$out/cells.v"
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb -DFUNCTIONAL \
  "$out/cells.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tb/reset_x_tb.v "$netlist"
timeout 1200 vvp -n "$out/reset_x.vvp" "$@" | tee "$out/reset_x.log"
grep -q '^PASS reset_x' "$out/reset_x.log"
