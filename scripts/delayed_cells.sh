#!/bin/bash
# usage: scripts/delayed_cells.sh OUTFILE
# Flop and latch outputs get 0.1 ns, so that Icarus does not race zero-delay clock buffers against them.
set -eo pipefail
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" > "$1"
changed=$(grep -c 'buf #0.1 (Q' "$1")
if [ "$changed" -lt 20 ]; then
  echo "FAIL delayed cells: only $changed flop outputs found in the cell models"
  exit 1
fi
