#!/bin/bash
# P49B: P49's placement, the tree step with candidate post-tree steps (trim again, port leaves, repair again), then the fast corner's hold stage
set -euo pipefail
TOP=/work/p49; N=4
DUC='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
W=/var/cache/evpn/p49b/evpn_top
orfs() { make --no-print-directory -j1 -C $FLOW_HOME DESIGN_CONFIG=$TOP/flow/evpn_top/config.mk \
  WORK_HOME=$W NUM_CORES=$N DONT_USE_CELLS="$DUC" POST_CTS_TCL=/var/cache/evpn/p49b/top_cts_post_B.tcl EVPN_TOP_CLOCK_TCL=/var/cache/evpn/p49b/top_clock_B.tcl "$@"; }
R=$W/results/asap7/evpn_top/base
orfs do-cts
cp $R/4_cts.odb $R/4_cts_before_hold.odb
ODB_IN=$R/4_cts.odb ODB_OUT=$R/4_cts.odb orfs run RUN_SCRIPT=$TOP/flow/lib/hold_fast.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_fast
echo cts done
