#!/bin/bash
# Flat timing of T10's top at global routing (netlist and placement
# parasitics from its 5_1_grt.odb by scripts/timing/estimate.tcl) with the
# F5E partitions' routed netlists and SPEF, all modes, SS and FF.
cd /work/main
S=/var/cache/evpn/snap_t10
D=build/timing/dev_t10/evpn_top
mkdir -p $D
ODB=/work/main/build/evpn_top/results/asap7/evpn_top/t10/5_1_grt.odb NETLIST=/work/main/$D/evpn_top.v SPEF=/work/main/$D/evpn_top.spef \
  make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/evpn_top/config.mk \
  WORK_HOME=/work/main/$D/orfs NUM_CORES=2 CORNERS= "VIEWS=$S/mac_bank/views $S/resolve/views" \
  run RUN_SCRIPT=/work/main/scripts/timing/estimate.tcl RUN_LOG_NAME_STEM=estimate > $D/estimate.log 2>&1 || exit 1
python3 scripts/timing/timing.py flat --top evpn_top:$D/evpn_top.v:$D/evpn_top.spef \
  --partition mac_bank:$S/mac_bank/final.v:$S/mac_bank/final.spef \
  --partition resolve:build/resolve/final.v:build/resolve/final.spef \
  --libs build/timing/libs --threads 2 --parallel 3 \
  --sdc constraints/evpn_top.sdc --modes func shift capture --corners slow fast \
  --out build/timing/flat_t10 --summary build/timing/flat_t10_summary.txt
