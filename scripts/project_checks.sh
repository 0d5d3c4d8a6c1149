#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# project_checks.sh   Project checks of the final layout
# ------------------------------------------------------------------------------
# Every check runs even when an earlier one fails; the last line counts them.
# A check that cannot run exits 2 and counts as failed.

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
RESULTS=$BUILD/bilby_hpart
REPORTS=$RESULTS/reports
OUT=${CHECKS_DIR:-$BUILD/project_checks}
PYTHON_EXE=${PYTHON_EXE:-python3}
THREADS=${THREADS:-4}
mkdir -p "$OUT"

source scripts/steps.sh "$OUT"

# Netlist and RTL simulations
step scan_shift python3 scripts/scan_shift.py --netlist "$RESULTS/7_final.v" \
  --chains "$REPORTS/5_1_scan_chains.txt" --out "$OUT/scan_shift"
step four_state python3 scripts/four_state.py --out "$OUT/four_state"

# Outline, grid, Vt share, pins and chains of the final database
step layout_targets openroad -python -no_splash -exit -threads "$THREADS" \
  scripts/check_floorplan.py "$RESULTS/7_final.odb"

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
step clock_targets env CHECK_DB="$RESULTS/7_final.odb" CHECK_SPEF="$RESULTS/7_final_ss.spef" \
  openroad -no_splash -exit -threads "$THREADS" scripts/check_clocks.tcl

step gds_layers "$PYTHON_EXE" scripts/check_gds.py "$RESULTS/7_final.gds" --layer-map "$BUILD/kit/asap7_m7.lyt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
