#!/bin/bash
# A variant of the top (T12, T12S, T12V, T13, T14B, T14C, by its variant as $1) after its final stage:
# copied to build/evpn_top (its synthesis, floorplan, placement and tree
# files stay T10's, from which T12 was made by the routed ECO), and its
# picture.
cd /work/main
VAR=${1:-t12}
R=/work/main/build/evpn_top/results/asap7/evpn_top/$VAR
B=/work/main/build/evpn_top
for f in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do test -s $R/$f || { echo "missing $R/$f"; exit 1; }; done
cp $R/6_final.odb $B/final.odb; cp $R/6_final.gds $B/final.gds; cp $R/6_final.v $B/final.v; cp $R/6_final.spef $B/final.spef
ODB=$B/final.odb IMAGE=/work/main/runs/img/evpn_top_routed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads 2 -exit /work/main/flow/lib/picture.tcl > $B/picture_routed.log 2>&1
echo T12_COPIED $VAR
