#!/bin/bash
# Flat timing of T14 routed top (its final netlist and SPEF) with the
# partitions as signed off or last built: mac_bank F6H, resolve F5E (their
# final netlists and SPEF under build/), all modes, SS and FF.
cd /work/main
python3 scripts/timing/timing.py flat --top evpn_top:build/evpn_top/final.v:build/evpn_top/final.spef \
  --partition mac_bank:build/mac_bank/final.v:build/mac_bank/final.spef \
  --partition resolve:build/resolve/final.v:build/resolve/final.spef \
  --libs build/timing/libs --threads 1 --parallel 2 \
  --sdc constraints/evpn_top.sdc --modes func shift capture --corners slow fast \
  --out build/timing/flat_t14 --summary build/timing/flat_t14_summary.txt
