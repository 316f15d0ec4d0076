#!/bin/bash
# T10: the top from synthesis with the three wide interfaces in the northern
# two thirds of the west edge, the control clock gate held under its enable
# pin, and current taps in the partitions' supply pins, through global
# routing, in variant t10, on a snapshot of the partitions' F5E views with
# their LEFs given supply taps and whole-outline obstructions by
# flow/lib/abstract_lef.tcl, as flow/lib/views.tcl now writes them.
cd /work/main
S=/var/cache/evpn/snap_t10
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top NUM_CORES=6 FLOW_VARIANT=t10"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
V="VIEWS=$S/mac_bank/views $S/resolve/views"
R=/work/main/build/evpn_top/results/asap7/evpn_top/t10
mkdir -p $R; rm -f $R/[1-6]_*
make --no-print-directory $O "$D" "$V" do-yosys-canonicalize do-yosys do-1_synth || exit 1
make --no-print-directory $O "$D" "$V" do-floorplan || exit 1
make --no-print-directory $O "$D" "$V" do-place do-3_6_place_repair_timing || exit 1
cp $R/3_6_place_repair_timing.odb $R/3_place.odb
make --no-print-directory $O "$D" "$V" do-cts || exit 1
ODB_IN=$R/4_cts.odb ODB_OUT=$R/4_cts.odb make --no-print-directory $O "$D" "$V" run RUN_SCRIPT=/work/main/flow/lib/hold_fast.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_fast || exit 1
make --no-print-directory $O "$D" "$V" do-5_1_grt || exit 1
echo TOP10_GRT_DONE
