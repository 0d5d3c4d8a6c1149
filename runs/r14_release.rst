==================================
R14: release run from a clean clone
==================================

R14 is the release run of version 1.0. It rebuilt the frozen RTL (commit
7255b01) with ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 1784b37 with an empty build folder, at the Makefile's pinned thread
counts: 8 for the stages, 12 for detailed routing and 6 for the ECO's
reroute. During global routing, before the ECO stage began, the clone was
moved to commit baf589e, whose only change is the reroute's last pass
(``flow/eco.tcl``), which no earlier stage reads. Every stage ran once. The
run took 2 hours 18 minutes (8,284 s) and ended SIGNOFF FAIL on the VDD
drop alone, so no release was tagged. Earlier attempts stopped in the ECO's
reroute, killed when the router ran the machine's 47 GB out of memory
(section 1).

1. ECO reroute out of memory
============================

The first attempt (clean clone of commit 574f819, empty build folder)
reached detailed routing with 0 markers in 60 minutes. Its ECO delayed 38
early clk_core leaves with 38 delay buffers, added 1,317 hold buffers and
one slew buffer, and left 2,571 nets to route again, with setup +17.5 ps at
SS and hold +14.0 ps at FF on the estimate. The reroute session then ran
the following passes at 12 threads.

.. list-table::
   :header-rows: 1

   * - Pass
     - Mode
     - Markers after it
     - Memory
   * - 0 to 3
     - optimization
     - 2,063, 177, 155, 91
     - 12.4 to 14.0 GB
   * - 4 to 7
     - guide tiles
     - 84, 84, 83, 83
     - 13.3 GB
   * - 8
     - stubborn tiles
     - killed at 60% of the pass
     - 47.0 GB

The router turns to stubborn tiles once a guide-tile pass changes nothing.
In that mode it rips up every net in a tile, and the reroute had cleared the
guides of every net that kept its wires, so that the router would leave them
in place. At 6 threads memory grew by about 7 GB a minute until the kernel killed the
process (``make`` error 137). R13's first ECO run had met the same limit in
its twelfth pass.

Two changes were tried on the same build before the final one. Both read
the same patched database, so their passes 0 to 5 repeated the markers
above.

.. list-table::
   :header-rows: 1

   * - Commit
     - Reroute setting
     - Result
   * - 8000e2f
     - 8 passes at 12 threads
     - pass 6 ran on stubborn tiles and was stopped at 45 GB
   * - 1784b37
     - 6 passes at 6 threads, up to 6 sessions
     - pass 6 ran on stubborn tiles, grew to 47 GB and was killed by the
       kernel
   * - baf589e
     - sessions end after pass 4, at 6 threads, up to 6 sessions
     - 84, 3 and 0 markers in three sessions, 38.1 minutes, at most 13 GB
       (run by calling ``flow/eco_route.sh`` on that build)

The memory of a stubborn-tile pass did not follow the thread count. The
reroute sessions now end after pass 4 (``eco_route_passes``), before any
stubborn pass, and the markers left are routed again in a new session of
their own (``flow/eco_route.sh``), where only the tiles of those nets
remain.

2. Flow
=======

