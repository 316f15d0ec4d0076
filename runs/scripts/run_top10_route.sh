#!/bin/bash
# T10 from its global route: detailed routing, fill, final report and GDS, in
# variant t10, on the same snapshot of the partitions' views as its start
cd /work/main
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top NUM_CORES=8 FLOW_VARIANT=t10"
S=/var/cache/evpn/snap_t10
V="VIEWS=$S/mac_bank/views $S/resolve/views"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
make --no-print-directory $O "$D" "$V" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc || exit 1
echo TOP_ROUTE_DONE
make --no-print-directory $O "$D" "$V" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed || exit 1
make --no-print-directory $O "$D" "$V" do-gds || exit 1
echo TOP_FINAL_DONE
