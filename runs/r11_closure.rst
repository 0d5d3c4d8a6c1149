=====================================================
R11: clock tree by gated branch, hold by class, route
=====================================================

R11 runs the frozen RTL (commit 7255b01, synthesis netlist of R9) through the
flow of commit 8ef06be, from the floorplan on, in ``build/r11`` at 4 threads
(8 for detailed routing). It is the first run of the closure, which fixes the
classes of violation left by R10 at their causes. The bench, model and
specification changes of commit 80ebcf6 (rate test, corrected queue model)
need no flow run, and are recorded in R2, fourth run.

1. Clock tree
=============

R10's clk_core registers spread over 100.9 ps at SS after routing. Read at the
tree stage of R9 (placement parasitics), the register tree proper spread over
only 21 ps (364 to 385 ps). The rest came from the gated branches. The
ingress input and skid gates each drive about 300 registers along the whole
north edge and in the south, and the tree builder balanced those branches
only roughly: their leaves spread over 35 and 38 ps, and the two registers
of the open clock items hung on branch nets at 303 and 340 ps. The lane hash
gates' branches sat up to 25 ps late against the register mean, since the
tap nets of the register tree lie some 45 ps apart.

The tree stage (``flow/cts.tcl``) now does the following after the tree
builder:

* Sink clusters are 20 registers of at most 9.4 um, the diameter that holds 20
  registers at the density of the sparser quarter of the 10 um bins that hold
  registers (0.290 per um2). The stock value was 50 um.
* The tree's non-default rule keeps double width and spacing on M4 to M7 only.
  On M1 to M3 it falls back to the layer's own rule, since there it only
  crowded the rails (231 of 272 markers of the R10 ECO reroute).
* Every sink on a branch net moves to the nearest leaf net below that branch
  (14 on clk_core, 1 on clk_nb).
* The early leaves of each gated branch get delay buffers up to the branch's
  latest leaf (111 buffers on 12 branches).
* Each clock gate is trimmed to its wanted arrival: a gate more than half a
  buffer late moves to a tap one step early, and an early gate gets delay
  buffers ahead of its own buffer (11 buffers).

The following table gives the clk_core register arrival at SS from the
stage reports, before and after.

.. list-table::
   :header-rows: 1

   * - Stage, parasitics
     - R10 (R9 route)
     - R11
   * - Tree stage, placement estimate
     - 302.7 to 414.9 ps, spread 112 ps
     - 367.1 to 408.7 ps, mean 382.2 ps, spread 41.6 ps
   * - Global route, after repair
     - not reported
     - 379.6 to 423.0 ps, mean 396.0 ps, spread 43.4 ps
   * - Extracted, final
     - 292.3 to 393.2 ps, mean 366.6 ps, spread 100.9 ps
     - see section 5

2. Hold
=======

