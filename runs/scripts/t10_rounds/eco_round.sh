#!/bin/bash
# ----------------------------------------------------------------------------
# eco_round.sh  One later routed ECO round of a level's final stage
# ----------------------------------------------------------------------------
#
# Runs after the final report of the round before it, on that report's
# database and SPEF (6_final.odb, 6_final.spef in RESULTS), and leaves the
# round's result in 6_1_fill.odb for the next final report. The edits of the
# round are named in ROUND_FILE, a shell file of EVPN_ECO_HOLD_* settings
# (resizes, buffers taken out, clock leaves parted, clock delays) that is
# sourced here; flow/lib/eco_hold.tcl applies them ahead of its slack, count
# and edit steps, so that the hold counts see them: the slow corner's setup
# slack at every input pin, hold buffers counted at FF and then at SS, the
# edits and buffers routed incrementally, then flow/lib/eco_vt.tcl's Vt swaps.
# The top's second and third rounds are the hand-run stages T13 and T14
# (runs/scripts/run_t13.sh, run_t14.sh), whose environments the round files
# hold.
#
# Environment: LEVEL, ROUND_FILE, ROUND_NAME (log and file suffix), RESULTS
# (the level's results folder), PROJECT_DIR, BUILD_DIR, FLOW_HOME, THREADS,
# DONT_USE_CELLS; ECO_ROUND_UNTIL=slack stops after the slack step (a check
# of the round file's names on a database, without routing).
set -euo pipefail
: "${LEVEL:?}" "${ROUND_FILE:?}" "${ROUND_NAME:?}" "${RESULTS:?}" "${PROJECT_DIR:?}" "${BUILD_DIR:?}" "${FLOW_HOME:?}" "${THREADS:?}" "${DONT_USE_CELLS:?}"
test -s "$RESULTS/6_final.odb" || { echo "eco_round: no $RESULTS/6_final.odb" >&2; exit 1; }
test -s "$RESULTS/6_final.spef" || { echo "eco_round: no $RESULTS/6_final.spef" >&2; exit 1; }
test -s "$ROUND_FILE" || { echo "eco_round: no round file $ROUND_FILE" >&2; exit 1; }

unset ROUND_LAYOUT_PRINT EVPN_ECO_HOLD_RESIZE EVPN_ECO_HOLD_BYPASS EVPN_ECO_HOLD_CLOCK_BYPASS EVPN_ECO_HOLD_CLOCK_MOVE \
  EVPN_ECO_HOLD_CLOCK_SPLIT EVPN_ECO_HOLD_CLOCK_DELAY EVPN_ECO_HOLD_ACCEPT EVPN_ECO_VT_SWAPS
set -a
# shellcheck disable=SC1090
. "$ROUND_FILE"
set +a

# The round's edits name cells of the layout that they were chosen on, whose
# print (flow/lib/layout_print.tcl) the round file gives as
# ROUND_LAYOUT_PRINT. The tools name cells by counters, so on another layout
# (a top built again from synthesis) the same names may stand on other
# cells: the round is then left out, and written down in
# 6_0_ROUND_NAME.skipped, since that layout needs its own survey.
: "${ROUND_LAYOUT_PRINT:?round file $ROUND_FILE gives no ROUND_LAYOUT_PRINT}"
PRINT=$(LAYOUT_PRINT_ODB="$RESULTS/6_final.odb" openroad -no_init -no_splash -exit "$PROJECT_DIR/flow/lib/layout_print.tcl" 2>&1 |
  sed -n 's/^layout_print: \([0-9a-f]\{64\}\)$/\1/p')
test -n "$PRINT" || { echo "eco_round: no print of $RESULTS/6_final.odb" >&2; exit 1; }
rm -f "$RESULTS/6_0_${ROUND_NAME}.skipped"
if [ "$PRINT" != "$ROUND_LAYOUT_PRINT" ]; then
  echo "eco_round: $LEVEL $ROUND_NAME left out: its edits were named on layout $ROUND_LAYOUT_PRINT, this one is $PRINT" |
    tee "$RESULTS/6_0_${ROUND_NAME}.skipped"
  # 6_1_fill.odb is still the round before's, which the next final report reads.
  exit 0
fi
echo "eco_round: $LEVEL $ROUND_NAME on its own layout ($PRINT)"

IN="$RESULTS/6_0_${ROUND_NAME}_in"
cp "$RESULTS/6_final.odb" "$IN.odb"
cp "$RESULTS/6_final.spef" "$IN.spef"
: > "$IN.touched"
rm -f "$RESULTS/6_0_${ROUND_NAME}.counts" "$RESULTS/6_0_${ROUND_NAME}.slacks"

orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PROJECT_DIR/flow/$LEVEL/config.mk" \
    WORK_HOME="$PROJECT_DIR/$BUILD_DIR/$LEVEL" DONT_USE_CELLS="$DONT_USE_CELLS" "$@"
}
export EVPN_ECO_HOLD_TOUCHED="$IN.touched" EVPN_ECO_HOLD_SPEF="$IN.spef" \
  EVPN_ECO_HOLD_COUNTS="$RESULTS/6_0_${ROUND_NAME}.counts" ODB_IN="$IN.odb" ODB_OUT="$RESULTS/6_1_fill.odb"
HOLD=$PROJECT_DIR/flow/lib/eco_hold.tcl
EVPN_ECO_HOLD_STEP=slack EVPN_ECO_HOLD_ONE_CORNER=1 EVPN_ECO_HOLD_SLACKS="$RESULTS/6_0_${ROUND_NAME}.slacks" \
  orfs NUM_CORES=1 CORNERS=slow run RUN_SCRIPT=$HOLD RUN_LOG_NAME_STEM=6_0_${ROUND_NAME}_slack
if [ "${ECO_ROUND_UNTIL:-}" = slack ]; then
  rm -f "$IN.odb" "$IN.spef"
  echo "eco_round: $LEVEL $ROUND_NAME stopped after the slack step"
  exit 0
fi
EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 EVPN_ECO_HOLD_SLACKS="$RESULTS/6_0_${ROUND_NAME}.slacks" \
  orfs NUM_CORES=1 CORNERS=fast run RUN_SCRIPT=$HOLD RUN_LOG_NAME_STEM=6_0_${ROUND_NAME}_count_fast
EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 \
  orfs NUM_CORES=1 CORNERS=slow run RUN_SCRIPT=$HOLD RUN_LOG_NAME_STEM=6_0_${ROUND_NAME}_count_slow
EVPN_ECO_HOLD_STEP=edit orfs NUM_CORES="$THREADS" run RUN_SCRIPT=$HOLD RUN_LOG_NAME_STEM=6_0_${ROUND_NAME}_edit
test -s "$RESULTS/6_1_fill.odb"
ODB_IN="$RESULTS/6_1_fill.odb" ODB_OUT="$RESULTS/6_1_fill.odb" \
  orfs NUM_CORES="$THREADS" run RUN_SCRIPT=$PROJECT_DIR/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_${ROUND_NAME}_vt
rm -f "$IN.odb" "$IN.spef"
echo "eco_round: $LEVEL $ROUND_NAME done"
