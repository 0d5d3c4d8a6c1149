# Bilby-HPART

Bilby-HPART is a four-lane, order-preserving hash partitioner for a database
data-exchange accelerator. Each clk_core cycle it takes four 64-bit rows from a
256-bit AXI4-Stream, hashes each key with a seeded CRC-32 to one of up to 16
partitions, and sends every partition's rows out in arrival order, in bursts on
a second 256-bit stream with the partition in TDEST. A 512-bit neighbour bus
passes through on its own clock. The block is implemented flat on ASAP7 with the
metal stack cut at M7, at 1.06 GHz, with 16 two-port slot memories.

<img src="runs/r11_routed.png" width="240" alt="Routed layout of R11: macro rows on the north and south edges, logic between them">

The design is **not signed off**. The RTL is frozen at commit 7255b01. R11
rebuilt the layout from the floorplan with the clock tree balanced by gated
branch, the scan chains ordered by leaf net and hold repaired by class. Its
sign-off run (`make signoff`, not recorded) ended SIGNOFF FAIL with 23 checks
passing: the ECO's reroute left 20 router markers, four fan-out repeaters
break the kit's slew limit, 13 clk_nb inputs miss hold at FF by up to 3.9 ps,
and one register's clock pin sees 72 ps at TT. R12 repeats the ECO on R11's
route with the fixes for the first three: its reroute ends with 0 markers in
two sessions, and its final stage reads +10.7 ps at SS, +5.0 ps hold at FF
and 2 pins over the slew limit, but it has no GDS or sign-off run yet
(runs/r11_closure.rst, section 7). A local `.ci/run` on a clean
clone of b89efe0 with an empty HOME passed 6 of 6 steps. Later commits change
the tree and ECO stages, which CI does not run, and add two tree settings to
`flow/settings.tcl`, which CI's stages read but do not use; CI has not been
run on them.

## Targets and results

Each figure names the run in [runs/](runs/runs.rst) that produced it. R11 is
the flow of commit 93c6205 to routing and the ECO of commit 4d4374b, in
`build/r11`, judged by `make signoff` (folder `build/r11/signoff/bilby_hpart`).
R10 is the routed design of R9 after the ECO, judged by two `signoff run`s,
the second recorded in runs/signoff.csv.

| Target | Specification | Result | Run |
|---|---|---|---|
| func, SS | 943 ps clk_core, 28 ps setup uncertainty | setup WNS +16.3 ps, TNS 0; hold +8.8 ps | R11 |
| func, TT | | setup +152.3 ps, TNS 0; hold +2.6 ps | R11 |
| func, FF | 8 ps hold uncertainty (28 ps between clk_core and clk_cfg) | setup +217.6 ps, TNS 0; hold -3.9 ps, 13 clk_nb input endpoints (open) | R11 |
| shift, SS / TT / FF | 10 ns | setup +6947 / +7094 / +7164 ps; hold as func | R11 |
| clk_core skew | at most 50 ps at SS (closure goal) | 42.4 ps (100.9 ps in R10) | R11 |
| Port register skew | 47.2 ps of the clk_core mean | 25.4 ps (73.8 ps in R10) | R11 |
| Clock slew at TT | at most 60 ps | 71.9 ps, 4 of 12,721 register clock pins over (pending) | R11 |
| Hold buffers | a few percent of the cells | 1,884 (2.2%); 7,070 (8.0%) in R10 | R11 |
| Electrical | kit limits | 26 pins over the 320 ps slew limit at SS (open) | R11 |
| Power | workload run at TT | 106.3 mW (slot macros 63.2 mW, clock 12.9 mW, leakage 2.2 mW) | R11 |
| Static IR drop | at most 3% per rail | 20.4 mV (2.91%), fed on M7 at the north and south edges | R11 |
| Router, DRC, LVS | no violation | detailed route 0 markers, ECO reroute 20 (open); DRC 1 in 68 drawn windows; LVS 7 shorts | R11 |
| Sustained throughput | at least 3.8 rows per cycle | 3.998 | R11 (bench) |
| Peak throughput | 4.0 rows per cycle | 4.000 | R11 (bench) |
| Rate per partition | bounds from the queue model (specification 5.2) | every bound met at bursts of 32, 64, 96 and 124, seeds 1 to 5, and each partition alone at 96 | R2, fourth run |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass: 100% lines, 99.6% branches, 30 of 30 and 20 of 20 | R11 |
| Netlist checks | equivalence, structure, crossings, gate-level bench | pass on the final netlist | R11 |
| Size | about 50,000 cells, 16 macros | 77,808 cells at synthesis, 84,600 placed, 16 macros (planned size corrected, DR-7) | R11 |
| SLVT share | at most 32% of cells | 0.6% (512 cells) | R11 |
| Die area | at most 33,145 um2 | 159.84 x 207.36 um = 33,144 um2 | R11 |
| Utilization, aspect | 48% start, 1.3 | 51.1% of the core, 1.306 | R11 |
| Grid track share | M7 at most 40%, M6 at most 25% | M7 39.5%, M6 21.3% | R10, `check_floorplan.py` |
| Pins | M4 and M5 | M5 north and south, M4 west and east | R10 |
| Scan chains | at most 600 flops | 24 chains, longest 550, ordered by leaf net after the tree | R11 |
| Derived kit, GDS | no M8, M9, V7, V8 | removed by `flow/kit/derive_kit.py`; none in the GDS (`check_gds.py`) | R10 |

