# Bilby-HPART

Bilby-HPART is a four-lane, order-preserving hash partitioner for a database
data-exchange accelerator. Each clk_core cycle it takes four 64-bit rows from a
256-bit AXI4-Stream, hashes each key with a seeded CRC-32 to one of up to 16
partitions, and sends every partition's rows out in arrival order, in bursts on
a second 256-bit stream with the partition in TDEST. A 512-bit neighbour bus
passes through on its own clock. The block is implemented flat on ASAP7 with the
metal stack cut at M7, at 1.06 GHz, with 16 two-port slot memories.

<img src="runs/r15_routed.png" width="240" alt="Routed layout of R15: macro rows on the north and south edges, logic between them">

Release 1.0 is tagged v1.0. Its run, R15, built every stage from the kit to
the views with `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit c3877dd with an empty build folder, and ended SIGNOFF PASS. `signoff run --release` on the same build then passed
all 28 applicable checks, record included (runs/r15_release.rst, section 4).
signoff/pending is empty, and the project's own checks passed 5 of 5. The
tag's commit adds only R15's records and documents to c3877dd. The RTL is
frozen at commit 7255b01. The run's record is runs/r15_release.rst.

## Targets and results

Each figure names the run in [runs/](runs/runs.rst) that produced it. R15 is
the release run in a clean clone (commit c3877dd, RTL 7255b01, 8 threads,
12 for detailed routing and 6 for the ECO's reroute, 3 hours 6 minutes),
judged by its own `make signoff SIGNOFF_ARGS=--record`, which renewed
runs/signoff.csv.

| Target | Specification | Result | Run |
|---|---|---|---|
| func, SS | 943 ps clk_core, 28 ps setup uncertainty | setup WNS +0.6 ps; hold +21.7 ps, TNS 0 | R15 |
| func, TT | | setup +130.7 ps; hold +17.7 ps, TNS 0 | R15 |
| func, FF | 8 ps hold uncertainty (28 ps between clk_core and clk_cfg) | setup +196.7 ps; hold +7.8 ps, TNS 0 | R15 |
| shift, SS / TT / FF | 10 ns, resets held | setup +6941 / +7099 / +7179 ps; hold as func | R15 |
| capture, SS / TT / FF | 10 ns, resets from the tester | setup +4535 / +4675 / +4748 ps; hold as func | R15 |
| clk_core register spread | at most 50 ps at SS (closure goal) | 40.3 ps | R15 |
| Port register skew | 47.2 ps of the clk_core mean | 25.2 ps (clk_nb; clk_core 14.0 ps) | R15 |
| Clock slew at TT | at most 60 ps | 39.4 ps | R15 |
| Hold buffers | a few percent of the cells | 3,662 (4.2% of the cells, final stage) | R15 |
| Electrical | kit limits | no pin over a limit | R15 |
| Power | workload run at TT | 107.1 mW (slot macros 63.2 mW, an estimate on their typical view; clock 13.2 mW; leakage 2.2 mW) | R15 |
| Static IR drop | at most 3% per rail | VDD 18.0 mV (2.57%), VSS 18.5 mV (2.65%), fed on M7 at the north and south edges; an estimate, since the macro current is | R15 |
| Router, DRC, LVS | no violation | detailed route 0 markers, ECO reroute 0 markers; DRC 0 in 68 of 336 windows (59,712 markers in 16 rules that stock blocks break too are not judged); LVS clean | R15 |
| Sustained throughput | at least 3.8 rows per cycle | 3.998 | R15 (bench) |
| Peak throughput | 4.0 rows per cycle | 4.000 | R15 (bench) |
| Rate per partition | bounds from the queue model (specification 5.2) | every bound met at bursts of 32, 64, 96 and 124, seeds 1 to 5, and each partition alone at 96 | R2, fourth run |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass: 100% lines, 99.6% branches, 30 of 30 and 20 of 20 | R15 |
| Netlist checks | equivalence, structure, crossings, gate-level bench | pass on the final netlist | R15 |
| Size | about 50,000 cells, 16 macros | 77,808 cells at synthesis, 86,518 final, 16 macros (planned size corrected, DR-7) | R15 |
| SLVT share | at most 32% of cells | 0.6% (526 cells, final stage) | R15 |
| Die area | at most 33,145 um2 | 159.84 x 207.36 um = 33,144 um2 | R15 |
| Utilization, aspect | 48% start, 1.3 | 51.9% of the core, 1.306 | R15 |
| Grid track share | M7 at most 40%, M6 at most 25% | M7 39.5%, M6 21.3% (M5 50.0%, no limit) | R15, `check_floorplan.py` |
| Pins | M4 and M5 | M5 north and south, M4 west and east | R15, `check_floorplan.py` |
| Scan chains | at most 600 flops | 24 chains, longest 550 (550 shift cycles a pattern; the scan shift simulation of 678 cycles passes), ordered by leaf net after the tree | R15 |
| Views read back | each view by a consumer | 5 of 8 steps pass: pins, GDS layers, func, shift and capture SDC; the port checks at SS, TT and FF fail on the outputs' shortest clock-to-output only (up to 156.8 ps at `m_axis_tvalid`, SS) | R15 |
| Derived kit, GDS | no M8, M9, V7, V8 | removed by `flow/kit/derive_kit.py`; none in the GDS (`check_gds.py`) | R15 |

## Status

Closed: the specification, interface and review table (doc/), the reference,
queue and Murphi models, the full-size RTL (frozen), the self-checking bench
with its throughput figures, rate bounds per partition and mutant bar, the
derived kit, constraints for the func, shift and capture modes with 20 ps of
pin skew between clk_core and clk_cfg, the flow from the kit to the GDS and
the views under make, the project's own checks (scan shift simulation,
four-state reset simulation, outline, grid shares, SLVT share, pins, chains,
clocks by domain and the GDS layers), each shown failing on a bad input by
`make negatives`, the integration notes (doc/integration.rst), the release
notes (doc/release.rst), and sign-off of R15 in all three modes, released as
1.0.

Open, with reasons:

- The setup margin at SS is +0.6 ps at sign-off. The flow's own final
  timing, on its own extraction, reads -5.0 ps on the same counter-loop path
  and up to -4.2 ps on nine paths from `m_axis_tready`, 14 endpoints in all
  (runs/r15_release.rst, section 3). A rebuild whose tree or routing
  differs can miss, since runs repeat exactly only up to placement.
- The Liberty views give each output only its longest clock-to-output, and
  `make views-check` fails on it at every corner (below).

Known weaknesses, found by reasoning or by probes and not yet resolved:

- Runs repeat exactly only up to placement: R14 repeated the placement of
  two earlier runs byte for byte, but its tree stage and detailed routing
  differed from R14a's with equal inputs and thread counts.
- The ECO's reroute runs out of memory in the router's stubborn-tile
  passes: three release attempts of R14 were killed there at 44 to 47 GB,
  at 12 and at 6 threads (runs/r14_release.rst, section 1). The sessions
  now end after pass 4, before such a pass, and the markers left are routed
  again in new sessions. R15 needed three sessions (86, 5 and 0 markers)
  after three attempts that stopped at once on DRT-1231 at a scan enable
  pin, 54.9 minutes in all. The cause inside the router (stubborn tiles rip
  up wired nets whose guides the reroute cleared) is inferred from the log
  and has not been confirmed.
- The ECO's hold margin of 14 ps leaves +7.8 ps at FF at sign-off, and
  the hold buffers are 4.2% of the cells.
- The ECO's setup repair does not insert or remove buffers, since the resizer
  builds such changes from global routes, which a routed net does not have
  (RSZ-0074). `repair_timing -sequence vt_swap` crashes in the global
  router's callback unless the global router is set up first in the session.
- The ECO settings stand in their own section of `flow/eco.tcl` and not in
  `flow/settings.tcl`, including a hold margin of 14 ps that overrides the
  5 ps there and a reroute session count of 6 that overrides the 4 there.
- OpenROAD's `write_timing_model` gives each output one clock-to-output, the
  longest, so hold read from the Liberty views at the top is optimistic.
  `make views-check` fails on it at every corner (up to 156.8 ps at `m_axis_tvalid` at SS in R15); the
  integration notes give the block's own shortest clock-to-output instead.
- The denser M5 straps of R15 raised the DRC markers that sign-off does not
  judge (via enclosure and M5.W.2) from 54,098 to 59,712, and 11 GATE.S.1
  markers appeared in one cell. No own check covers those classes.
- Each feed pin of the grid carries a second, 0.032 um shape inside its
  1 um pin at the die edge (192 shapes per net in R15), which the
  integration notes do not count as feed points. Its source in the flow
  has not been traced.
- No ATPG has been run, so the capture mode's pattern count, fault coverage
  and test time are not known.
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
| `make views-check` | Each view read back by a consumer |
| `make views-negatives` | Each view read-back on a bad input, which it must reject |
| `make signoff` | Everything from the kit on, then `signoff run` and `scripts/project_checks.sh`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make checks` | The project's own checks on the final layout |
| `make negatives` | Each project check on a bad input, which it must reject |
| `make model` | Reference model self-test, sizing and the Murphi checks (outside CI) |

Every stage saves a database under `build/bilby_hpart/` and runs again when
the content of its inputs changes. The thread counts are pinned in the
Makefile, since placement and repair repeat exactly only at one count:
`THREADS` 8 for the stages, `ROUTE_THREADS` 12 for detailed routing and
`ECO_ROUTE_THREADS` 6 for the ECO's reroute. R14 repeated the placement of
two earlier runs exactly, but its tree stage already differed, so results
repeat exactly only up to placement. A full `make signoff` took 3 hours 6
minutes on 15 cores in R15, with detailed routing and the ECO's reroute at
about 13 GB each.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `bilby_hpart` |
| views/ | Behavioural model of the slot macro with the LEF's pins |
| tb/ | Self-checking top-level bench (twelve runs), scan shift and four-state benches |
| model/ | Python reference and queue model, Murphi models |
| constraints/ | SDC of the func, shift and capture modes |
| flow/ | Kit derivation, synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and view scripts |
| scripts/ | CI steps, the project's own checks and their bad-input cases |
| signoff/ | Sign-off configuration, locked limits, pending list |
| doc/ | Specification, interface, design review, integration notes, release notes |
| runs/ | Run table, run records and the layout picture |
