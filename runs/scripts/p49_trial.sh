#!/bin/bash
# P49 trial in a work folder of its own: the tree on P49's placement, then runs/scripts/diag/clock_trial.tcl
set -euo pipefail
TOP=/work/p49; N=3
DUC='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
make --no-print-directory -j1 -C $FLOW_HOME DESIGN_CONFIG=$TOP/flow/evpn_top/config.mk \
  WORK_HOME=/var/cache/evpn/p49t/evpn_top NUM_CORES=$N DONT_USE_CELLS="$DUC" do-cts POST_CTS_TCL=$TOP/runs/scripts/diag/clock_trial.tcl CTS_SNAPSHOTS=1
echo trial done
