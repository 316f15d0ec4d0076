#!/bin/bash
# T14: a third routed ECO round of the top, on T13's routed database
# (runs/scripts/run_t13.sh). Its edits come from T13's whole sign-off run
# (runs/signoff_t13.log): T14_BYPASS takes placement and repair buffers out
# of the last setup paths (u_hash.slot_valid through the dispatch stage's
# select logic into u_intake, -8.8 ps at SS), T14_RESIZE strengthens the
# gates that then drive their loads, T14_CLOCK_MOVE moves slot_valid's clock
# pin one stage up its tree, and T14_CLOCK_SPLIT parts the two reorder-buffer
# leaves whose far clock pins read 62.8 and 58.8 ps of clock slew at TT
# against 60. Hold buffers are counted at FF and SS with those edits in
# place, the changes are routed incrementally, Vt is swapped on setup misses,
# and the final report and GDS are written (flow/lib/eco_hold.tcl steps
# slack, count, edit; flow/lib/eco_vt.tcl). The environment as run is in
# runs/scripts/t14_env.sh. T14_FROM=edit starts at the edit step on the
# counts already written.
# The partitions' views are those that sign-off reads (build/*/views).
set -e
cd /work/main
: "${T14_RESIZE?}" "${T14_BYPASS?}" "${T14_CLOCK_SPLIT?}" "${T14_CLOCK_MOVE?}"
VAR=${T14_VARIANT:-t14}
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
B=/work/main/build/evpn_top/results/asap7/evpn_top
R=$B/$VAR
SRC=${T14_SOURCE:-$B/t13}
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top FLOW_VARIANT=$VAR"
FROM=${T14_FROM:-slack}
if [ "$FROM" = slack ]; then
mkdir -p $R
for f in 1_2_yosys.v 1_synth.sdc 4_cts.sdc 5_route.sdc 6_1_fill.sdc 6_final.sdc clock_period.txt mem.json; do cp $SRC/$f $R/; done
cp $SRC/6_final.odb $R/6_1_fill_in.odb
: > $R/empty.touched
rm -f $R/6_0_eco_hold.counts $R/6_0_eco_hold.slacks
fi
export EVPN_ECO_HOLD_RESIZE="$T14_RESIZE" EVPN_ECO_HOLD_BYPASS="$T14_BYPASS" EVPN_ECO_HOLD_CLOCK_SPLIT="$T14_CLOCK_SPLIT" \
  EVPN_ECO_HOLD_CLOCK_MOVE="$T14_CLOCK_MOVE" EVPN_ECO_HOLD_CLOCK_DELAY="${T14_CLOCK_DELAY:-}" EVPN_ECO_HOLD_CLOCK_BYPASS="${T14_CLOCK_BYPASS:-}"
E="EVPN_ECO_HOLD_TOUCHED=$R/empty.touched EVPN_ECO_HOLD_SPEF=$SRC/6_final.spef EVPN_ECO_HOLD_COUNTS=$R/6_0_eco_hold.counts ODB_IN=$R/6_1_fill_in.odb ODB_OUT=$R/6_1_fill.odb"
if [ "$FROM" = slack ]; then
env $E EVPN_ECO_HOLD_STEP=slack EVPN_ECO_HOLD_ONE_CORNER=1 EVPN_ECO_HOLD_SLACKS=$R/6_0_eco_hold.slacks \
  make --no-print-directory $O NUM_CORES=1 "$D" CORNERS=slow run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_slack
env $E EVPN_ECO_HOLD_ACCEPT=${T14_ACCEPT:-100} EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 EVPN_ECO_HOLD_SLACKS=$R/6_0_eco_hold.slacks \
  make --no-print-directory $O NUM_CORES=1 "$D" CORNERS=fast run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_count_fast
env $E EVPN_ECO_HOLD_ACCEPT=${T14_ACCEPT:-100} EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 \
  make --no-print-directory $O NUM_CORES=1 "$D" CORNERS=slow run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_count_slow
echo T14_COUNTED
fi
env $E EVPN_ECO_HOLD_STEP=edit \
  make --no-print-directory $O NUM_CORES=${T14_THREADS:-8} "$D" run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit
echo T14_ROUTED
env ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb \
  make --no-print-directory $O NUM_CORES=${T14_THREADS:-8} "$D" run RUN_SCRIPT=/work/main/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
make --no-print-directory $O NUM_CORES=${T14_THREADS:-8} "$D" do-6_report elapsed
make --no-print-directory $O NUM_CORES=${T14_THREADS:-8} "$D" do-gds
echo T14_FINISHED
