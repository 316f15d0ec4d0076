#!/bin/bash
# Flat timing of a T14 variant of the routed top (its final netlist and SPEF
# in its results folder; t14 by default, t14b or t14c as $1) with the partitions as
# signed off: mac_bank F6H, resolve F5E (their final netlists and SPEF under
# build/), all modes, SS and FF.
cd /work/main
V=${1:-t14}
R=build/evpn_top/results/asap7/evpn_top/$V
python3 scripts/timing/timing.py flat --top evpn_top:$R/6_final.v:$R/6_final.spef \
  --partition mac_bank:build/mac_bank/final.v:build/mac_bank/final.spef \
  --partition resolve:build/resolve/final.v:build/resolve/final.spef \
  --libs build/timing/libs --threads 1 --parallel ${FLAT_PARALLEL:-2} \
  --sdc constraints/evpn_top.sdc --modes func shift capture --corners slow fast \
  --out build/timing/flat_$V --summary build/timing/flat_${V}_summary.txt
