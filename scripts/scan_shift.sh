#!/bin/bash
# usage: scripts/scan_shift.sh ODB NETLIST OUTDIR [plusargs]
set -eo pipefail
odb=$1
netlist=$2
out=$3
shift 3
mkdir -p "$out"
ODB=$odb CHAINS=$out/chains.txt openroad -exit -no_init scripts/scan_chains.tcl > "$out/chains.log" 2>&1 || {
  grep -E 'FAIL|Error' "$out/chains.log"
  exit 1
}
grep -E '^(PASS|chain)' "$out/chains.log"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
scripts/delayed_cells.sh "$out/cells.v"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -DFUNCTIONAL \
  "$out/cells.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  tb/scan_shift_tb.v "$netlist" 2>&1 | grep -v 'sorry: ifnone' || true
test -f "$out/scan_shift.vvp"
timeout 1800 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" "$@" | tee "$out/scan_shift.log"
grep -q '^PASS scan_shift' "$out/scan_shift.log"
