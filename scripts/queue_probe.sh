#!/bin/bash
# usage: scripts/queue_probe.sh OUTDIR [plusargs], every run of design.json without plusargs
set -eo pipefail
out=$1
shift
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
platform=$FLOW_HOME/platforms/ihp-sg13g2/verilog
# The kit's cell model times its latch through specify, which Verilator drops.
cat > "$out/cells.sv" <<'CELLS'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic SCE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELLS

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DQUEUE_MONITOR \
  --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --prefix Vbench --top-module lemongrass_ddp_tb -o bench --output-groups 4 \
  --output-split-cfuncs 1000 -Imodel -Itb -Irtl "$out/cells.sv" \
  "$platform/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$platform/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $rtl $bench > "$out/build.log" 2>&1
# Built at -O0, because the bench's long process takes about twelve minutes to compile at -O1, and the twelve runs
# take about three minutes at -O0.
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= >> "$out/build.log" 2>&1

if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  timeout 600 "$out/obj/bench" +verilator+seed+1 $args +period_ns=8.51 > "$log" 2>&1 || true
  echo "== $name"
  grep -E '^(FIGURE [a-z_]*_peak|BENCH )' "$log" || echo "no verdict"
  grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" || status=1
done
exit $status
