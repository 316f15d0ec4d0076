#!/bin/bash
# F6H: F6 mac_bank's final stage from its database after the slew swaps
# (6_1_fill.odb of F6, copied), in a work folder of its own: the timing ECO
# once more with this pass's hold swaps (EVPN_ECO_SLEW), the hold ECO
# (flow/lib/eco_hold.tcl, both steps), the final report and GDS.
G=/var/cache/evpn/h1
L=mac_bank
R=$G/work/results/asap7/$L/base
mkdir -p $R
cp /work/main/build/$L/results/asap7/$L/base/6_1_fill.odb /work/main/build/$L/results/asap7/$L/base/6_1_fill.sdc \
   /work/main/build/$L/results/asap7/$L/base/6_final.sdc $R/
for f in 1_2_yosys.v 1_synth.sdc 5_route.sdc mem.json clock_period.txt; do
  cp /work/main/build/$L/results/asap7/$L/base/$f $R/ 2>/dev/null
done
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/$L/config.mk WORK_HOME=$G/work NUM_CORES=4"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
EVPN_ECO_SLEW=1 ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb make --no-print-directory $O "$D" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_slew || exit 1
EVPN_ECO_HOLD_STEP=find ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb make --no-print-directory $O "$D" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_find || exit 1
EVPN_ECO_HOLD_STEP=edit ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb make --no-print-directory $O "$D" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit || exit 1
make --no-print-directory $O "$D" do-6_report elapsed || exit 1
make --no-print-directory $O "$D" do-gds || exit 1
echo F6H_FINISHED
