#!/bin/bash
# T12T: T12S's filled database after its swaps (variant t12s, copied to
# variant t12t by hand) with the nine nets that T12S's clock ECO had made
# and its edit step had left without wires (its trunk and leaf nets, listed
# in t12s_unrouted.touched by a scan for nets of two or more pins with no
# wire) routed: the hold ECO's edit step with no buffers to insert and
# those nets taken up (flow/lib/eco_hold.tcl after commit 540e2ac), then
# the final report and GDS. Fourteen threads.
cd /work/main
S=/var/cache/evpn/snap_t10
V="VIEWS=$S/mac_bank/views $S/resolve/views"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
R=/work/main/build/evpn_top/results/asap7/evpn_top/t12t
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top FLOW_VARIANT=t12t"
env EVPN_ECO_HOLD_TOUCHED=$R/t12s_unrouted.touched EVPN_ECO_HOLD_SPEF=/work/main/build/evpn_top/results/asap7/evpn_top/t12s/6_final.spef \
  EVPN_ECO_HOLD_COUNTS=$R/empty.counts EVPN_ECO_HOLD_STEP=edit ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb \
  make --no-print-directory $O NUM_CORES=14 "$D" "$V" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit || exit 1
echo T12T_ROUTE_DONE
make --no-print-directory $O NUM_CORES=14 "$D" "$V" do-6_report elapsed || exit 1
make --no-print-directory $O NUM_CORES=14 "$D" "$V" do-gds || exit 1
echo T12T_FINISHED
