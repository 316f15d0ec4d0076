#!/bin/bash
# T26P and T27P: partition views from their clock-tree databases, then the top from synthesis to its tree and the fast corner's hold stage, outside make
set -euo pipefail
TOP=$1; MB=$2; RS=$3; N=${4:-6}
DUC='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
for pair in mac_bank:$MB resolve:$RS; do
  level=${pair%%:*}; odb=${pair#*:}
  mkdir -p $TOP/build/$level/views /var/cache/evpn/views_work/$level
  cp $odb $TOP/build/$level/cts.odb
  for corner in slow fast typical; do
    EVPN_VIEWS=1 TREE_BUILT=1 ODB=$TOP/build/$level/cts.odb SDC=$TOP/constraints/$level.sdc \
      VIEWS_DIR=$TOP/build/$level/views \
      make --no-print-directory -j1 -C $FLOW_HOME DESIGN_CONFIG=$TOP/flow/$level/config.mk \
        WORK_HOME=/var/cache/evpn/views_work/$level NUM_CORES=$N DONT_USE_CELLS="$DUC" \
        run RUN_SCRIPT=$TOP/flow/lib/views.tcl CORNERS=$corner RUN_LOG_NAME_STEM=views_cts_$corner \
        > $TOP/build/$level/views_cts_$corner.log 2>&1
  done
done
orfs() { make --no-print-directory -j1 -C $FLOW_HOME DESIGN_CONFIG=$TOP/flow/evpn_top/config.mk \
  WORK_HOME=$TOP/build/evpn_top NUM_CORES=$N DONT_USE_CELLS="$DUC" "$@"; }
R=$TOP/build/evpn_top/results/asap7/evpn_top/base
mkdir -p $R; rm -f $R/[1-6]_*
orfs do-yosys-canonicalize do-yosys do-1_synth
orfs do-floorplan
orfs do-place do-3_6_place_repair_timing
cp $R/3_6_place_repair_timing.odb $R/3_place.odb
orfs do-cts
cp $R/4_cts.odb $R/4_cts_before_hold.odb
ODB_IN=$R/4_cts.odb ODB_OUT=$R/4_cts.odb orfs run RUN_SCRIPT=$TOP/flow/lib/hold_fast.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_fast
echo preview done