R10 carried 7,070 hold buffers (8.0% of the cells). Classed by what each one
delays (``hold_buffer_classes`` on R10's final database), they were 3,164 on
inputs, 2,842 on scan shift paths, 39 on macro inputs and 1,025 between
registers. The classes have different causes.

* Inputs. The inputs have no minimum delay, so an input that reaches a
  register through its port buffer and a short wire misses hold by up to
  54 ps at FF. The port buffer is now a hold cell sized to the miss
  (``input_delay_cells``): 762 HB4, 118 HB3 and 1 HB2 of 881 port buffers,
  each added 30.6, 21.0 and 12.3 ps at FF on the first port.
* Scan shift. All 720 shift endpoints that missed hold on the tree of the R9
  placement ran between flops on different leaf nets, most of them less than
  5 um apart. A path across two leaf nets shares little clock path, so the
  derates and the skew made it miss. Each chain is now restitched to visit the
  flops of one leaf net in a row (``reorder_chains``, report
  ``5_1_scan_reorder.txt``): the leaf changes along the chains fell from 4,792
  to 1,359, and the chains grew from 20.2 to 29.3 mm.
* Macro inputs. The macro clocks lead the register mean by 45 ps (30 before),
  which meets the macros' 50 ps of hold on all but a handful of pins.
* Register to register. These follow the skew of section 1.

The tree stage's hold margin is 4 ps (12 before). On R9 the worst hold at FF
moved by 19 ps between the tree estimate and the global route estimate, and
global routing repairs hold again at 8 ps.

The following table gives the hold endpoints below the margin at FF before
repair, by class, and the hold buffers by class after repair.

.. list-table::
   :header-rows: 1

   * - Class
     - R10 endpoints, tree stage (margin 12 ps)
     - R11 endpoints, tree stage (margin 4 ps), before and after input cells
     - R11 endpoints, global route (margin 8 ps)
     - R10 buffers
     - R11 buffers, tree stage
     - R11 buffers, global route
   * - input
     - 885
     - 884, 352
     - 246
     - 3,164
     - 708
     - 963
   * - shift
     - 1,983
     - 216
     - 188
     - 2,842
     - 266
     - 460
   * - macro
     - 321
     - 4
     - 3
     - 39
     - 0
     - 0
   * - register
     - 646
     - 165
     - 100
     - 1,025
     - 184
     - 281
   * - total
     - 3,835
     - 1,269, 737
     - 537
     - 7,070 (8.0%)
     - 1,158 (1.4%)
     - 1,704 (2.0%)

The R10 endpoint counts were read on R9's tree database before its setup
repair, by the same classing in a scratch session, not by the flow.

3. Routing
==========

Global routing ended with no overflow (``5_2_grt.txt``). Its incremental pass
after repair stopped once with GRT-0116 on the first attempt, and now may
leave overflow, since the full route after it judges it. After repair the
global route estimate gave setup -43.7 ps at SS (TNS -258.2 ps, 23
endpoints) and hold -3.6 ps at FF. The worst class ran through repeaters that
the fan-out limit of placement had made BUFx2 and BUFx3 on 19 to 32 loads
(crossbar and egress). Detailed routing took 71 minutes on 8 threads and
ended with 0 markers (37,480, 8,515, 7,458 and then down to 0 over the
passes, as in R9). The usage map is ``r11_congestion.png`` (99th percentile
of usage over capacity 76%), and the placement by unit is
``r11_place_units.png``.

4. ECO
======

Extracted after routing (``6_eco_before.txt``), setup missed by 33.6 ps at SS
(TNS -272.5 ps, 38 endpoints), hold by 3.7 ps at FF (25 endpoints), and 62
pins exceeded the kit's 320 ps slew limit, all on the nets of four BUFx2
fan-out repeaters and one AO21x2. ``scripts/worst_paths.tcl`` on that
database gave the following classes of the ten worst endpoints.

.. code-block:: text

   class                                                             paths  worst ps
   u_egress_port to u_egress_port                                        2     -33.6
   u_write_crossbar to u_write_crossbar                                  7     -15.6
   port m_axis_tready to u_egress_port                                   1     -12.4

The first ECO run stopped with RSZ-0074 when the setup repair tried to remove
a fan-out repeater; buffer removal is now skipped as buffering is. The second
added 174 hold buffers, resized 28 cells (8 up, 20 to another flavour),
cloned 1 and swapped pins on 3, for +15.8 ps at SS and +5.1 ps at FF on the
estimate. Its reroute of 383 nets fell from 967 markers to 7 in eight passes
and then stalled between 7 and 20; it ended after 20 passes and 26.4 minutes
with 20 markers (7 shorts, 7 corner spacing, 2 metal spacing, 4 end-of-line),
in the dense ingress rows at the north edge and beside the configuration
registers. The final stage (``7_final.txt``) reads +10.9 ps at SS (TNS 0) and
+3.9 ps at FF, clk_core spread 43.2 ps at SS, 84,600 cells with 1,884 hold
buffers (2.2%) and 512 SLVT (0.6%), and 65 pins over the slew limit.

A trial reroute of the 31 nets of those markers in a fresh session
(scratch, not in the flow) was running at this record's writing.

5. Sign-off
===========

The first ``make signoff`` on R11 was stopped after eleven checks: ``make``
exports the flow's TEST_CONTROLS_FREE, which reached ``signoff run``, and
``constraints/func.sdc`` then leaves scan_en and test_mode free. The
crossings check therefore failed on 3,954 paths from test_mode and on the
reset bypass behind it. The Makefile now clears the variable for sign-off,
CI and ``make test``.

The second run (``make signoff BUILD=build/r11 THREADS=10``, folder
``build/r11/signoff/bilby_hpart``, not recorded) ended SIGNOFF FAIL: 23
checks pass, and routing, drc, lvs, slack, clocks and electrical fail. The
following table gives its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R10
   * - func setup WNS at SS / TT / FF
     - +16.3 / +152.3 / +217.6 ps
     - +18.9 / +142.5 / +188.5 ps
   * - func hold WNS at SS / TT / FF
     - +8.8 / +2.6 / -3.9 ps (13 endpoints at FF, clk_nb inputs)
     - +17.2 / +9.4 / +4.0 ps
   * - shift setup WNS at SS / TT / FF
     - +6947 / +7094 / +7164 ps
     - +6992 / +7115 / +7171 ps
   * - Clock skew (sign-off), port register skew
     - 42.4 ps, 25.4 ps
     - 100.9 ps, 73.8 ps
   * - Clock slew at TT
     - 71.9 ps, 4 pins over 60 ps
     - 76.3 ps, 6 pins
   * - Router markers, DRC, LVS shorts
     - 20, 1 (M3 corner spacing), 7
     - 0, 0, 0
   * - Pins over the 320 ps slew limit at SS
     - 26
     - 0
   * - IR drop, power at TT
     - 20.4 mV (2.91%), 106.3 mW
     - 19.2 mV (2.74%), 105.4 mW
   * - Cells, utilization, die
     - 84,600, 51.1%, 33,144 um2
     - 88,408, 51.7%, 33,144 um2

Port register skew passes, so its pending row is removed. Clock slew misses
only on the lane-0 register that the tree builder hung on a distant leaf
(section 6). The routing, drc and lvs failures are the 20 markers of the
ECO's reroute, the slew failures the four BUFx2 repeaters, and the hold
misses inputs of clk_nb, where sign-off read up to 9 ps less hold than the
ECO had left at its 5 ps margin.

6. Still open after R11
=======================

* A register far from its leaf cluster. The tree builder put
  ``g_lane[0].u_hash_lane.hash_partition[1]_reg`` (at 84.6, 113.8 um) on a
  leaf net whose other 13 sinks lie at 31 to 37 um and 174 to 187 um, so its
  clock pin sees 72 ps at TT. The tree stage moves sinks off branch nets, but
  does not yet give such a stray sink a leaf buffer of its own.
* Repeater drive. The fan-out limit of 32 at placement was met with BUFx2 and
  BUFx3 repeaters. Their drive should be chosen at placement.
* The ECO's reroute stall. A trial reroute (scratch, not in the flow) of the
  31 nets of the 20 markers in a fresh session cleared them in four passes
  (111, 10, 2, 0), in 28.5 minutes at 4 threads. The ECO's route step now
  does the same: when markers remain, their nets lose their wires and the
  step runs again in a new session (R12).
* Scan chain reports. The project's scan shift check failed on chains 3,
  12, 22 and 23: the tree stage's chain trace stopped where a repair buffer
  sat between two flops, so ``5_1_scan_chains`` listed only the first part
  of those chains (279, 227, 386 and 130 flops), and the reorder worked on
  that part alone. The chains in the netlist are whole (550, 549, 514 and
  514 flops; 0 of 12,721 scan flops off chain) and shifted without a
  mismatch. The trace now follows buffers and reorders each buffered segment
  on its own. A report written by the corrected trace from R11's final
  database (scratch, not the flow's) made the check pass: 24 chains, 12,721
  flops, 678 shift cycles.
* Stray sinks. The tree stage now gives a sink more than 30 um from the
  median of its leaf's sinks a BUFx4 of its own, driven from the net above
  the leaf (``stray_sinks``). Run on R11's tree database in a scratch
  session, it found 36 such sinks (the ingress last and lane registers among
  them) and took the slew at ``g_lane[0].u_hash_lane.hash_partition[1]_reg``
  from 87.9 to 16.8 ps at SS on the placement estimate. Its effect on the
  arrivals was not measured, and no flow run has used it.

7. R12: the ECO again on R11's route
====================================

R12 runs the ECO stage of commit 1fe150e and the final stage by hand
(``ECO_STEP=extract``, ``repair``, then ``FINISH_STEP=final``, with the make
flow's environment and ``build/r12``, a copy of ``build/r11`` up to fill),
since a stage's stamp holds its folder's paths and ``make`` in a copied
folder starts again from the floorplan. Its repair sized up the four BUFx2
repeaters (the AO21x2 was left), added 698 cells, mostly hold buffers for
the 10 ps margin, and resized 29, for +15.8 ps at SS and +10.0 ps at FF on
the estimate. The first route attempt on 1,421 nets stalled at 44 to 78
markers over 20 passes. The second, in a new session with the 108 nets of
those markers unrouted, went 472, 27, 12, 4, 4 and 0: the reroute ended with
0 markers after 71.5 minutes in two attempts (``6_eco_route.txt``).

The final stage (``7_final.txt``) reads setup +10.7 ps at SS (TNS 0) and
+213.6 ps at FF, hold +21.0 ps at SS and +5.0 ps at FF, clk_core spread
43.3 ps at SS, 85,117 cells with 2,401 hold buffers (2.8%) and 512 SLVT
(0.6%), utilization 51.2%, and 2 pins over the slew limit (the AO21x2's
net). The GDS, the views and a sign-off run of R12 were not made.
