#!/bin/bash
# runs/scripts/diag/leaf_slew.tcl on T13's final database with sign-off's
# TT parasitics (build/signoff/evpn_top_t13), one corner in the session:
# the two reorder-buffer leaves that T14 parts, every clock pin over 45 ps,
# and the net above slot_valid's leaf (runs/ninth_pass.rst).
cd /work/main
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
V="VIEWS=/work/main/build/mac_bank/views /work/main/build/resolve/views"
R=/work/main/build/evpn_top/results/asap7/evpn_top/${1:-t13}
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk WORK_HOME=/work/main/build/evpn_top NUM_CORES=1 FLOW_VARIANT=${1:-t13}"
LEAF_PATS='clkbuf_1_0__f_u_rob*g_entry*29*u_da_info.gated_clk clkbuf_1_0_0_u_rob*g_entry*27*u_da_info.gated_clk' SLEW_OVER=45 NET_PINS=clknet_4_6_0_clk_regs \
  ODB_IN=$R/6_final.odb SPEF_IN=${2:-/work/main/build/signoff/evpn_top_t13/parasitics/TT.spef} \
  make --no-print-directory $O "$D" "$V" CORNERS=typical run RUN_SCRIPT=/work/main/runs/scripts/diag/leaf_slew.tcl RUN_LOG_NAME_STEM=leaf_slew_typical
