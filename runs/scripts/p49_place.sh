#!/bin/bash
# P49: mac_bank views from its clock-tree database (r46), resolve's final views, then the top from synthesis to placement
set -euo pipefail
TOP=/work/p49; N=6
DUC='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
mkdir -p $TOP/build/mac_bank/views $TOP/build/resolve/views /var/cache/evpn/views_work/mac_bank
cp /var/cache/evpn/r46_build/resolve/views/* $TOP/build/resolve/views/
cp /var/cache/evpn/r46_build/mac_bank/results/asap7/mac_bank/base/4_cts.odb $TOP/build/mac_bank/cts.odb
for corner in slow fast typical; do
  EVPN_VIEWS=1 TREE_BUILT=1 ODB=$TOP/build/mac_bank/cts.odb SDC=$TOP/constraints/mac_bank.sdc \
    VIEWS_DIR=$TOP/build/mac_bank/views \
    make --no-print-directory -j1 -C $FLOW_HOME DESIGN_CONFIG=$TOP/flow/mac_bank/config.mk \
      WORK_HOME=/var/cache/evpn/views_work/mac_bank NUM_CORES=$N DONT_USE_CELLS="$DUC" \
      run RUN_SCRIPT=$TOP/flow/lib/views.tcl CORNERS=$corner RUN_LOG_NAME_STEM=views_cts_$corner \
      > $TOP/build/mac_bank/views_cts_$corner.log 2>&1
done
orfs() { make --no-print-directory -j1 -C $FLOW_HOME DESIGN_CONFIG=$TOP/flow/evpn_top/config.mk \
  WORK_HOME=$TOP/build/evpn_top NUM_CORES=$N DONT_USE_CELLS="$DUC" "$@"; }
R=$TOP/build/evpn_top/results/asap7/evpn_top/base
mkdir -p $R; rm -f $R/[1-6]_*
orfs do-yosys-canonicalize do-yosys do-1_synth
orfs do-floorplan
orfs do-place do-3_6_place_repair_timing
echo place done
