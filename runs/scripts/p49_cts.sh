#!/bin/bash
# P49 tree: the flow's tree step (top_cts_post.tcl) and the fast corner's hold stage on P49's placement, outside make
set -euo pipefail
TOP=/work/p49; N=6
DUC='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
orfs() { make --no-print-directory -j1 -C $FLOW_HOME DESIGN_CONFIG=$TOP/flow/evpn_top/config.mk \
  WORK_HOME=$TOP/build/evpn_top NUM_CORES=$N DONT_USE_CELLS="$DUC" "$@"; }
R=$TOP/build/evpn_top/results/asap7/evpn_top/base
rm -f $R/4_* $R/5_* $R/6_*
cp $R/3_6_place_repair_timing.odb $R/3_place.odb
orfs do-cts
cp $R/4_cts.odb $R/4_cts_before_hold.odb
ODB_IN=$R/4_cts.odb ODB_OUT=$R/4_cts.odb orfs run RUN_SCRIPT=$TOP/flow/lib/hold_fast.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_fast
echo cts done
