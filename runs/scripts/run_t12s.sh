#!/bin/bash
# T12S: T12's edit step again (runs/scripts/run_t12.sh, step 3 on), in
# variant t12s, from T12's clock ECO database and hold counts (copied from
# variant t12 by hand), with the wires of every net on u_intake.word[135]
# destroyed before routing (EVPN_ECO_HOLD_REROUTE_CELLS), the pin whose
# missing access point stopped the detailed route of T11 and of T12 after
# an hour each; fourteen threads. Step to start from: $1 (3 to 5).
cd /work/main
FROM=${1:-1}
S=/var/cache/evpn/snap_t10
V="VIEWS=$S/mac_bank/views $S/resolve/views"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
A=/work/main/build/evpn_top/results/asap7/evpn_top/t10
R=/work/main/build/evpn_top/results/asap7/evpn_top/t12s
mkdir -p $R
if [ $FROM -le 1 ]; then
  for f in 1_2_yosys.v 1_synth.sdc 4_cts.sdc 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.sdc mem.json clock_period.txt; do
    cp $A/$f $R/
  done
  cp $A/6_final.spef $R/t10.spef
fi
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top FLOW_VARIANT=t12s"
T="EVPN_ECO_TRUNK_GROUP=4 EVPN_ECO_TRUNK_DELAY=4"
if [ $FROM -le 1 ]; then
  env $T ODB_IN=$R/6_1_fill.odb SPEF_IN=$R/t10.spef ODB_OUT=$R/6_0_eco_clock.odb make --no-print-directory $O NUM_CORES=4 "$D" "$V" EVPN_ECO_TRUNK_DRIVERS=wire12058 \
    run RUN_SCRIPT=/work/main/flow/lib/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock || exit 1
  echo T12S_CLOCK_DONE
fi
H="EVPN_ECO_HOLD_TOUCHED=$R/6_0_eco_clock.odb.touched EVPN_ECO_HOLD_SPEF=$R/t10.spef EVPN_ECO_HOLD_COUNTS=$R/6_0_eco_hold.counts EVPN_ECO_HOLD_CHAIN=16"
if [ $FROM -le 2 ]; then
  rm -f $R/6_0_eco_hold.counts $R/6_0_eco_hold.slacks
  env $H EVPN_ECO_HOLD_STEP=slack EVPN_ECO_HOLD_ONE_CORNER=1 EVPN_ECO_HOLD_SLACKS=$R/6_0_eco_hold.slacks ODB_IN=$R/6_0_eco_clock.odb ODB_OUT=$R/6_1_fill.odb \
    make --no-print-directory $O NUM_CORES=4 "$D" "$V" CORNERS=slow \
    run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_slack || exit 1
  env $H EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 EVPN_ECO_HOLD_SLACKS=$R/6_0_eco_hold.slacks ODB_IN=$R/6_0_eco_clock.odb ODB_OUT=$R/6_1_fill.odb \
    make --no-print-directory $O NUM_CORES=4 "$D" "$V" CORNERS=fast \
    run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_count_fast || exit 1
  env $H EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 ODB_IN=$R/6_0_eco_clock.odb ODB_OUT=$R/6_1_fill.odb \
    make --no-print-directory $O NUM_CORES=4 "$D" "$V" CORNERS=slow \
    run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_count_slow || exit 1
  echo T12S_COUNT_DONE
fi
if [ $FROM -le 3 ]; then
  env $H EVPN_ECO_HOLD_STEP=edit EVPN_ECO_HOLD_REROUTE_CELLS='u_intake.word\[135\]$_DFFE_PP_' ODB_IN=$R/6_0_eco_clock.odb ODB_OUT=$R/6_1_fill.odb \
    make --no-print-directory $O NUM_CORES=14 "$D" "$V" \
    run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit || exit 1
  echo T12S_ROUTE_DONE
fi
if [ $FROM -le 4 ]; then
  ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb make --no-print-directory $O NUM_CORES=14 "$D" "$V" \
    run RUN_SCRIPT=/work/main/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt || exit 1
  echo T12S_VT_DONE
fi
make --no-print-directory $O NUM_CORES=14 "$D" "$V" do-6_report elapsed || exit 1
make --no-print-directory $O NUM_CORES=14 "$D" "$V" do-gds || exit 1
echo T12S_FINISHED
