#!/bin/bash
# T12U: T12T again (runs/scripts/run_t12t.sh) from T12T's filled database
# (variant t12t copied to variant t12u by hand): T12T's edit step took the
# nine nets up and its detailed route ended clean, but they still had no
# wire. Here the hold ECO takes them up before its incremental global route
# starts, as signal nets, and makes them clock nets again after the detailed
# route (flow/lib/eco_hold.tcl after commit 46a2e73).
cd /work/main
S=/var/cache/evpn/snap_t10
V="VIEWS=$S/mac_bank/views $S/resolve/views"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
R=/work/main/build/evpn_top/results/asap7/evpn_top/t12u
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top FLOW_VARIANT=t12u"
env EVPN_ECO_HOLD_TOUCHED=$R/t12s_unrouted.touched EVPN_ECO_HOLD_SPEF=/work/main/build/evpn_top/results/asap7/evpn_top/t12s/6_final.spef \
  EVPN_ECO_HOLD_COUNTS=$R/empty.counts EVPN_ECO_HOLD_STEP=edit ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb \
  make --no-print-directory $O NUM_CORES=14 "$D" "$V" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit || exit 1
echo T12U_ROUTE_DONE
make --no-print-directory $O NUM_CORES=14 "$D" "$V" do-6_report elapsed || exit 1
make --no-print-directory $O NUM_CORES=14 "$D" "$V" do-gds || exit 1
echo T12U_FINISHED
