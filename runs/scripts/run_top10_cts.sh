#!/bin/bash
# T10 again from its placement: the tree with the clock-net split
# (flow/lib/leaf_split.tcl), the fast-corner hold stage and global routing,
# with the SDC that times the scan inputs over the scan period in the
# flow's merged mode. The first T10 global routing spent its repair on
# scan_in[11] into the control reset synchronizer and was stopped.
cd /work/main
S=/var/cache/evpn/snap_t10
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top NUM_CORES=6 FLOW_VARIANT=t10"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
V="VIEWS=$S/mac_bank/views $S/resolve/views"
R=/work/main/build/evpn_top/results/asap7/evpn_top/t10
L=/work/main/build/evpn_top/logs/asap7/evpn_top/t10
mkdir -p $L/first; mv $L/4_* $L/5_* $L/first/ 2>/dev/null
rm -f $R/4_* $R/5_*
make --no-print-directory $O "$D" "$V" do-cts || exit 1
ODB_IN=$R/4_cts.odb ODB_OUT=$R/4_cts.odb make --no-print-directory $O "$D" "$V" run RUN_SCRIPT=/work/main/flow/lib/hold_fast.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_fast || exit 1
make --no-print-directory $O "$D" "$V" do-5_1_grt || exit 1
echo TOP10_GRT_DONE