## Status

Closed: the specification, interface and review table (doc/), the reference,
queue and Murphi models, the full-size RTL (frozen), the self-checking bench
with its throughput figures, rate bounds per partition and mutant bar, the
derived kit, constraints for both modes with 20 ps of pin skew between
clk_core and clk_cfg, the flow from the kit to the GDS and the hand-off views
under make, and the project's own checks (scan shift simulation, four-state
reset simulation, outline, grid shares, SLVT share, pins, chains, clocks by
domain and the GDS layers), each shown failing on a bad input by `make
negatives`.

Open: clock slew (signoff/pending), the 20 router markers with the DRC and
LVS findings they cause, 26 pins over the slew limit and 13 hold misses at
FF, all in R11. The clock slew miss is one lane-0 register that the tree
builder put on a leaf 50 to 70 um from its other sinks. The tree stage now
gives such a stray sink a leaf buffer of its own (on R11's tree database, 36
sinks, and 88 to 17 ps at SS on the placement estimate), but no flow run has
used it yet. The other three are addressed by the ECO of commit 1fe150e (marker nets rerouted in a new
session, slew drivers sized up, hold repaired to 10 ps), which R12 ran to its
final stage.

Known weaknesses, found by reasoning or by probes and not yet resolved:

- The fan-out limit of 32 at placement was met with BUFx2 and BUFx3
  repeaters on 19 to 32 loads. They made the crossbar and egress paths the
  worst setup class at global routing (-43.7 ps) and left 62 pins over the
  kit's 320 ps slew limit after routing, all behind four such repeaters and
  one AO21x2. The ECO repairs setup by sizing; the repeaters' drive is not
  yet chosen at placement.
- The ECO's setup repair does not insert or remove buffers, since the resizer
  builds such changes from global routes, which a routed net does not have
  (RSZ-0074). `repair_timing -sequence vt_swap` crashes in the global
  router's callback unless the global router is set up first in the session.
- The ECO settings stand in their own section of `flow/eco.tcl` and not in
  `flow/settings.tcl`, including a hold margin of 10 ps that overrides the
  5 ps there.
- The scan chains are about 45% longer (29.3 mm in all) since they follow
  the leaf nets.
- R11's chain reports list four chains short (the trace stopped at a repair
  buffer), so the project's scan shift check fails there although the
  chains shift correctly; the trace is fixed for the next tree stage
  (runs/r11_closure.rst, section 6).
- The scan shift constraints hold the resets deasserted, so capture cycles and
  a reset driven by the tester in test mode are not signed off.
- The Murphi models were written beside the RTL, not before it, and they clear
  a bitmap bit as commit passes it, one cycle earlier than the RTL does.
- A burst whose successor in the same partition becomes eligible only in its
  last beat is followed by one idle egress cycle (3.840 rows per cycle for one
  partition alone at bursts of 96).
- `+test=hot_partition` now runs 83,813 clk_core cycles, about four times its
  former gate-level simulation time.
- The drop estimate at the floorplan joins each macro's supply pins into one
  node; sign-off's ir check, which reads the routed grid, gave 2.74%.
- Each of the 1,024 macro mask pins, tied high, has its own tie cell.
- The clk_cfg root delay chain names each buffer and its net alike; the ECO
  and final stages rename the nets before parasitics or views are written.
- `flow/place.tcl` and `flow/helpers.tcl` count cells by flavour with the same
  loop.
- DRC draws 68 of the die's 336 windows per run.
- Yosys waits forever on its ABC process when TERM is unset or dumb (four
  runs, same module); synthesis runs with TERM=xterm and stops after 30
  minutes.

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
