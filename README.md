# Bilby-HPART

Bilby-HPART is a four-lane, order-preserving hash partitioner for a database
data-exchange accelerator. Each clk_core cycle it takes four 64-bit rows from a
256-bit AXI4-Stream, hashes each key with a seeded CRC-32 to one of up to 16
partitions, and sends every partition's rows out in arrival order, in bursts on
a second 256-bit stream with the partition in TDEST. A 512-bit neighbour bus
passes through on its own clock. The block is implemented flat on ASAP7 with the
metal stack cut at M7, at 1.06 GHz, with 16 two-port slot memories.

<img src="runs/r13_routed.png" width="240" alt="Routed layout of R13: macro rows on the north and south edges, logic between them">

The design is signed off by R13: `make signoff` on its final database gives
SIGNOFF PASS (28 checks pass; frozen, antenna, rebuilt, levels, faults not applicable, and record renewed by that run's `--record`) with signoff/pending empty. The RTL is frozen at commit 7255b01.
R13 rebuilt the layout from synthesis with fan-out repeaters sized by load at
placement, stray clock sinks on leaf buffers of their own, and an ECO that
delays early clock leaves after extraction and repairs hold to 14 ps. Its
ECO reroute needed manual help when the machine ran out of memory (see the
first weakness below and runs/r13_closure.rst, section 5). A local `.ci/run`
with an empty HOME passed 6 of 6 steps on a clean clone of 0ced68a. Two
later flow changes have not run in a flow: the ECO's reroute attempts as
processes of their own (commit dcc541d) and the reset pins' hold check in
the flow's constraints (commit 056ea12). R13's ECO came from commit 5f834e5,
and a rebuild from a clean checkout has not been made.

## Targets and results

Each figure names the run in [runs/](runs/runs.rst) that produced it. R13 is
the flow from synthesis to the final database in `build/r13`: placement,
tree and global route from commit 2c5c1a2, the ECO from commit 5f834e5, and
the final stage, GDS and views from commit ca7df50, all on the RTL frozen at
7255b01. It was judged by `make signoff BUILD=build/r13 THREADS=8` at
commit 821956d, with `SIGNOFF_ARGS=--record` (folder `build/r13/signoff/bilby_hpart`).

| Target | Specification | Result | Run |
|---|---|---|---|
| func, SS | 943 ps clk_core, 28 ps setup uncertainty | setup WNS +12.4 ps, TNS 0; hold +21.0 ps | R13 |
| func, TT | | setup +132.8 ps, TNS 0; hold +10.0 ps | R13 |
| func, FF | 8 ps hold uncertainty (28 ps between clk_core and clk_cfg) | setup +199.2 ps, TNS 0; hold +3.9 ps | R13 |
| shift, SS / TT / FF | 10 ns | setup +6948 / +7087 / +7161 ps; hold as func | R13 |
| clk_core register spread | at most 50 ps at SS (closure goal) | 45.6 ps (100.9 ps in R10) | R13 |
| Port register skew | 47.2 ps of the clk_core mean | 29.1 ps | R13 |
| Clock slew at TT | at most 60 ps | 42.2 ps | R13 |
| Hold buffers | a few percent of the cells | 3,610 (4.2%): 1,570 input, 1,089 shift, 3 macro, 948 register; 7,070 (8.0%) in R10 | R13 |
| Electrical | kit limits | no pin over a limit | R13 |
| Power | workload run at TT | 107.0 mW (slot macros 63.2 mW, an estimate on their typical view; clock 13.2 mW; leakage 2.2 mW) | R13 |
| Static IR drop | at most 3% per rail | VDD 20.7 mV (2.96%), VSS 20.2 mV (2.88%), fed on M7 at the north and south edges; an estimate, since the macro current is | R13 |
| Router, DRC, LVS | no violation | detailed route 0 markers, ECO reroute 0 markers in four attempts; DRC 0 in 68 of 336 windows (54,128 markers in 15 rules that stock blocks break too are not judged); LVS clean | R13 |
| Sustained throughput | at least 3.8 rows per cycle | 3.998 | R13 (bench) |
| Peak throughput | 4.0 rows per cycle | 4.000 | R13 (bench) |
| Rate per partition | bounds from the queue model (specification 5.2) | every bound met at bursts of 32, 64, 96 and 124, seeds 1 to 5, and each partition alone at 96 | R2, fourth run |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass: 100% lines, 99.6% branches, 30 of 30 and 20 of 20 | R13 |
| Netlist checks | equivalence, structure, crossings, gate-level bench | pass on the final netlist | R13 |
| Size | about 50,000 cells, 16 macros | 77,824 cells at synthesis, 86,463 final, 16 macros (planned size corrected, DR-7) | R13 |
| SLVT share | at most 32% of cells | 0.5% (466 cells) | R13 |
| Die area | at most 33,145 um2 | 159.84 x 207.36 um = 33,144 um2 | R13 |
| Utilization, aspect | 48% start, 1.3 | 51.9% of the core, 1.306 | R13 |
| Grid track share | M7 at most 40%, M6 at most 25% | M7 39.5%, M6 21.3% | R13, `check_floorplan.py` |
| Pins | M4 and M5 | M5 north and south, M4 west and east | R13, `check_floorplan.py` |
| Scan chains | at most 600 flops | 24 chains, longest 550 (550 shift cycles a pattern; the scan shift simulation of 678 cycles passes), ordered by leaf net after the tree | R13 |
| Derived kit, GDS | no M8, M9, V7, V8 | removed by `flow/kit/derive_kit.py`; none in the GDS (`check_gds.py`) | R13 |

## Status

Closed: the specification, interface and review table (doc/), the reference,
queue and Murphi models, the full-size RTL (frozen), the self-checking bench
with its throughput figures, rate bounds per partition and mutant bar, the
derived kit, constraints for the func and shift modes with 20 ps of pin skew
between clk_core and clk_cfg, the flow from the kit to the GDS under make,
the project's own checks (scan shift simulation, four-state reset
simulation, outline, grid shares, SLVT share, pins, chains, clocks by domain
and the GDS layers), each shown failing on a bad input by `make negatives`,
and sign-off of R13.

