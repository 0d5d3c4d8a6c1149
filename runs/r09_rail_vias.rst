===================================
R9: narrow via stacks to the M5 straps
===================================

R9 repeats R8 with one change to the grid, made for the detailed-routing
stall of R8: each via stack from the M2 rails to the M5 straps is kept to two
cut columns (``rail_via_columns``), instead of cuts across the whole 0.984 um
strap. Everything else, the frozen RTL and the outline included, is as in R8.
It is built in a folder of its own with ``make BUILD=build/r9 THREADS=8``.

1. Static drop at the floorplan
===============================

``flow/ir_estimate.tcl`` on the R9 grid, with currents estimated as in R5
(114.9 mW on the frozen netlist, against 114.6 mW in R5), gives the figures in
the following table.

.. list-table::
   :header-rows: 1

   * - Rail
     - R5 grid
     - R9 grid
     - Budget
   * - VDD
     - 18.98 mV
     - 19.45 mV (2.78%)
     - 21 mV
   * - VSS
     - 18.15 mV
     - 19.57 mV (2.80%)
     - 21 mV

The narrower stacks cost up to 1.4 mV and leave about 1.4 mV of margin, on an
estimate that still treats each macro as one supply node (R5). The M6 and M7
track shares are unchanged, 21.3% and 39.5%.

2. Placement
============

Timing-driven placement on the R9 grid (22 minutes on 8 threads) gives the
figures in the following table, beside R8's. Timing is at SS with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - Setup WNS / TNS, func
     - +1.1 ps / 0
     - +1.0 ps / 0
   * - Setup WNS, shift
     - +4629 ps
     - +4593 ps
   * - Placed cells
     - 80,330
     - 80,288
   * - Utilization
     - 49.4%
     - 49.4%
   * - Global placement overflow
     - 0.0985
     - 0.0999

3. Clock trees
==============

After the tree and repair (``reports/5_1_cts.txt``, placement parasitics),
setup is at -1.7 ps (TNS -1.8 ps) at SS and +217.1 ps at FF, and hold at
+10.2 ps at FF and +18.4 ps at SS. Repair added 6,754 hold buffers, for
88,081 cells, 51.7% utilization and 0.2% SLVT.

4. Global routing
=================

The first global route of each run, before repair, is compared in the
following table (resource in global-routing track units, from the router's
final congestion table).

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - M3 resource
     - 690,203
     - 986,430
   * - M3 usage
     - 52.5%
     - 43.7%
   * - M2 usage
     - 41.1%
     - 39.4%
   * - M5 usage
     - 33.9%
     - 26.5%
   * - Overflow
     - 0
     - 0
   * - Setup WNS / TNS at SS, before repair
     - -68.5 / -5,035 ps
     - -31.8 / -3,009 ps
   * - Hold WNS at FF, before repair
     - -10.4 ps
     - -8.6 ps

The narrow stacks give M3 43% more routing resource. Usage on M3 and M5 falls,
and the wire length falls from 893,646 um to 855,243 um.

After repair and the second full global route, R9 ends the stage with no
overflow, setup at -24.4 ps (TNS -394.4 ps, 32 clk_core endpoints) at SS and
+168.1 ps at FF, hold at +8.0 ps at FF and +21.1 ps at SS, 88,408 cells with
7,070 hold buffers, 51.7% utilization and 0.3% SLVT. Setup after repair is
13 ps worse than R8's -11.3 ps, although it started 37 ps better, and the
worst paths start at the input ``m_axis_tready`` and end on the egress
data registers. The ready input fans out to about 300 registers through two
levels of BUFx5, and a hold buffer on the input adds 32 ps to the path.

5. Detailed routing
===================

Detailed routing of R9 on 8 threads (``make route BUILD=build/r9``) ends with
no violation after nine passes and 60 minutes, where R8 stalled above 33,000.
The violation count after each pass is given in the following table.

.. list-table::
   :header-rows: 1

   * - Pass
     - R8
     - R9
   * - 0
     - 80,612
     - 36,143
   * - 1
     - 34,360
     - 7,963
   * - 2
     - 33,644 (stopped)
     - 7,350
   * - 3
     - -
     - 654
   * - 4
     - -
     - 122
   * - 5 to 8
     - -
     - 17, 1, 1, 0

The routed design has 694,474 um of wire and 948,293 vias. Before the last
passes the M2 end-of-line keep-out markers were still the largest group
(3,297 of 7,350 after pass 2), and they cleared with the rest.
