# Bilby-HPART

Bilby-HPART is a four-lane, order-preserving hash partitioner for a database
data-exchange accelerator. Each clk_core cycle it takes four 64-bit rows from a
256-bit AXI4-Stream, hashes each key with a seeded CRC-32 to one of up to 16
partitions, and sends every partition's rows out in arrival order, in bursts on
a second 256-bit stream with the partition in TDEST. A 512-bit neighbour bus
passes through on its own clock. The block is implemented flat on ASAP7 with the
metal stack cut at M7, at 1.06 GHz, with 16 two-port slot memories.

<img src="runs/r10_routed.png" width="240" alt="Routed layout: macro rows on the north and south edges, logic between them">

The design is **not signed off**. The RTL is frozen at commit 7255b01. The
frozen design is routed with no violation, patched by threshold swaps, streamed
to GDS and judged by two full sign-off runs (R10). The last run's verdict is
SIGNOFF OPEN: 27 checks pass, and the clocks check misses on port register
skew and clock pin slew, caused by registers that the tree builder hung on
branch nets. Both items stand in signoff/pending.

## Targets and results

Each figure names the run in [runs/](runs/runs.rst) that produced it. R10 is
the routed design of R9 after the ECO, judged by `signoff run` (folders
`build/signoff/r9` and `build/signoff/r9b`, the second recorded in
runs/signoff.csv), with timing from extracted parasitics.

| Target | Specification | Result | Run |
|---|---|---|---|
| func, SS | 943 ps clk_core, 28 ps setup uncertainty | setup WNS +18.9 ps, TNS 0; hold +17.2 ps | R10 |
| func, TT | | setup +142.5 ps, TNS 0; hold +9.4 ps | R10 |
| func, FF | 8 ps hold uncertainty (28 ps between clk_core and clk_cfg) | setup +188.5 ps, TNS 0; hold +4.0 ps | R10 |
| shift, SS / TT / FF | 10 ns | setup +6992 / +7115 / +7171 ps; hold +17.2 / +9.4 / +4.0 ps, with the resets held deasserted (the first run, without that, missed hold by 50 ps on the reset pins) | R10 |
| Clock slew at TT | at most 60 ps | 76.3 ps, 6 of 12,721 register clock pins over (pending) | R10 |
| Port register skew | 47.2 ps of the clk_core mean | 73.8 ps at SS, 57.5 at TT, 47.9 at FF, one register (pending) | R10 |
| Power | workload run at TT | 105.4 mW (slot macros 63.2 mW, clock 11.1 mW, leakage 2.2 mW) | R10 |
| Static IR drop | at most 3% per rail | VDD 19.2 mV (2.74%), VSS 19.1 mV (2.73%), fed on M7 at the north and south edges | R10 |
| DRC, LVS | no violation | DRC 0 in 68 drawn windows; LVS 0 opens, 0 shorts of 90,214 nets; router 0 | R10 |
| Sustained throughput | at least 3.8 rows per cycle | 3.998 | R10 (bench on the frozen RTL) |
| Peak throughput | 4.0 rows per cycle | 4.000 | R10 |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass: 100% lines, 99.6% branches, 29 of 30 and 20 of 20 | R10 |
| Netlist checks | equivalence, structure, crossings, gate-level bench | pass on the final netlist | R10 |
| Size | about 50,000 cells, 16 macros | 77,808 cells at synthesis, 88,408 placed (7,070 hold buffers), 16 macros (planned size corrected, DR-7) | R10 |
| SLVT share | at most 32% of cells | 0.4% (321 cells) | R10 |
| Utilization, aspect | 48% start, 1.3 | 51.7% of the core by sign-off, 1.306 | R10 |
| Grid track share | M7 at most 40%, M6 at most 25% | M7 39.5%, M6 21.3% | R10, `check_floorplan.py` |
| Pins | M4 and M5 | M5 north and south, M4 west and east | R10 |
| Scan chains | at most 600 flops | 24 chains, longest 550; shift simulation passes on every chain | R10 |
| Derived kit, GDS | no M8, M9, V7, V8 | removed by `flow/kit/derive_kit.py`; none in the GDS (`check_gds.py`) | R10 |

## Status

