#!/bin/bash
# T14C: T14B's filled database with four threshold-voltage swaps named from
# T14B's sign-off run (runs/ninth_pass.rst), made by flow/lib/eco_vt.tcl
# (EVPN_ECO_VT_SWAPS) without new routing, then the final report and GDS.
# Sign-off read setup -11.5 ps at SS at u_notify/array_count[4] (from the
# ntf_ready input through T14's hold buffers eco_hold_719 and eco_hold_663)
# with +17.4 ps of hold at FF, and -0.007 ps at u_result/_2424_/ENA (from
# res_ready through u_result/hold18007 and _2387_) with +103 ps at FF.
set -e
cd /work/main
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
B=/work/main/build/evpn_top/results/asap7/evpn_top
R=$B/t14c
SRC=$B/t14b
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top FLOW_VARIANT=t14c"
mkdir -p $R
for f in 1_2_yosys.v 1_synth.sdc 4_cts.sdc 5_route.sdc 6_1_fill.sdc 6_final.sdc clock_period.txt mem.json; do cp $SRC/$f $R/; done
cp $SRC/6_1_fill.odb $R/6_1_fill_in.odb
env ODB_IN=$R/6_1_fill_in.odb ODB_OUT=$R/6_1_fill.odb \
  EVPN_ECO_VT_SWAPS='eco_hold_719=BUFx2_ASAP7_75t_SL eco_hold_663=BUFx2_ASAP7_75t_SL u_result/hold18007=BUFx2_ASAP7_75t_SL u_result/_2387_=OA21x2_ASAP7_75t_SL' \
  make --no-print-directory $O NUM_CORES=4 "$D" run RUN_SCRIPT=/work/main/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
make --no-print-directory $O NUM_CORES=4 "$D" do-6_report elapsed
make --no-print-directory $O NUM_CORES=4 "$D" do-gds
echo T14C_FINISHED