The following table gives R14's stages (``real`` time of each log).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 1.4 min
     - 77,808 cells (sign-off's synthesis gives the same count)
   * - Global placement to detailed placement
     - 14 min
     - ``4_place.odb`` equal, byte for byte, to that of both earlier
       attempts
   * - Tree and its repair
     - 9.5 min
     - 1,707 hold buffers
   * - Global route and repair
     - 9.1 min
     - no overflow, setup -7.6 ps at SS, hold +6.5 ps at FF, 2,286 hold
       buffers
   * - Detailed route, 12 threads
     - 35.0 min
     - 0 markers after 9 passes (36,872, 8,761, 7,241, 813, 96, 16, 12,
       12, 0)
   * - ECO
     - 34.6 min
     - 52 early leaves delayed with 52 buffers, 1,357 cells added and 12
       resized, setup +17.7 ps and hold +14.0 ps on the estimate; reroute
       of 2,559 nets in three sessions (91, 6 and 0 markers), 30.1 min
   * - Final stage, GDS, views
     - 4 min
     - setup +17.3 ps at SS, hold +6.0 ps at FF, 86,536 cells with 3,590
       hold buffers (4.1%), clk_core register spread 40.9 ps at SS
   * - ``signoff run`` and project checks
     - about 35 min
     - SIGNOFF FAIL on ir; project checks 5 of 5

The databases after placement differ between R14 and R14a, the build of
the first attempt (``5_cts.odb`` differs, and the detailed router's
marker counts differ from the first pass), although their inputs and thread
counts are equal, so the flow repeats exactly only up to placement.

3. Sign-off
===========

The run ended as follows (``build/signoff/bilby_hpart``)::

   FAIL  ir           1 of 2 items passed, 964 s
           fail drop/VDD: 3.06 % (at most 3), 21.4 mV at clkbuf_1_0_0_clk_core_regs (73.926, 76.95)
   SIGNOFF FAIL bilby_hpart (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in the clone, which has no locked copy beside it;
``signoff lock`` in the project passes. Record was renewed by ``--record``,
and ``runs/signoff.csv`` now holds R14's figures, since the capture mode
adds timed endpoints and exceptions. ``signoff run --release`` was not run,
since the ordinary run already fails. The following table gives R14's
figures against R13's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R13
   * - func setup WNS at SS / TT / FF
     - +24.0 / +153.9 / +215.7 ps, TNS 0
     - +12.4 / +132.8 / +199.2 ps
   * - func hold WNS at SS / TT / FF
     - +27.1 / +14.5 / +6.2 ps
     - +21.0 / +10.0 / +3.9 ps
   * - shift setup WNS at SS / TT / FF
     - +6923 / +7089 / +7180 ps
     - +6948 / +7087 / +7161 ps
   * - capture setup WNS at SS / TT / FF
     - +4526 / +4643 / +4709 ps, hold as func
     - not a sign-off mode
   * - clk_core register spread, port register skew, clock slew at TT
     - 41.8 ps, 22.8 ps, 57.5 ps
     - 45.6 ps, 29.1 ps, 42.2 ps
   * - IR drop, VDD and VSS
     - 21.4 mV (3.06%, fails), 20.6 mV (2.94%)
     - 20.7 mV (2.96%), 20.2 mV (2.88%)
   * - Power at TT (slot macros, clock, leakage)
     - 107.2 mW (63.2, 13.3, 2.2), an estimate
     - 107.0 mW (63.2, 13.2, 2.2)
   * - Router markers, DRC, LVS
     - 0, 0 (68 of 336 windows), clean
     - 0, 0, clean
   * - Cells final, hold buffers, utilization
     - 86,536, 3,590 (4.1%), 51.9%
     - 86,463, 3,610 (4.2%), 51.9%
   * - Wire length
     - 710,658 um
     - 710,376 um

The worst VDD drop lies beside the clk_core root buffers near the middle of
the die (R13: 20.7 mV at ``clk_core_gate_buffer_15``, 0.3 mV from the
limit), the point farthest from the feed points at the north and south
edges. Power grew by only 0.2 mW from R13, and what moved the drop by
0.7 mV has not been analysed. The
grid's M6 share is 21.3% against the limit of 25%, which leaves room for
denser M6 straps; that needs a new grid and a full run, which has not been
made.

The views of R14 were read back by ``scripts/views/check_views.sh`` (the
``views-check`` recipe, called directly since the sign-off stage ended make
with an error): 5 of 8 steps pass (pins, GDS layers and the func, shift and
capture SDC). The port checks at SS, TT and FF fail only on the outputs'
shortest clock-to-output, up to 158.3 ps at ``m_axis_tvalid`` at SS, since
the model gives each output its longest arc only. ``make views-negatives``
was not run on R14's views.

The scan shift simulation passed on all 24 chains (12,721 flops, longest
550, 678 cycles), and the four-state, layout-target, clock-target and GDS
layer checks passed.

4. Still open
=============

* The VDD drop misses its limit by 0.4 mV, so R14 is not signed off and
  version 1.0 is not tagged.
* The ECO's reroute relies on ending before the stubborn-tile passes; the
  cause of their memory growth is inferred from the log only.
* R14 did not run from one commit (see the opening paragraph), and the
  flow repeats exactly only up to placement.
