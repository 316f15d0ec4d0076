#!/bin/bash
# T12V: runs/scripts/diag/full_route_test.tcl on T12U's filled database
# (copied by hand to variant t12v as 6_1_fill_in.odb): a plain global route
# routes the nine ECO clock nets that the incremental runs left without
# guides, then the detailed router; then the final report and GDS.
cd /work/main
S=/var/cache/evpn/snap_t10
V="VIEWS=$S/mac_bank/views $S/resolve/views"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
R=/work/main/build/evpn_top/results/asap7/evpn_top/t12v
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top FLOW_VARIANT=t12v"
env ODB_IN=$R/6_1_fill_in.odb ODB_OUT=$R/6_1_fill.odb \
  make --no-print-directory $O NUM_CORES=14 "$D" "$V" \
  run RUN_SCRIPT=/work/main/runs/scripts/diag/full_route_test.tcl RUN_LOG_NAME_STEM=full_route_test || exit 1
echo T12V_ROUTE_DONE
make --no-print-directory $O NUM_CORES=14 "$D" "$V" do-6_report elapsed || exit 1
make --no-print-directory $O NUM_CORES=14 "$D" "$V" do-gds || exit 1
echo T12V_FINISHED
