#!/bin/bash
# T9: the top from synthesis with the notification pins at the north end of
# the west edge, each partition's scan ports above it, and the register
# leaves balanced (tree_trim::balance_leaves), through global routing, in
# variant t9, from the t9 worktree, on a snapshot of the partitions' F5 views.
cd /work/t9
S=/var/cache/evpn/snap_t9
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/t9/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top NUM_CORES=4 FLOW_VARIANT=t9"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
V="VIEWS=$S/mac_bank/views $S/resolve/views"
R=/work/main/build/evpn_top/results/asap7/evpn_top/t9
mkdir -p $R; rm -f $R/[1-6]_*
make --no-print-directory $O "$D" "$V" do-yosys-canonicalize do-yosys do-1_synth || exit 1
make --no-print-directory $O "$D" "$V" do-floorplan || exit 1
make --no-print-directory $O "$D" "$V" do-place do-3_6_place_repair_timing || exit 1
cp $R/3_6_place_repair_timing.odb $R/3_place.odb
make --no-print-directory $O "$D" "$V" do-cts || exit 1
ODB_IN=$R/4_cts.odb ODB_OUT=$R/4_cts.odb make --no-print-directory $O "$D" "$V" run RUN_SCRIPT=/work/t9/flow/lib/hold_fast.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_fast || exit 1
make --no-print-directory $O "$D" "$V" do-5_1_grt || exit 1
echo TOP9_GRT_DONE
