#!/bin/bash
# T8: the top from synthesis (top_notify change, both corners, hold_fast for the crossings) through global routing, in variant t8
cd /work/main
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top NUM_CORES=6 FLOW_VARIANT=t8"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
R=/work/main/build/evpn_top/results/asap7/evpn_top/t8
rm -f $R/[1-6]_*
make --no-print-directory $O "$D" do-yosys-canonicalize do-yosys do-1_synth || exit 1
make --no-print-directory $O "$D" do-floorplan || exit 1
make --no-print-directory $O "$D" do-place do-3_6_place_repair_timing || exit 1
cp $R/3_6_place_repair_timing.odb $R/3_place.odb
make --no-print-directory $O "$D" do-cts || exit 1
ODB_IN=$R/4_cts.odb ODB_OUT=$R/4_cts.odb make --no-print-directory $O "$D" run RUN_SCRIPT=/work/main/flow/lib/hold_fast.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_fast || exit 1
make --no-print-directory $O "$D" do-5_1_grt || exit 1
echo TOP_GRT_DONE
