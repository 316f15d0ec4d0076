#!/bin/bash
# F6H after its final stage (runs/scripts/run_f6h.sh): the level's files
# copied to build/mac_bank (F6's kept in build/mac_bank/f6), the timing views
# written one corner a session, the routed picture and the final judge.
G=/var/cache/evpn/h1
L=mac_bank
R=$G/work/results/asap7/$L/base
B=/work/main/build/$L
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/$L/config.mk WORK_HOME=$G/work NUM_CORES=4"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
mkdir -p $B/f6
for f in final.odb final.spef final.v final.gds; do [ -e $B/f6/$f ] || cp $B/$f $B/f6/$f; done
[ -e $B/f6/views ] || cp -r $B/views $B/f6/views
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
echo F6H_FINISHED
