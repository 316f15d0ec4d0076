#!/bin/bash
# T13: a second routed ECO round of the top, on T12V's routed database
# (T12U's layout with the clock ECO's nine nets routed by a plain global
# route; runs/scripts/run_t12v.sh). It resizes the drivers named in
# T13_RESIZE (slew over 320 ps at two driver outputs, and slow partition
# inputs on the reorder buffer's hd_data paths into resolve's aliasing-group
# SRAMs, which flat timing reads 77 ps short at SS), puts clock delays ahead
# of the leaves in T13_CLOCK_DELAY and takes the clock buffers in
# T13_CLOCK_BYPASS out of their paths (port skew), counts hold buffers at FF
# and SS with those edits in place, routes the changes incrementally, then
# swaps Vt on setup misses, and writes the final report and GDS
# (flow/lib/eco_hold.tcl steps slack, count, edit; flow/lib/eco_vt.tcl).
# T13_FROM=edit starts at the edit step on the counts already written
# (edits to T13_RESIZE made then are not in the counts).
# The partitions' views are those that sign-off reads (build/*/views).
set -e
cd /work/main
: "${T13_RESIZE:?}" "${T13_CLOCK_DELAY?}" "${T13_CLOCK_BYPASS?}"
VAR=${T13_VARIANT:-t13}
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
B=/work/main/build/evpn_top/results/asap7/evpn_top
R=$B/$VAR
SRC=${T13_SOURCE:-$B/t12v}
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top FLOW_VARIANT=$VAR"
FROM=${T13_FROM:-slack}
if [ "$FROM" = slack ]; then
mkdir -p $R
for f in 1_2_yosys.v 1_synth.sdc 4_cts.sdc 5_route.sdc 6_1_fill.sdc 6_final.sdc clock_period.txt mem.json; do cp $SRC/$f $R/; done
cp $SRC/6_final.odb $R/6_1_fill_in.odb
: > $R/empty.touched
rm -f $R/6_0_eco_hold.counts $R/6_0_eco_hold.slacks
fi
export EVPN_ECO_HOLD_RESIZE="$T13_RESIZE" EVPN_ECO_HOLD_CLOCK_DELAY="$T13_CLOCK_DELAY" \
  EVPN_ECO_HOLD_CLOCK_BYPASS="$T13_CLOCK_BYPASS" EVPN_ECO_HOLD_CLOCK_MOVE="${T13_CLOCK_MOVE:-}"
E="EVPN_ECO_HOLD_TOUCHED=$R/empty.touched EVPN_ECO_HOLD_SPEF=$SRC/6_final.spef EVPN_ECO_HOLD_COUNTS=$R/6_0_eco_hold.counts ODB_IN=$R/6_1_fill_in.odb ODB_OUT=$R/6_1_fill.odb"
if [ "$FROM" = slack ]; then
env $E EVPN_ECO_HOLD_STEP=slack EVPN_ECO_HOLD_ONE_CORNER=1 EVPN_ECO_HOLD_SLACKS=$R/6_0_eco_hold.slacks \
  make --no-print-directory $O NUM_CORES=1 "$D" CORNERS=slow run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_slack
env $E EVPN_ECO_HOLD_ACCEPT=${T13_ACCEPT:-100} EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 EVPN_ECO_HOLD_SLACKS=$R/6_0_eco_hold.slacks \
  make --no-print-directory $O NUM_CORES=1 "$D" CORNERS=fast run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_count_fast
env $E EVPN_ECO_HOLD_ACCEPT=${T13_ACCEPT:-100} EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 \
  make --no-print-directory $O NUM_CORES=1 "$D" CORNERS=slow run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_count_slow
echo T13_COUNTED
fi
env $E EVPN_ECO_HOLD_STEP=edit \
  make --no-print-directory $O NUM_CORES=${T13_THREADS:-8} "$D" run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit
echo T13_ROUTED
env ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb \
  make --no-print-directory $O NUM_CORES=${T13_THREADS:-8} "$D" run RUN_SCRIPT=/work/main/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
make --no-print-directory $O NUM_CORES=${T13_THREADS:-8} "$D" do-6_report elapsed
make --no-print-directory $O NUM_CORES=${T13_THREADS:-8} "$D" do-gds
echo T13_FINISHED
