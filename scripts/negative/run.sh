#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh   Bad inputs that the scan and four-state checks must fail
# ------------------------------------------------------------------------------
# Exit 0 only when every check failed as it must.

set -uo pipefail
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/bilby_hpart/7_final.v}
CHAINS=${CHAINS:-build/bilby_hpart/reports/5_1_scan_chains.txt}
OUT=${OUT:-build/sim/negative}
mkdir -p "$OUT"

# A database in ODB is written out as the netlist to break
if [ -n "${ODB:-}" ]; then
  NETLIST=$OUT/$(basename "$ODB" .odb).v
  printf 'read_db %s\nwrite_verilog %s\n' "$ODB" "$NETLIST" > "$OUT/write_netlist.tcl"
  openroad -no_splash -exit -threads 4 "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 || rm -f "$NETLIST"
fi

source scripts/negative/cases.sh

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Cut, scan enable held low and a swap, on three chains; the other 21 pass.
python3 scripts/negative/bad_netlist.py "$NETLIST" "$CHAINS" "$OUT/bad_chains.v" > "$OUT/bad_netlist.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  not_shown scan_bad_chains "could not write the bad netlist, log $OUT/bad_netlist.log"
else
  python3 scripts/scan_shift.py --netlist "$OUT/bad_chains.v" --chains "$CHAINS" --out "$OUT/scan_bad_chains" \
    > "$OUT/scan_bad_chains.log" 2>&1
  expect scan_bad_chains 1 $? "$OUT/scan_bad_chains.log" \
    '^chain 3 FAIL: broken after' \
    '^chain 3 FAIL: simulation' \
    '^chain 12 FAIL: .* SE comes from no port' \
    '^chain 12 FAIL: simulation' \
    '^chain 17 FAIL: order differs from the report' \
    '^SCAN SHIFT FAIL: 3 of 24 chains fail'
fi

# No netlist at all
python3 scripts/scan_shift.py --netlist "$OUT/missing.v" --chains "$CHAINS" --out "$OUT/scan_missing" \
  > "$OUT/scan_missing.log" 2>&1
expect scan_missing 2 $? "$OUT/scan_missing.log" '^SCAN SHIFT FAIL: cannot run: .*missing'

# ------------------------------------------------------------------------------
# Four-state
# ------------------------------------------------------------------------------

# All resets but rst_core_n, with every domain checked. Leaving out rst_nb_n
# instead shows nothing, because both valid flops of the pass-through follow
# nb_in_valid and are known two clk_nb edges after the synchronizer.
python3 scripts/four_state.py --out "$OUT/four_state_no_core_reset" \
  --scenario "no_core_reset=+resets=cfg,nb +check=core,cfg,nb +traffic" \
  > "$OUT/four_state_no_core_reset.log" 2>&1
expect four_state_no_core_reset 1 $? "$OUT/four_state_no_core_reset.log" \
  'VIOLATION no_core_reset .* core s_axis_tready is' \
  'VIOLATION no_core_reset .* core m_axis_tvalid is' \
  '^FOUR STATE FAIL: 1 of 1'

# No bench file
python3 scripts/four_state.py --out "$OUT/four_state_missing" --bench "$OUT/missing_tb.sv" \
  > "$OUT/four_state_missing.log" 2>&1
expect four_state_missing 2 $? "$OUT/four_state_missing.log" '^FOUR STATE FAIL: cannot run'

summary
