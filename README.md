# Bilby-HPART

Bilby-HPART is a four-lane, order-preserving hash partitioner for a database
data-exchange accelerator. Each clk_core cycle it takes four 64-bit rows from a
256-bit AXI4-Stream, hashes each key with a seeded CRC-32 to one of up to 16
partitions, and sends every partition's rows out in arrival order, in bursts on
a second 256-bit stream with the partition in TDEST. A 512-bit neighbour bus
passes through on its own clock. The block is implemented flat on ASAP7 with the
metal stack cut at M7, at 1.06 GHz, with 16 two-port slot memories.

<img src="runs/r17_routed.png" width="240" alt="Routed layout of R17a: macro rows on the north and south edges, logic between them">

Release 1.1 is signed off. Its commit adds only the records and documents of
R17a and R17b to commit 60e4227, the commit whose stages they ran last. Both
builds ran side by side in clean clones with the locked limits beside them,
and both ended SIGNOFF PASS with 28 checks passed, lock included
(runs/r17_release.rst). Their databases are byte-identical, and so are their
sign-off figures. signoff/pending is empty, and the project's own checks
passed 5 of 5. `signoff run --release` on each build then passed all 29 applicable checks, record included; R17b's ran against R17a's runs/signoff.csv, so R17b's figures lie within sign-off's record bar of R17a's. Their build folders were not
empty throughout: the stages up to the ECO ran from commit 1a83cad, the hold
swap stage first from d0b947b, and the clock fix stage on from 60e4227, and
make took each earlier stage whose inputs' content had not changed
(runs/r16_release.rst and runs/r17_release.rst).

The commits after the release change documents and run records only (R18 is
a queue-model run); the RTL, constraints and flow are those of the release
(doc/release.rst, section 7).

Release 1.0 is commit 570e56a, which adds only the records and documents of
its run R15 to commit c3877dd. A v1.0 tag was made in a local clone only and
is not in this repository, so each release is named by its commit.

## Targets and results

