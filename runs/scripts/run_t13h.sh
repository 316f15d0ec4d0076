#!/bin/bash
# T13H: a routed ECO on T13's final database for T13's last setup miss at
# SS (-8.8 ps, 35 endpoints, every one from u_hash.slot_valid through the
# placement buffers place6844 and place6836, each behind a stronger
# driver): both buffers taken out of their nets (EVPN_ECO_HOLD_BYPASS) and
# _2260_ (AND3x1, now driving _2270_ directly) resized to AND3x2. No hold
# buffers are counted (the paths through them run from slot_valid across
# the dispatch select logic); the edit step routes the changed nets, then
# the Vt swaps, the final report and the GDS. Views as sign-off reads them.
set -e
cd /work/main
VAR=t13h
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
B=/work/main/build/evpn_top/results/asap7/evpn_top
R=$B/$VAR
SRC=$B/t13
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top FLOW_VARIANT=$VAR"
mkdir -p $R
for f in 1_2_yosys.v 1_synth.sdc 4_cts.sdc 5_route.sdc 6_1_fill.sdc 6_final.sdc clock_period.txt mem.json; do cp $SRC/$f $R/; done
cp $SRC/6_final.odb $R/6_1_fill_in.odb
: > $R/empty.touched
: > $R/6_0_eco_hold.counts
export EVPN_ECO_HOLD_BYPASS="place6844 place6836" EVPN_ECO_HOLD_RESIZE="_2260_=AND3x2_ASAP7_75t_SL"
env EVPN_ECO_HOLD_TOUCHED=$R/empty.touched EVPN_ECO_HOLD_SPEF=$SRC/6_final.spef EVPN_ECO_HOLD_COUNTS=$R/6_0_eco_hold.counts \
  ODB_IN=$R/6_1_fill_in.odb ODB_OUT=$R/6_1_fill.odb EVPN_ECO_HOLD_STEP=edit \
  make --no-print-directory $O NUM_CORES=${T13_THREADS:-8} "$D" run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit
echo T13H_ROUTED
env ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb \
  make --no-print-directory $O NUM_CORES=${T13_THREADS:-8} "$D" run RUN_SCRIPT=/work/main/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
make --no-print-directory $O NUM_CORES=${T13_THREADS:-8} "$D" do-6_report elapsed
make --no-print-directory $O NUM_CORES=${T13_THREADS:-8} "$D" do-gds
echo T13H_FINISHED
