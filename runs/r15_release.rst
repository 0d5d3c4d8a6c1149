==================================
R15: release run from a clean clone
==================================

R15 is the release run of version 1.0. It rebuilt the frozen RTL (commit
7255b01) with ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit c3877dd with an empty build folder, at the Makefile's pinned thread
counts: 8 for the stages, 12 for detailed routing and 6 for the ECO's
reroute. Every stage ran once, from one commit. The run took 3 hours 6
minutes (11,190 s) and ended SIGNOFF PASS. ``signoff run --release`` then
ran on the same build (section 4).

1. Cause and fix
================

R14 failed on the static VDD drop, 21.4 mV (3.06%) against 21.0 mV. Its
drop map, binned at 10 um, read about 19.5 mV over the middle of the die
and 21.4 mV at one spot (73.9, 77.0 um), in one row segment under some
twenty clock-gate buffers and their delay cells. Every gate that wanted an
early arrival took the same early tap, and each gate buffer was placed at
that tap's pin, so their current (about 0.23 mW in 60 um2, four times the
density around) came through a few rail segments.

The fixes were judged by solving the sign-off's own IR problem (its
instance powers, layer resistances and feed shapes, read from the sign-off's
script) on R14's final database in a scratch session, with the grid rebuilt
and the gate cells moved. The following table gives the worst VDD drop of
each trial.

.. list-table::
   :header-rows: 1

   * - Trial on R14's final database
     - VDD drop
   * - As built, and with the grid rebuilt unchanged
     - 21.4 mV, 21.4 mV
   * - Gate cells moved about 2 um apart
     - 19.9 mV
   * - and M6 every 4.32 um over the logic (about 25.6% of the tracks by count from R14, over the cap)
     - 19.5 mV
   * - and six rail via columns instead of two
     - 19.5 mV
   * - and M5 pairs every 5.184 um / 4.752 um / 4.32 um
     - 19.2 / 19.3 / 17.7 mV

Denser M6 helps little, because the current runs north and south on M5 and
M7, and M7 is at its 40% cap. Two changes went into commit c3877dd:

* M5 straps in 36 pairs every 4.32 um (22.8% metal per net, 50.0% of the M5
  tracks) in place of 28 pairs every 5.616 um (17.7%, 38.9%). The pitch is
  a multiple of the M5 track and of the site, and the pairs are centred on
  the core. M5 was 28% used at R14's global route.
* The tree stage sets out the clock-gate buffers and delay cells that sit
  within 3 um of each other on a grid of 2.16 by 1.08 um, five columns
  wide, before legalisation (``spread_gate_cells`` in ``flow/cts.tcl``). In
  R15 it set out 55 cells from 5 spots, the largest holding 20.

2. Flow
=======

The following table gives R15's stages (``real`` time of each log) against
R14.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - R15
     - R14
   * - Synthesis
     - 2.0 min
     - 77,808 cells
     - 77,808 cells
   * - Grid
     - 1.7 min
     - M5 50.0%, M6 21.3%, M7 39.5% of the tracks
     - M5 38.9%, M6 21.3%, M7 39.5%
   * - Global placement to detailed placement
     - 18 min
     - setup +2.3 ps at SS; routing overflow estimate 27.6 (713 tiles)
     - +2.9 ps; 15.3 (448 tiles)
   * - Tree and its repair
     - 10.5 min
     - 1,511 hold buffers, clk_core register spread 38.6 ps at SS
     - 1,707, 48.4 ps
   * - Global route and repair
     - 9.1 min
     - no overflow, M5 31.8% used; setup -26.2 ps at SS, hold -0.8 ps at FF
     - no overflow, 27.9%; -7.6 ps, +6.5 ps
   * - Detailed route, 12 threads
     - 31.3 min
     - 0 markers after 9 passes (38,436 after the first), at most 13.2 GB
     - 0 markers (36,872 after the first), 35.0 min
   * - ECO
     - 61.6 min
     - setup -10.7 ps before it; 25 early leaves delayed, 1,581 cells added
       and 11 resized, setup +15.6 ps and hold +14.0 ps on the estimate;
       reroute of 3,022 nets in 54.9 min
     - -30.8 ps before; 52 leaves, 1,357 cells; +17.7 ps; 30.1 min
   * - Final stage, GDS, views
     - 14 min
     - setup -5.0 ps at SS on 14 endpoints, hold +8.4 ps at FF, 86,518
       cells with 3,662 hold buffers (4.2%)
     - +17.3 ps, +6.0 ps, 86,536 cells, 3,590
   * - ``signoff run`` and project checks
     - about 38 min
     - SIGNOFF PASS; project checks 5 of 5
     - SIGNOFF FAIL on ir; 5 of 5

