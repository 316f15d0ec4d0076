#!/bin/bash
# ----------------------------------------------------------------------------
# round_gate_test.sh  Layout print gate of the top's later ECO rounds
# ----------------------------------------------------------------------------
# Round 3 (named on T13's layout) on T14C's final database, where
# flow/lib/eco_round.sh must leave it out, then on T13's own, where it must
# run (up to its slack step). Then the print of T10 before fill, which must
# equal the trunk print in flow/evpn_top/config.mk (taken after fill), and
# the trunk gate of flow/lib/eco_clock.tcl on T10 and on T14C.
cd /work/main
R=build/evpn_top/results/asap7/evpn_top
T=${GATE_TEST_DIR:-/var/cache/evpn/gate_test}
mkdir -p $T/match $T/other
ln -sf $PWD/$R/t13/6_final.odb $T/match/6_final.odb
ln -sf $PWD/$R/t13/6_final.spef $T/match/6_final.spef
ln -sf $PWD/$R/t14c/6_final.odb $T/other/6_final.odb
ln -sf $PWD/$R/t14c/6_final.spef $T/other/6_final.spef
rm -f $T/rc.txt
for case in other match; do
  LEVEL=evpn_top ROUND_FILE=$PWD/flow/evpn_top/eco_round3.sh ROUND_NAME=eco_round3 RESULTS=$T/$case \
  PROJECT_DIR=$PWD BUILD_DIR=build FLOW_HOME=$FLOW_HOME THREADS=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
  ECO_ROUND_UNTIL=slack bash flow/lib/eco_round.sh > $T/$case.log 2>&1
  echo "$case rc=$?" >> $T/rc.txt
done
LAYOUT_PRINT_ODB=$R/t10/5_2_route.odb openroad -no_init -no_splash -exit flow/lib/layout_print.tcl 2>&1 |
  grep layout_print > $T/t10_prefill.txt

# eco_clock.tcl's trunk gate: on T10's own database (split made) and on
# T14C's (left out), each written to a scratch database
for case in t10:$R/t10/6_1_fill.odb:$R/t10/6_final.spef t14c:$R/t14c/6_final.odb:$R/t14c/6_final.spef; do
  IFS=: read name odb spef <<< "$case"
  ODB_IN=$PWD/$odb SPEF_IN=$PWD/$spef ODB_OUT=$T/clock_$name.odb \
  make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/evpn_top/config.mk WORK_HOME=$T/work \
    NUM_CORES=1 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
    run RUN_SCRIPT=$PWD/flow/lib/eco_clock.tcl RUN_LOG_NAME_STEM=clock_$name > $T/clock_$name.log 2>&1
  echo "clock_$name rc=$?" >> $T/rc.txt
done
