#!/bin/bash
# F6 mac_bank after its routed ECO: the timing ECO once more with the slew
# swaps (EVPN_ECO_SLEW=1), as flow/flow.mk now runs it, then the final
# report, GDS, the level's files, its views and picture. make final-mac_bank
# of commit dd4e6e1 ran the stages before it; the make was stopped after
# the routed ECO.
cd /work/main
L=mac_bank
B=/work/main/build/$L
R=$B/results/asap7/$L/base
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/$L/config.mk WORK_HOME=$B NUM_CORES=6"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
EVPN_ECO_SLEW=1 ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb make --no-print-directory $O "$D" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_slew || exit 1
make --no-print-directory $O "$D" do-6_report elapsed || exit 1
make --no-print-directory $O "$D" do-gds || exit 1
cp $R/6_final.odb $B/final.odb; cp $R/6_final.spef $B/final.spef; cp $R/6_final.v $B/final.v; cp $R/6_final.gds $B/final.gds
for corner in slow fast typical; do
  EVPN_VIEWS=1 ODB=$B/final.odb SDC=/work/main/constraints/$L.sdc SPEF=$B/final.spef VIEWS_DIR=$B/views \
    make --no-print-directory $O "$D" run RUN_SCRIPT=/work/main/flow/lib/views.tcl CORNERS=$corner \
    RUN_LOG_NAME_STEM=views_$corner > $B/views_$corner.log 2>&1 || exit 1
done
ODB=$B/final.odb IMAGE=/work/main/runs/img/${L}_routed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads 4 -exit /work/main/flow/lib/picture.tcl > $B/picture_routed.log 2>&1
LEVEL=$L ODB=$B/final.odb SDC=/work/main/constraints/$L.sdc SPEF=$B/final.spef \
  make --no-print-directory $O "$D" run RUN_SCRIPT=/work/main/flow/lib/judge.tcl RUN_LOG_NAME_STEM=judge_final 2>&1 \
  | grep -v STA-1111 > $B/reports/judge_final.txt
echo F6_FINISHED