The ECO's reroute ran six attempts. The first three stopped at once on
DRT-1231 (a scan enable pin without an access point), and the script
rerouted those nets from scratch each time. The three sessions after them
ended at 86, 5 and 0 markers, and none reached a stubborn-tile pass.

3. Sign-off
===========

The run ended as follows (``build/signoff/bilby_hpart``)::

   PASS  slack        54 of 54 items passed, 525 s
   PASS  ir           2 of 2 items passed, 1349 s
   SIGNOFF PASS bilby_hpart: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in the clone, which has no locked copy beside it.
``signoff lock`` passes in the project. Record was renewed by ``--record``,
and ``runs/signoff.csv`` holds R15's figures. The following table gives
R15's figures against R14's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R14
   * - func setup WNS at SS / TT / FF
     - +0.6 / +130.7 / +196.7 ps, TNS 0
     - +24.0 / +153.9 / +215.7 ps
   * - func hold WNS at SS / TT / FF
     - +21.7 / +17.7 / +7.8 ps
     - +27.1 / +14.5 / +6.2 ps
   * - shift setup WNS at SS / TT / FF
     - +6941 / +7099 / +7179 ps
     - +6923 / +7089 / +7180 ps
   * - capture setup WNS at SS / TT / FF
     - +4535 / +4675 / +4748 ps, hold as func
     - +4526 / +4643 / +4709 ps
   * - clk_core register spread, port register skew, clock slew at TT
     - 40.3 ps, 25.2 ps, 39.4 ps
     - 41.8 ps, 22.8 ps, 57.5 ps
   * - IR drop, VDD and VSS (estimates)
     - 18.0 mV (2.57%), 18.5 mV (2.65%)
     - 21.4 mV (3.06%, fails), 20.6 mV (2.94%)
   * - Power at TT (slot macros, clock, leakage), an estimate
     - 107.1 mW (63.2, 13.2, 2.2)
     - 107.2 mW (63.2, 13.3, 2.2)
   * - Router markers, DRC, LVS
     - 0, 0 (68 of 336 windows), clean
     - 0, 0, clean
   * - Cells final, hold buffers, utilization
     - 86,518, 3,662 (4.2%), 51.9%
     - 86,536, 3,590 (4.1%), 51.9%
   * - Wire length
     - 711,653 um
     - 710,658 um

The worst VDD point is now at ``clkbuf_6_14_0_clk_core_regs`` (63.45,
97.47) and the worst VSS point at ``clk_core_gate_buffer_31`` (82.43,
103.68), both near mid-die, with 3.0 mV and 2.5 mV left to the limit.

The setup margin at SS is 0.6 ps, on the counter loop from
``u_ingress.input_keep[6]_reg`` to ``u_config_registers.rows_in[27]_reg``.
The flow's own final timing, on its own extraction, reads this path at
-5.0 ps and nine paths from ``m_axis_tready`` into the egress data
registers at up to -4.2 ps (``7_final_setup.txt`` and
``scripts/worst_paths.tcl`` on ``7_final.odb``, 14 endpoints in all).
There the launch leaf, behind the ingress input gate and two delay cells
from the tree stage, arrives 77 ps after the capture leaf at SS. Sign-off's
extraction and timing pass these paths, and sign-off decides.

The DRC deck's markers in rules that stock blocks break too, which sign-off
does not judge, rose from 54,098 in 15 rules to 59,712 in 16. The via
enclosure classes (V2.M3, V4.M5, V5.M6) and M5.W.2 grew with the M5
straps, and 11 GATE.S.1 markers appeared in one cell at (86.6, 170.1).

The scan shift simulation passed on all 24 chains (12,721 flops, longest
550, 678 cycles), and the four-state, layout-target, clock-target and GDS
layer checks passed.

4. Release run and views
========================

``signoff run signoff/bilby_hpart.toml --release -D build=build -j 8 --out
build/signoff/release`` ran in the clone after the ``--record`` run, from
18:36 to 19:03 UTC, and ended as follows::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bilby_hpart: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, and its figures equal those of
the ``--record`` run. Lock is again not applicable in the clone.

``make views-check`` read R15's views back, and 5 of its 8 steps passed:
the pins, the GDS layers and the func, shift and capture SDC. The port
checks at SS, TT and FF fail only on the outputs' shortest clock-to-output,
since the model gives each output its longest arc (156.8 ps at
``m_axis_tvalid`` at SS, 107.3 ps at TT, 78.5 ps at FF). ``make
views-negatives`` ran on R15's views, and each read-back rejected its bad
input in all 21 cases.

5. Still open
=============

* The setup margin at SS is 0.6 ps at sign-off, and the flow's own final
  timing reads -5.0 ps, so a rebuild that differs after placement can miss.
* The flow repeats exactly only up to placement (R14 and R14a).
* The ECO's reroute relies on ending before the stubborn-tile passes. The
  cause of their memory growth is inferred from the log only.