Open: the hand-off of release 1.0. `make views` writes the GDS, the abstract
LEF, Liberty at SS, TT and FF (one session each), the netlist, SPEF per
corner and the tool-written SDC of each mode, and `make views-check` reads
each back. On R13's views (scripts/views/check_views.sh run directly, since
`make views-check` would now rebuild the ECO) the pins, GDS layers, both
SDC and the port budgets pass at every corner, and the outputs' shortest
clock-to-output fails at SS, TT and FF (see below): 4 of 7 steps pass. The
capture mode is not yet a sign-off mode: a trial of it in a scratch copy of
the sign-off configuration on R13 missed hold on the three reset inputs
(below). doc/integration.rst carries R13's figures.

Known weaknesses, found by reasoning or by probes and not yet resolved:

- The ECO's reroute attempts ran nested in R13, each session waiting on the
  next with its database in memory (12.5 GB each). The kernel killed the
  idle second session when the fourth ran, and the first and third were
  ended by hand so that the fourth could finish. `make` then deleted the
  ECO database of the failed recipe, and it was restored from a copy taken
  after the fourth attempt had written it, before the final stage ran under
  `make`. The ECO now runs each attempt as a process of its own
  (`flow/eco_route.sh`), which no flow has run yet. On a scratch copy of
  R13's ECO database with 28 nets unrouted, it ended in one attempt with 0
  markers in 14.6 minutes. With the passes cut to 1 in a scratch copy of the
  flow, so that every attempt left markers, it ran four attempts one after
  another (2, 2, 1, 1 markers), each in a process of its own, and ended
  with status 0 and 1 marker written in the report, in 27.8 minutes.
- Every stage after the ECO depends on `flow/eco.tcl`, which changed after
  R13 (commit dcc541d), so any `make` target in `build/r13` beyond the ECO
  (views, views-check, signoff) now runs the ECO again. R13's results stand
  as run; its views were read back by calling the check script directly.
- The first reroute session of R13's ECO stalled at 100 markers after eight
  passes, and a twelfth pass grew past 44 GB at 12 threads. Each session now
  stops after 10 passes.
