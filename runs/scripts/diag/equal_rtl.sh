#!/bin/bash
# ----------------------------------------------------------------------------
# equal_rtl.sh  top_crc and top_pace at HEAD against commit a4485ee
# ----------------------------------------------------------------------------
# Usage: equal_rtl.sh [BAD] ; BAD 1 breaks one sum of the new top_pace and
# BAD 2 one bit of the new top_crc, to show that the comparisons fail.
set -euo pipefail
ROOT=$(git rev-parse --show-toplevel)
WORK=$(mktemp -d)
DIAG=$ROOT/runs/scripts/diag
cd "$ROOT"
git show a4485ee:rtl/top_crc.sv | sed 's/module top_crc/module top_crc_old/' > "$WORK/top_crc_old.sv"
git show a4485ee:rtl/top_pace.sv | sed 's/module top_pace/module top_pace_old/' > "$WORK/top_pace_old.sv"
cp rtl/top_pace.sv "$WORK/top_pace.sv"
cp rtl/top_crc.sv "$WORK/top_crc.sv"
if [[ ${1:-0} == 1 ]]; then
  sed -i "s/2'b01:   queued_next = queued_base + TOTAL_W'(1);/2'b01:   queued_next = queued_base;/" "$WORK/top_pace.sv"
fi
if [[ ${1:-0} == 2 ]]; then
  sed -i 's/assign crc\[k\] = OFFSET\[k\] ^/assign crc[k] = (k == 3) ^ OFFSET[k] ^/' "$WORK/top_crc.sv"
fi
iverilog -g2012 -o "$WORK/crc.vvp" "$DIAG/equal_crc_tb.sv" "$WORK/top_crc_old.sv" "$WORK/top_crc.sv"
iverilog -g2012 -o "$WORK/pace.vvp" rtl/evpn_pkg.sv "$DIAG/equal_pace_tb.sv" "$WORK/top_pace_old.sv" "$WORK/top_pace.sv"
vvp -n "$WORK/crc.vvp" | grep '^equal_crc'
vvp -n "$WORK/pace.vvp" | grep '^equal_pace'
rm -rf "$WORK"
