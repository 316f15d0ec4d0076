#!/bin/bash
# Flat timing of T14C's routed top with the partitions of the clean build
# (make in a fresh clone, build folder $CLEAN_BUILD; mac_bank from
# $MAC_BANK_BUILD where given): their final netlists
# and SPEF, all modes, SS and FF. T14C was made against F5E's and F6H's views.
cd /work/main
CLEAN_BUILD=${CLEAN_BUILD:-/var/cache/evpn/clean_build}
MAC_BANK_BUILD=${MAC_BANK_BUILD:-$CLEAN_BUILD}
R=build/evpn_top/results/asap7/evpn_top/t14c
python3 scripts/timing/timing.py flat --top evpn_top:$R/6_final.v:$R/6_final.spef \
  --partition mac_bank:$MAC_BANK_BUILD/mac_bank/final.v:$MAC_BANK_BUILD/mac_bank/final.spef \
  --partition resolve:$CLEAN_BUILD/resolve/final.v:$CLEAN_BUILD/resolve/final.spef \
  --libs build/timing/libs --threads 1 --parallel ${FLAT_PARALLEL:-2} \
  --sdc constraints/evpn_top.sdc --modes func shift capture --corners slow fast \
  --out build/timing/flat_t14c_clean${FLAT_SUFFIX:-} --summary build/timing/flat_t14c_clean${FLAT_SUFFIX:-}_summary.txt
