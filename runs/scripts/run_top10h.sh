#!/bin/bash
# T10H: T10's final stage again from its filled database (6_1_fill.odb of
# variant t10, copied to variant t10h) with the hold ECO
# (flow/lib/eco_hold.tcl, both steps) and its design repair at a 20 %
# margin, then the final report and GDS. Same view snapshot as T10.
cd /work/main
S=/var/cache/evpn/snap_t10
V="VIEWS=$S/mac_bank/views $S/resolve/views"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
A=/work/main/build/evpn_top/results/asap7/evpn_top/t10
R=/work/main/build/evpn_top/results/asap7/evpn_top/t10h
mkdir -p $R
for f in 1_2_yosys.v 1_synth.sdc 4_cts.sdc 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.sdc mem.json clock_period.txt; do
  cp $A/$f $R/
done
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top NUM_CORES=4 FLOW_VARIANT=t10h"
EVPN_ECO_HOLD_STEP=find ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb make --no-print-directory $O "$D" "$V" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_find || exit 1
EVPN_ECO_HOLD_REPAIR=20 EVPN_ECO_HOLD_STEP=edit ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb make --no-print-directory $O "$D" "$V" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit || exit 1
make --no-print-directory $O "$D" "$V" do-6_report elapsed || exit 1
make --no-print-directory $O "$D" "$V" do-gds || exit 1
echo T10H_FINISHED
