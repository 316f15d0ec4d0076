#!/bin/bash
# T10 after its final stage: GDS merged again with the partitions' final
# layouts, the level's files copied to build/evpn_top, and its picture.
cd /work/main
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top NUM_CORES=6 FLOW_VARIANT=t10"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
R=/work/main/build/evpn_top/results/asap7/evpn_top/t10
rm -f $R/6_final.gds $R/6_1_merged.gds
make --no-print-directory $O "$D" do-gds || exit 1
B=/work/main/build/evpn_top
cp $R/6_final.odb $B/final.odb; cp $R/6_final.gds $B/final.gds; cp $R/6_final.v $B/final.v; cp $R/6_final.spef $B/final.spef
cp $R/1_2_yosys.v $B/synth.v; cp $R/2_floorplan.odb $B/floorplan.odb; cp $R/3_6_place_repair_timing.odb $B/placed.odb; cp $R/4_cts.odb $B/cts.odb
mkdir -p $B/reports/asap7/evpn_top/base; cp build/evpn_top/reports/asap7/evpn_top/t10/scan_chains.txt $B/reports/asap7/evpn_top/base/scan_chains.txt
ODB=$B/final.odb IMAGE=/work/main/runs/img/evpn_top_routed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads 2 -exit /work/main/flow/lib/picture.tcl > $B/picture_routed.log 2>&1
echo TOP10_FINISHED
