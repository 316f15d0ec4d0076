#!/bin/bash
# F6R: F6 mac_bank's final stage from its VT-swapped database (6_1_fill.odb
# after eco_vt.tcl, copied before the routed ECO overwrote it) in a work
# folder of its own, with the routed ECO of this pass (design repair on the
# routed parasitics ahead of the edits), the slew swaps, the final report
# and GDS.
G=/var/cache/evpn/g1b
L=mac_bank
R=$G/work/results/asap7/$L/base
O="-C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/$L/config.mk WORK_HOME=$G/work NUM_CORES=6"
D="DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb make --no-print-directory $O "$D" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route || exit 1
EVPN_ECO_SLEW=1 ODB_IN=$R/6_1_fill.odb ODB_OUT=$R/6_1_fill.odb make --no-print-directory $O "$D" \
  run RUN_SCRIPT=/work/main/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_slew || exit 1
make --no-print-directory $O "$D" do-6_report elapsed || exit 1
make --no-print-directory $O "$D" do-gds || exit 1
echo F6R_FINISHED
