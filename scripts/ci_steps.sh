#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci_steps.sh   Checks run at every landing
# ------------------------------------------------------------------------------
# Every step runs even when an earlier one fails; the last line counts them.

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CI_DIR=$BUILD/ci
CONFIG=signoff/bilby_hpart.toml
PLACED=$BUILD/bilby_hpart/4_3_stitch.odb
mkdir -p "$CI_DIR"

source scripts/steps.sh "$CI_DIR"

excerpt() {
  tail -n 8 "$1"
}

# Reference model and the four-state reset simulation
step model_selftest python3 model/bilby_model.py selftest
step four_state python3 scripts/four_state.py --out "$CI_DIR/four_state"

# Function checks on 8 threads beside the flow on 4
echo "== signoff_function (in the background)"
signoff run $CONFIG --only lock,design,bench,coverage,mutants -j 8 --out "$CI_DIR/signoff_function" \
  > "$CI_DIR/signoff_function.log" 2>&1 &
function_job=$!

step flow_to_global_placement make ci-flow BUILD="$BUILD" THREADS=4

wait $function_job
record signoff_function $?

# Placed design against the constraints, taps and floorplan targets
step signoff_early signoff run $CONFIG --early "$PLACED" -j 4 --out "$CI_DIR/signoff_early"
step floorplan_targets openroad -python -no_splash -exit scripts/check_floorplan.py "$PLACED"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
