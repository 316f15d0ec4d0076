#!/bin/bash
# F5: a partition from its floorplan (links clear of the other net) to GDS, views, picture and its whole sign-off run
l=$1
cd /work/main
make final-$l > build/run_f5_$l.log 2>&1 || { echo "final failed"; exit 1; }
make views-$l > build/views_f5_$l.log 2>&1 || { echo "views failed"; exit 1; }
ODB=/work/main/build/$l/final.odb IMAGE=/work/main/runs/img/${l}_routed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads 2 -exit /work/main/flow/lib/picture.tcl > build/$l/picture_routed.log 2>&1
signoff run signoff/$l.toml -j 4 > build/signoff_f5_$l.log 2>&1
echo "F5_DONE $l"