- The hold margin of the ECO is 14 ps, set from R11's and R12's gaps between
  the ECO's estimate, the final stage and sign-off. In R13 the final stage
  and sign-off both read +3.9 to +4.0 ps at FF, so most of the margin went in
  the reroute, and the hold buffers rose to 4.2% of the cells.
- The ECO delays early clock leaves on the placement estimate of the new
  delay buffers. Paths into the delayed lane-3 CRC registers lost about 10 ps
  of hold between the ECO's estimate and extraction, and set the worst hold
  at FF.
- The worst setup path at SS runs from `m_axis_tready` through its fan-out
  to the egress data registers (+12.4 ps at sign-off).
- The ECO's setup repair does not insert or remove buffers, since the resizer
  builds such changes from global routes, which a routed net does not have
  (RSZ-0074). `repair_timing -sequence vt_swap` crashes in the global
  router's callback unless the global router is set up first in the session.
- The ECO settings stand in their own section of `flow/eco.tcl` and not in
  `flow/settings.tcl`, including a hold margin of 14 ps that overrides the
  5 ps there.
- OpenROAD's `write_timing_model` gives each output one clock-to-output, the
  longest, so hold read from the Liberty views at the top is optimistic (by
  up to 231 ps on scratch views). `make views-check` fails on it.
- The capture cycles of stuck-at test (test_mode 1, scan_en 0) have
  constraints (`constraints/capture.sdc`) and a flow-STA check
  (`scripts/capture_sta.tcl`), but no sign-off mode yet. In capture the
  reset inputs reach the first synchronizer stage with hold repaired in no
  mode. A `signoff run --only` trial with the mode added, in a scratch copy
  of the configuration on R13's final database, missed hold on 3 endpoints,
  worst -55.0 ps at SS from rst_cfg_n to
  `u_cfg_reset_sync.sync_stage_1_n_reg/D`: that flop's clock pin sees
  425.1 ps at SS, 45 ps after the clk_cfg mean from which the input's
  minimum delay of 0 counts. The flow's constraints now give the reset pins
  that hold check when the test controls are free (commit 056ea12), so
  that the flow repairs it. Read on R13's final database with the flow's
  STA, the three synchronizers' first stages miss by 35.3, 44.0 and 17.4 ps
  at FF; no flow has run with it. Sign-off's reading of the func constraints
  is unchanged by it: sdc, exceptions, constrained and slack passed on R13
  with the changed file, in a scratch copy of the project.
- The scan chains are about 45% longer (29.3 mm in R11) since they follow
  the leaf nets.
- The Murphi models were written beside the RTL, not before it, and they clear
  a bitmap bit as commit passes it, one cycle earlier than the RTL does.
- A burst whose successor in the same partition becomes eligible only in its
  last beat is followed by one idle egress cycle (3.840 rows per cycle for one
  partition alone at bursts of 96).
- `+test=hot_partition` now runs 83,813 clk_core cycles, about four times its
  former gate-level simulation time.
- The drop estimate at the floorplan joins each macro's supply pins into one
  node; sign-off's ir check reads the routed grid.
- Each of the 1,024 macro mask pins, tied high, has its own tie cell.
- The clk_cfg root delay chain names each buffer and its net alike; the ECO
  and final stages rename the nets before parasitics or views are written.
- `flow/place.tcl` and `flow/helpers.tcl` count cells by flavour with the same
  loop.
- DRC draws 68 of the die's 336 windows per run.
- Yosys waits forever on its ABC process when TERM is unset or dumb (four
  runs, same module); synthesis runs with TERM=xterm and stops after 30
  minutes.
- The slot macro has only a typical Liberty view and an abstract, so the
  power, the IR drop and the timing of the macro read and write paths are
  estimates.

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
| `make views` | Hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make views-check` | Each view read back by a consumer (not yet run on R13's views) |
| `make views-negatives` | Each view read-back on a bad input, which it must reject |
| `make signoff` | Everything from the kit on, then `signoff run` and `scripts/project_checks.sh`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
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
| constraints/ | SDC for the func, shift and capture modes (capture is not a sign-off mode yet) |
| flow/ | Kit derivation, synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and view scripts |
| scripts/ | CI steps, the project's own checks and their bad-input cases |
| signoff/ | Sign-off configuration, locked limits, pending list |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table, run records and the layout picture |
