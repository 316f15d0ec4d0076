#!/bin/bash
# T28: the top of the current design through the make flow, stage by stage,
# in a clone whose build folder holds the partitions' final layouts and
# views. Global routing is run on its own first, so that it can be judged
# before detailed routing; the commands are those of the flow's route
# stage (ORFS do-route) split in two. Argument: the clone, then the step.
set -euo pipefail
TOP=$1; STEP=$2
cd $TOP
DUC='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
orfs() { make --no-print-directory -j1 -C $FLOW_HOME DESIGN_CONFIG=$TOP/flow/evpn_top/config.mk \
  WORK_HOME=$TOP/build/evpn_top NUM_CORES=12 DONT_USE_CELLS="$DUC" "$@"; }
R=$TOP/build/evpn_top/results/asap7/evpn_top/base
case $STEP in
  place) make place-evpn_top ;;
  cts)   make cts-evpn_top ;;
  grt)   make build/evpn_top/stamps/route.sha
         rm -f $R/5_* $R/6_*
         orfs do-5_1_grt ;;
  drt)   orfs do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc ;;
  final) make final-evpn_top ;;
  *) echo "unknown step $STEP"; exit 1 ;;
esac
echo "t28: $STEP done"