Closed: the specification, interface and review table (doc/), the reference and
Murphi models, the full-size RTL (frozen), the self-checking bench with its
throughput figures and mutant bar, the derived kit, constraints for both modes
with 20 ps of pin skew between clk_core and clk_cfg, the flow from the kit to
the GDS and the hand-off views under make, and the project's own checks (scan
shift simulation, four-state reset simulation, outline, grid shares, SLVT
share, pins, chains, clocks by domain and the GDS layers), each shown failing
on a bad input by `make negatives`. The project checks pass on the final
database of R10.

Open: two clock figures (signoff/pending). Two registers at the ingress hang
on branch nets of their clock gate, which gives them a slow edge and an early
arrival, and four lane 0 registers see 63 ps at TT. The ECO step that moves
them to leaf nets and speeds the leaf buffers is in `flow/eco.tcl`, but its
reroute stalled at 376 markers on R9 (R10, section 5), so it is switched off
(`eco_clock_sinks`). The tree stage does not yet keep registers off branch
nets, which is the real fix.

Known weaknesses, found by reasoning or by probes and not yet resolved:

- The ECO's general repair (new and resized cells, then a reroute) stalled at
  161 M1 and M2 spacing markers on a trial copy, and the reroute of a few nets
  makes the router lose pin access on untouched scan enable nets (DRT-1231).
  The markers lie between supply rails and untouched clock nets that carry
  the tree's non-default rule (R10, section 5); taking the rule off before
  the ECO's route has not been tried. Only the threshold-swap path of the ECO
  is proven on this design.
- repair_timing -sequence vt_swap crashes in the global router's callback, so
  the ECO swaps cells by its own loop.
- clk_core registers spread over 101 ps at SS after the tree.
- The scan shift constraints hold the resets deasserted, so capture cycles and
  a reset driven by the tester in test mode are not signed off.
- The Murphi models were written beside the RTL, not before it, and they clear
  a bitmap bit as commit passes it, one cycle earlier than the RTL does.
- One mutant in commit's look-ahead (commit.sv line 52, partition 7) survives
  the bench. It only lowers the rate of a single partition at long bursts, and
  the specification gives no bound that a port check could hold.
- A probe measured 3.76 rows per cycle on uniform keys at bursts of 96 (one
  seed), below the 3.864 that the queue model gives there.
- The drop estimate at the floorplan joins each macro's supply pins into one
  node; sign-off's ir check, which reads the routed grid, gives 2.74%.
- Each of the 1,024 macro mask pins, tied high, has its own tie cell.
- The clk_cfg root delay chain names each buffer and its net alike; the ECO
  and final stages rename the nets before parasitics or views are written.
- `flow/place.tcl` and `flow/helpers.tcl` count cells by flavour with the same
  loop.
- DRC draws 68 of the die's 336 windows per run.

## Building

The tools the project needs are OpenROAD (with OpenSTA), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, the ASAP7
platform of OpenROAD-flow-scripts (found through `FLOW_HOME`), the Debian
package rumur for `make model`, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, four-state simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan target check |
| `make test` | `signoff run --only lock,design,bench` |
| `make place picture` | Kit, synthesis, floorplan, grid, scan and placement into `build/` |
| `make final` | Clock trees, routing, fill, ECO, final database, GDS and the routed picture |
| `make views` | Hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Everything from the kit on, then `signoff run` and `scripts/project_checks.sh` |
| `make checks` | The project's own checks on the final layout |
| `make negatives` | Each project check on a bad input, which it must reject |
| `make model` | Reference model self-test, sizing and the Murphi checks (outside CI) |

Every stage saves a database under `build/bilby_hpart/` and runs again when
the content of its inputs changes. `THREADS` (default 4) pins each run's thread
count, which makes runs repeat exactly.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `bilby_hpart` |
| views/ | Behavioural model of the slot macro with the LEF's pins |
| tb/ | Self-checking top-level bench (twelve runs), scan shift and four-state benches |
| model/ | Python reference and queue model, Murphi models |
| constraints/ | SDC for the func and shift modes |
| flow/ | Kit derivation, synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and view scripts |
| scripts/ | CI steps, the project's own checks and their bad-input cases |
| signoff/ | Sign-off configuration, locked limits, pending list |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table, run records and the layout picture |
