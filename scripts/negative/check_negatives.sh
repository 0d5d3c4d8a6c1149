#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_negatives.sh   Each physical check rejects its bad input
# ------------------------------------------------------------------------------
# Every case runs even when an earlier one misbehaves. A case holds when its
# check exits as it must and, for a bad input, the item that the input breaks
# passed on the clean input and fails on the bad one.

set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build}
OUT=${NEGATIVE_DIR:-$BUILD/checks/negative}
PLACED_DB=${PLACED_DB:-$BUILD/bilby_hpart/4_place.odb}
CTS_DB=${CTS_DB:-$BUILD/bilby_hpart/5_1_cts.odb}
FINAL_GDS=${FINAL_GDS:-}
PYTHON_EXE=${PYTHON_EXE:-python3}
OPENDB_PYTHON=(openroad -python -no_splash -exit -threads 4)
OPENROAD=(openroad -no_splash -exit -threads 4)
mkdir -p "$OUT"

source scripts/negative/cases.sh

# ------------------------------------------------------------------------------
# Floorplan, grid, Vt and scan
# ------------------------------------------------------------------------------

if [ -f "$PLACED_DB" ]; then
  floorplan=(scripts/check_floorplan.py)
  clean floorplan_clean "${OPENDB_PYTHON[@]}" "${floorplan[@]}" "$PLACED_DB"

  for entry in "m6_strap:M6 grid tracks" "m7_strap:M7 grid tracks" "slvt:SLVT share" \
               "pin_side:pin edges and layers" "pin_layer:pin edges and layers" \
               "chain_cut:scan chain 3 " "chain_join:scan chain 1 " "chain_clock:scan chain 5 " \
               "chain_end:scan chain [0-9]* " "scan_enable:scan enable"; do
    case_name=${entry%%:*}
    item=${entry#*:}
    database=$OUT/$case_name.odb
    if run "$OUT/$case_name.build.log" "${OPENDB_PYTHON[@]}" scripts/negative/check_break_database.py \
         "$PLACED_DB" "$database" "$case_name"; then
      bad "floorplan_$case_name" "$item" "$OUT/floorplan_clean.log" "${OPENDB_PYTHON[@]}" "${floorplan[@]}" "$database"
    else
      verdict "floorplan_$case_name" 0 "cannot build the bad input, log $OUT/$case_name.build.log"
    fi
    rm -f "$database"
  done

  unreadable floorplan_missing "${OPENDB_PYTHON[@]}" "${floorplan[@]}" "$OUT/missing.odb"
  : > "$OUT/empty.odb"
  unreadable floorplan_empty "${OPENDB_PYTHON[@]}" "${floorplan[@]}" "$OUT/empty.odb"
else
  verdict floorplan 0 "no placed database $PLACED_DB, so no case ran"
fi

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

if [ -f "$CTS_DB" ]; then
  clean clocks_clean env CHECK_DB="$CTS_DB" CHECK_REPORTS="$OUT" "${OPENROAD[@]}" scripts/check_clocks.tcl

  # The placed database has no tree yet, so its registers hang on the clock ports.
  if [ -f "$PLACED_DB" ]; then
    bad clocks_no_tree "tree clk_core" "$OUT/clocks_clean.log" \
      env CHECK_DB="$PLACED_DB" CHECK_REPORTS="$OUT" "${OPENROAD[@]}" scripts/check_clocks.tcl
  fi
else
  verdict clocks 0 "no database after the tree at $CTS_DB, so no bad tree was tried"
fi
unreadable clocks_missing env CHECK_DB="$OUT/missing.odb" "${OPENROAD[@]}" scripts/check_clocks.tcl
unreadable clocks_missing_spef env CHECK_DB="${CTS_DB}" CHECK_SPEF="$OUT/missing.spef" "${OPENROAD[@]}" \
  scripts/check_clocks.tcl

# ------------------------------------------------------------------------------
# GDS layers
# ------------------------------------------------------------------------------

gds_dir=$OUT/gds
if run "$OUT/gds.build.log" "$PYTHON_EXE" scripts/negative/check_break_gds.py "$gds_dir" \
     ${FINAL_GDS:+--from "$FINAL_GDS"}; then
  clean gds_clean "$PYTHON_EXE" scripts/check_gds.py --layer-map "${BUILD:-build}/kit/asap7_m7.lyt" "$gds_dir/gds_good.gds"
  for entry in "m8:no M8" "m9:no M9" "v7:no V7" "v8:no V8" "top_name:top cell" "two_tops:top cell"; do
    bad "gds_${entry%%:*}" "${entry#*:}" "$OUT/gds_clean.log" \
      "$PYTHON_EXE" scripts/check_gds.py --layer-map "${BUILD:-build}/kit/asap7_m7.lyt" "$gds_dir/gds_${entry%%:*}.gds"
  done
  unreadable gds_truncated "$PYTHON_EXE" scripts/check_gds.py --layer-map "${BUILD:-build}/kit/asap7_m7.lyt" "$gds_dir/gds_truncated.gds"
  unreadable gds_missing "$PYTHON_EXE" scripts/check_gds.py --layer-map "${BUILD:-build}/kit/asap7_m7.lyt" "$gds_dir/missing.gds"
  if [ -n "$FINAL_GDS" ]; then
    clean gds_final_clean "$PYTHON_EXE" scripts/check_gds.py --layer-map "${BUILD:-build}/kit/asap7_m7.lyt" "$FINAL_GDS"
    bad gds_final_m8 "no M8" "$OUT/gds_final_clean.log" "$PYTHON_EXE" scripts/check_gds.py --layer-map "${BUILD:-build}/kit/asap7_m7.lyt" "$gds_dir/gds_final_m8.gds"
    rm -f "$gds_dir/gds_final_m8.gds"
  fi
else
  verdict gds 0 "cannot build the GDS cases, log $OUT/gds.build.log"
fi

echo "check_negatives: $held cases held, $missed missed"
[ "$missed" -eq 0 ]
