#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# capture_sta.sh   Bad constraints that the capture timing must fail
# ------------------------------------------------------------------------------
# Exit 0 only when every bad input failed as it must.

set -uo pipefail
cd "$(dirname "$0")/../.."

DB=${DB:-build/bilby_hpart/7_final.odb}
CORNER=${CORNER:-ss}
CLOCKS=${CLOCKS:-propagated}
SPEF=${SPEF:-}
OUT=${OUT:-build/checks/negative_capture}
THREADS=${THREADS:-3}
mkdir -p "$OUT"

source scripts/negative/cases.sh

# timing NAME SDC: capture timing with that SDC, its output in OUT/NAME.log
timing() {
  local name=$1
  local sdc=$2
  mkdir -p "$OUT/$name"
  env DB="$DB" CORNER="$CORNER" CLOCKS="$CLOCKS" SPEF="$SPEF" SDC="$sdc" CHECK_REPORTS="$OUT/$name" \
    THREADS="$THREADS" openroad -no_splash -exit -threads "$THREADS" scripts/capture_sta.tcl > "$OUT/$name.log" 2>&1
}

# shows NAME PATTERN: the reference run shows PATTERN. A bad input counts
# only where the item that it breaks passes there.
shows() {
  if grep -qE -- "$2" "$OUT/capture_clean.log"; then
    return 0
  fi
  not_shown "$1" "the reference run does not show [$2], so this case shows nothing"
  return 1
}

# sdc_case NAME WANTED EDIT PATTERN...: capture.sdc with one sed EDIT, which
# must change it, timed and held to expect
sdc_case() {
  local name=$1
  local wanted=$2
  local edit=$3
  shift 3
  sed -e "$edit" constraints/capture.sdc > "$OUT/$name.sdc"
  if cmp -s constraints/capture.sdc "$OUT/$name.sdc"; then
    not_shown "$name" "the edit changed nothing in constraints/capture.sdc"
    return
  fi
  timing "$name" "$OUT/$name.sdc"
  expect "$name" "$wanted" $? "$OUT/$name.log" "$@"
}

# ------------------------------------------------------------------------------
# Reference run
# ------------------------------------------------------------------------------

# Its verdict is only reported, since the design may still miss a target
timing capture_clean constraints/capture.sdc
echo "NOTE capture_clean: exit $?, $(tail -n 1 "$OUT/capture_clean.log")"

# ------------------------------------------------------------------------------
# Bad constraints
# ------------------------------------------------------------------------------

# The ingress and egress inputs take 9,900 of the 10,000 ps at the tester
if shows capture_wrong_budget '^PASS  setup '; then
  sdc_case capture_wrong_budget 1 's/-max 2500 \$core_inputs/-max 9900 $core_inputs/' \
    '^FAIL  setup +WNS +-[0-9.]+ ps' \
    '^capture_sta: .* [1-9][0-9]* negative'
fi

# No clk_nb and none of its ports: the pass-through registers lose their clock
if shows capture_no_clock '^capture_sta: .* 0 constraint findings'; then
  sdc_case capture_no_clock 1 '/create_clock -name clk_nb/d; /\$neighbor/d; /^set neighbor/d' \
    '^FAIL  constraints .*(unclocked|no clock|unconstrained)' \
    '^capture_sta: .* [1-9][0-9]* constraint findings'
fi

# clk_nb is left out but still named by its ports, so the file cannot be read
sdc_case capture_unread 2 '/create_clock -name clk_nb/d' \
  '^ERROR cannot time capture: reading .*capture_unread.sdc'

# No constraints file at all
timing capture_missing "$OUT/missing.sdc"
expect capture_missing 2 $? "$OUT/capture_missing.log" '^ERROR cannot time capture: SDC file .*missing'

summary