Each figure names the run in [runs/](runs/runs.rst) that produced it. R17a is
the release build (commit 60e4227 from the clock fix stage on, 8 threads, 12
for detailed routing and 6 for the ECO's reroute), judged by its own `make
signoff SIGNOFF_ARGS=--record`, which renewed runs/signoff.csv. R17b, beside
it, gave the same figures. Stages that R17 took from R16 are given as R16a.

| Target | Specification | Result | Run |
|---|---|---|---|
| func, SS | 943 ps clk_core, 28 ps setup uncertainty | setup WNS +19.7 ps; hold +24.1 ps, TNS 0 | R17a |
| func, TT | | setup +133.6 ps; hold +19.6 ps, TNS 0 | R17a |
| func, FF | 8 ps hold uncertainty (28 ps between clk_core and clk_cfg) | setup +199.5 ps; hold +6.1 ps, TNS 0 | R17a |
| shift, SS / TT / FF | 10 ns, resets held | setup +6916 / +7081 / +7172 ps; hold as func | R17a |
| capture, SS / TT / FF | 10 ns, resets from the tester | setup +4586 / +4688 / +4744 ps; hold as func | R17a |
| Flow's own final timing | no negative endpoint in any mode at SS, TT or FF | none: setup +14.5 ps at SS, hold +5.0 ps at FF (shift), `reports/7_final_timing.txt` | R17a |
| Flow against sign-off | gap measured on the 20 worst setup endpoints | sign-off 4.4 to 9.2 ps higher, mean 5.4 ps (`scripts/flow_gap.py`) | R17a |
| clk_core register spread | at most 50 ps at SS (closure goal) | 42.5 ps | R17a |
| Port register skew | 47.2 ps of the clk_core mean | 24.1 ps | R17a |
| Clock slew at TT | at most 60 ps | 54.9 ps (70.6 ps in R16a, mended by the clock fix stage) | R17a |
| Hold buffers | a few percent of the cells | 3,551 (4.1% of the cells, final stage) | R17a |
| Electrical | kit limits | no pin over a limit | R17a |
| Power | workload run at TT | 107.2 mW (slot macros 63.2 mW, an estimate on their typical view; clock 13.3 mW; leakage 2.2 mW) | R17a |
| Static IR drop | at most 3% per rail | VDD 17.7 mV (2.52%), VSS 17.9 mV (2.56%), fed on M7 at the north and south edges; an estimate, since the macro current is | R17a |
| Router, DRC, LVS | no violation | detailed route 0 markers, ECO reroute 0 markers without a stubborn-tile pass (4 sessions, 3 of them stopped on DRT-1231), clock fix route 0 markers; DRC 0 in 68 of 336 windows (59,954 markers in 16 rules that stock blocks break too are not judged); LVS clean | R17a |
| Repeatable build | two builds of one commit agree | byte-identical databases, netlist and DEF; identical sign-off figures and runs/signoff.csv | R16a and R16b, R17a and R17b |
| Sustained throughput | at least 3.8 rows per cycle | 3.998 | R17a (bench) |
| Peak throughput | 4.0 rows per cycle | 4.000, the best window of 64 cycles of the workload run | R17a (bench) |
| Rate per partition | bounds from the queue model (specification 5.2) | every bound met at bursts of 32, 64, 96 and 124, seeds 1 to 5, and each partition alone at 96 | R2, fourth run |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass | R17a |
| Netlist checks | equivalence, structure, crossings, gate-level bench | pass on the final netlist | R17a |
| Size | about 50,000 cells, 16 macros | 77,841 cells at synthesis (sign-off's count), 86,525 final, 16 macros (planned size corrected, DR-7) | R17a |
| Die area | at most 33,145 um2 | 159.84 x 207.36 um = 33,144 um2 | R17a |
| Utilization, aspect | 48% start, 1.3 | 51.9% of the core, 1.306 | R17a |
| Grid track share | M7 at most 40%, M6 at most 25% | M7 39.5%, M6 21.3% (M5 50.0%, no limit); one shape per feed pin | R16a, `check_floorplan.py` |
| Pins | M4 and M5 | M5 north and south, M4 west and east | R16a, `check_floorplan.py` |
| Scan chains | at most 600 flops | 24 chains, longest 550 (the scan shift simulation of 678 cycles passes) | R17a |
| Views read back | each view by a consumer | 7 of 8 steps pass: pins, GDS layers, the three SDC files, and the Liberty port checks at SS and TT. At FF the shortest clock-to-output of `scan_out[19]` differs from the block by 5.1 ps against a 5 ps bar, a listed miss; every other port and corner agrees within 4.8 ps. `make views-negatives` rejects 22 of 22 bad inputs | R17a (the same on R16a) |
| Derived kit, GDS | no M8, M9, V7, V8 | removed by `flow/kit/derive_kit.py`; none in the GDS (`check_gds.py`) | R17a |

## Status

Closed: the specification, interface and review table (doc/), the reference,
queue and Murphi models, the full-size RTL, the self-checking bench with its
throughput figures, rate bounds per partition and mutant bar, the derived
kit, constraints for the func, shift and capture modes, the flow from the kit
to the GDS and the views under make, the project's own checks, each shown
failing on a bad input by `make negatives`, the integration notes
(doc/integration.rst), the release notes (doc/release.rst), release 1.0
(commit 570e56a, R15), and the sign-off of release 1.1 (R17a and R17b) in
all three modes. For 1.1: setup closed on the flow's own timing in every mode
and corner, the flow-to-sign-off gap measured, a build that repeats, the
ECO's reroute without the stubborn-tile memory growth, one shape per
feed pin, Liberty views with the shortest and longest clock-to-output, and
the clock slew of the sinks that the tree left far from their driver.

The RTL changed once after its freeze (commit beef2a4, the row count
increment), for the reason that runs/r16_release.rst, section 1, gives from
R15's worst path; function and lag are unchanged.

Open, with reasons:

- No build of the release commit from an empty build folder has run. R17's
  stages up to the ECO ran from 1a83cad, and only the final stages from
  60e4227 (runs/r17_release.rst, section 4). A full rebuild takes about
  three hours.
- `make views-check` passes 7 of 8 steps on R17a's views, as on R16a's: at FF
  the early library's shortest clock-to-output of `scan_out[19]` is 5.1 ps
  from the block's, over the check's 5 ps bar (runs/r16_release.rst, section
  5). The failing step stays in as a listed miss.
- The clock fix stage mends after routing what the tree stage leaves: sinks
  on a branch net 20 to 24 um from its driver. The tree stage itself is
  unchanged.

Known weaknesses, found by reasoning or by probes and not yet resolved:

- The ECO repairs hold to 14 ps at FF on its estimate, and R16's reroute and
  extraction left two ingress inputs at -0.4 ps, behind a clock leaf whose
  delay buffer the reroute drew far from its driver. The hold swap stage
  mends such misses by slower flavours only; a path with no LVT or SLVT cell
  left would stay below its margin and is only reported.
- Global route left hold at -16.7 ps at FF on 209 ingress inputs in R16,
  against -0.8 ps in R15. The ECO repaired them, but the cause at that stage
  has not been traced.
- The hold guard (`hold_setup_guard`, 60 ps) judges setup on each stage's own
  estimate, which at global route is about 15 to 20 ps below the final
  figure, so it keeps more nets from hold buffers there than it needs to.
- The ECO's reroute stopped three times on DRT-1231 at scan pins of untouched
  nets before the session that routed (46.0 minutes in all in R16).
- The early Liberty libraries move each clock-to-output table by one constant,
  the difference between the longest and shortest arrival at the port's own
  load, so their slope against load comes from the late analysis. The
  generator's own refusal of a bad input was shown once in a scratch run and
  is not among the views' bad-input cases.
- Sign-off reads the flow's worst setup endpoints 4.4 to 9.2 ps higher; the
  flow extracts with the M7-cut rules of the derived kit, sign-off with the
  kit's full rules and its own cut resistances. The gap has been measured,
  not traced.
- The ECO's setup repair does not insert or remove buffers, since the resizer
  builds such changes from global routes, which a routed net does not have
  (RSZ-0074). `repair_timing -sequence vt_swap` crashes in the global
  router's callback unless the global router is set up first in the session.
- The denser M5 straps of R15 raised the DRC markers that sign-off does not
  judge (via enclosure and M5.W.2) from 54,098 to 59,712, and 11 GATE.S.1
  markers appeared in one cell. No own check covers those classes.
- No ATPG has been run, so the capture mode's pattern count, fault coverage
  and test time are not known.
- The scan chains are about 45% longer (29.3 mm in R11) since they follow
  the leaf nets.
- The Murphi models were written beside the RTL, not before it, and they clear
  a bitmap bit as commit passes it, one cycle earlier than the RTL does.
- One partition alone runs at four rows per cycle up to bursts of 92 rows.
  Above that its window takes the next burst's rows only as the current burst
  is read, and (L - 92)/4 idle egress cycles follow each burst of L rows
  (3.840 rows per cycle at 96, 3.179 at 124, queue model in R18;
  specification, section 5.2).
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
| `make final` | Clock trees, routing, fill, ECO, clock fix and hold swap stages, final database, GDS, the routed picture and the final timing table (`7_final_timing.txt`: func, shift and capture at SS, TT and FF) |
| `make views` | Hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF (a late library and an early one per corner), netlist, SPEF per corner, SDC per mode |
| `make views-check` | Each view read back by a consumer |
| `make views-negatives` | Each view read-back on a bad input, which it must reject |
| `make signoff` | Everything from the kit on, then `signoff run` and `scripts/project_checks.sh`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make checks` | The project's own checks on the final layout |
| `make negatives` | Each project check on a bad input, which it must reject |
| `make model` | Reference model self-test, sizing and the Murphi checks (outside CI) |

Every stage saves a database under `build/bilby_hpart/` and runs again when
the content of its inputs changes. The thread counts are pinned in the
Makefile: `THREADS` 8 for the stages, `ROUTE_THREADS` 12 for detailed routing
and `ECO_ROUTE_THREADS` 6 for the ECO's reroute. At those counts two builds
of one commit give the same databases: R16a and R16b, run side by side from
clean clones, were byte-identical from synthesis to the final database. The ECO's reroute
runs the router's whole schedule in one session, and `flow/eco_route.sh`
holds each session to 24 GB of address space (`ECO_ROUTE_MEMORY_KB`). A full
R16a reached the ECO's end in 2 hours 16 minutes on 15 cores, with R16b
beside it, and the final stage, views, sign-off and project checks took 49
minutes more.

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
