#!/bin/bash
# resolve's views written again from its F5E layout with the views script of
# this pass (supply taps and whole-outline obstructions in the LEF), by the
# commands of the views rule in flow/flow.mk, without rebuilding the layout.
cd /work/main
B=/work/main/build/resolve
for corner in slow fast typical; do
  EVPN_VIEWS=1 ODB=$B/final.odb SDC=/work/main/constraints/resolve.sdc SPEF=$B/final.spef VIEWS_DIR=$B/views \
    make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/resolve/config.mk WORK_HOME=$B \
    NUM_CORES=6 "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
    run RUN_SCRIPT=/work/main/flow/lib/views.tcl CORNERS=$corner RUN_LOG_NAME_STEM=views_$corner \
    > $B/views_$corner.log 2>&1 || exit 1
done
echo VIEWS_DONE
