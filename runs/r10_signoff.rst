==========================================
R10: routed R9 design, ECO and sign-off
==========================================

R10 takes the detailed route of R9 (``build/r9``, RTL of commit 7255b01, grid
of commit b3cbbf5) through fill, the ECO, the final database, the GDS, the
hand-off views and two full sign-off runs. The flow stages after routing are
those of commit fafbb77 and later, as named below. Every stage ran on 8
threads.

1. ECO
======

Extracted after routing (``reports/6_eco_before.txt``), the design missed
setup by 34.2 ps at SS (TNS -804.0 ps, 61 clk_core endpoints) and held +3.3 ps
of hold at FF. The worst paths run from the input ``m_axis_tready`` to the
egress data registers.

Two ways of repair failed first. The general repair (resizing, two hold
buffers and a reroute of the touched nets), tried on a copy of the route made
at 4 threads, stalled in detailed routing at 161 markers, all metal spacing on
M1 and M2. ``repair_timing -sequence vt_swap`` stopped with a segmentation
fault in the global router's callback. The ECO stage therefore swaps the cells
of each failing path to SLVT itself. The flavours share one layout, so no wire
is touched. 71 swaps gave +12.6 ps at SS with hold unchanged (commit fafbb77).

2. Final database
=================

The final stage (``reports/7_final.txt``) gives the figures in the following
table, with parasitics extracted from the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS / TNS
     - +12.6 ps / 0
     - +180.7 ps / 0
   * - Hold WNS
     - +16.8 ps
     - +3.3 ps
   * - clk_core register arrival, mean and spread
     - 366.6 ps, 100.9 ps
     - 220.3 ps, 69.3 ps

The design has 88,408 cells (80,835 LVT, 321 SLVT, 7,252 RVT) with 7,070 hold
buffers, 694,475 um of wire and 948,293 vias. The GDS streams in 16 s, and the
views (LEF abstract, Liberty at SS and at FF in separate sessions, netlist,
SPEF and SDC) build from it.

3. First sign-off run
=====================

``signoff run signoff/bilby_hpart.toml -D build=build/r9 -j 10 --record``
(folder ``build/signoff/r9``) judged the final database of section 2 with the
bench of commit 3bb2c4a.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 423 s
     fail hold/shift/SS: -0.050042 ns (at least 0), rst_core_n to u_core_reset_sync.sync_stage_1_n_reg/D;
          3 of 26768 endpoints miss, by 0.09376 ns in all
   FAIL  clocks       17 of 22 items passed, 2183 s
     fail port_skew/func/SS/clk_core: 0.073759 ns (at most 0.04715), u_ingress.input_last_reg/CLK at 0.2891, mean 0.3628
     fail slew/func/TT: 76.266 ps (at most 60), u_ingress.input_last_reg/CLK; 6 of 12721 pins over
   SIGNOFF FAIL bilby_hpart (not signed off): 26 passed; failed: slack, clocks

Every other check passed: function (bench, coverage, mutants, gate-level
simulation, equivalence, RTL proof), structure, crossings, placement, macros,
grid, routing, parasitics, electrical, power, ir, drc and lvs. The figures per
mode and corner are given in the following table (ns, from ``report.json``).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func, SS
     - +0.0189
     - 0
     - +0.0172
   * - func, TT
     - +0.1425
     - 0
     - +0.0094
   * - func, FF
     - +0.1885
     - 0
     - +0.0040
   * - shift, SS
     - +4.6182
     - 0
     - -0.0500 (3 endpoints, -0.094 in all)
   * - shift, TT
     - +4.7105
     - 0
     - -0.0435
   * - shift, FF
     - +4.7626
     - 0
     - -0.0392

Power on the workload run at TT is 105.4 mW, of which the slot macros take
63.2 mW, clock 11.1 mW and leakage 2.2 mW. The static drop is 19.2 mV (2.74%)
on VDD and 19.1 mV (2.73%) on VSS against 3%, fed over the 192 M7 pin shapes
of each rail at the north and south edges. DRC found no violation in the 68
windows that it drew (54,005 markers in 15 rules that stock blocks break too
are not judged), LVS traced every net with no open or short, and the router's
checker found no violation.

4. Reset paths in shift
=======================

The three hold misses in shift run from the reset pins into the first stage
of each reset synchronizer. The pins were timed as ordinary tester inputs,
while shift ignores the D pins and the tester must hold every reset
deasserted through shift, as the scan shift bench does. ``constraints/shift.sdc``
now holds the three resets at 1 by case analysis. ``--only
slack,sdc,constrained,exceptions`` (folder ``build/signoff/r9_shift``) then
passed all 36 slack items.

5. Clock pins with a slow edge
==============================

The tree builder hung ``u_ingress.input_last_reg`` and
``u_ingress.skid_last_reg`` on the first branch net below their clock gates,
beside the leaf buffers. There they see 99 ps and 91 ps of slew at SS and an
arrival 74 ps before the clk_core mean, which fails the port register skew.
The four hash_partition registers of lane 0 sit on leaf nets at 63 ps at TT.

The ECO stage gained a step for this: a register whose clock slew at SS is
above 70 ps moves to the nearest buffer on its net, one level down, and a
register already on a leaf net gets its driver swapped to SLVT. Hold misses
that follow are mended by slower flavours on the failing paths (the launching
flop included, since a scan path has no other cell). On R9 the step moved the
two ingress registers and swapped two leaf buffers; one slower flop kept hold
at +3.3 ps at FF. Routing the four clock nets again, the detailed router found
no access point for the SE pins of two untouched scan enable nets (DRT-1231),
so those nets were routed again too. The first pass left 463 markers, and
passes 2 to 6 stayed at 376, of which 295 are metal spacing on M1 and M2 and
38 shorts on M5. The run was stopped there, and the step is off
(``eco_clock_sinks`` in ``flow/settings.tcl``), so the shipped database is the
one of section 2. A diagnostic rerun of the step with one router pass after the first
(scratch settings, not committed) wrote the DRC report: of 272 markers, 231
are metal spacing, and nearly all of them lie between supply rails and the
wires of clock nets that the ECO did not touch (the clk_nb root delay chain,
clk_nb_regs, clock gate subtrees). Those nets carry the tree's non-default
rule, which sign-off does not judge ("nets with a non-default rule were held
to the LEF's spacing"). The likely fix, not yet tried, is to take the rule off
the clock nets in the ECO session before routing. The real fix belongs in the tree
stage, which should keep registers off branch nets before routing; it has not
been written.

.. code-block:: text

   eco: u_ingress.input_last_reg/CLK at 99.4 ps moved from clknet_1_0_0_u_ingress.input_clock to clknet_leaf_15_u_ingress.input_clock
   eco: u_ingress.skid_last_reg/CLK at 91.2 ps moved from clknet_1_0_0_u_ingress.skid_clock to clknet_leaf_13_u_ingress.skid_clock
   eco: hold pass 1, 3 paths, 1 cells slower
   eco: 74 threshold swaps, setup 12.6 ps at SS, hold 3.3 ps at FF
   [ERROR DRT-1231] Pin u_slot_bitmap.written\[1714\]_reg/SE does not have access point
   [INFO DRT-0199]   Number of violations = 376.

6. Second sign-off run
======================

``signoff run signoff/bilby_hpart.toml -D build=build/r9 -j 6 --record``
(folder ``build/signoff/r9b``) judged the same database with the shift
constraints of section 4 and the two clock rows of ``signoff/pending`` (their
reasons were reworded after the run, with the same keys).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 941 s
   OPEN  clocks       17 of 22 items passed, 2181 s
     fail port_skew/func/SS/clk_core: 0.073759 ns (at most 0.04715), u_ingress.input_last_reg/CLK at 0.2891, mean 0.3628
     fail slew/func/TT: 76.266 ps (at most 60), u_ingress.input_last_reg/CLK; 6 of 12721 pins over
   SIGNOFF OPEN bilby_hpart (not signed off): 27 passed; open: clocks

Every other check passed again, with the figures of section 3 for func. In
shift the worst setup is now +6.99 ns at SS, +7.12 ns at TT and +7.17 ns at
FF, and the worst hold +17.2 ps, +9.4 ps and +4.0 ps (scan paths, the same as
in func). Setup TNS is 0 in every mode and corner. The recorded figures are
in ``runs/signoff.csv``.

7. Project checks
=================

``scripts/project_checks.sh`` on the final database passed all five checks
(``build/r9/project_checks``): the shift simulation through every chain (24
chains, 12,721 flops, longest 550, 678 shift cycles of a stream with both
values and both transitions), the four-state reset simulation, the layout targets (utilization 51.2%,
aspect 1.306, pins on M5 north and south and M4 west and east, M6 grid tracks
21.3%, M7 39.5%, SLVT 0.4%), the clock targets and the GDS layer check.

``make negatives BUILD=build/r9`` then fed each check its bad inputs: the four
simulation cases (a broken chain list, a missing netlist, no core reset, a
missing bench) and 24 layout cases (among them M6 and M7 strap shares over
their caps, an SLVT share of 39.4%, pins on the wrong side or layer, a cut
and a joined chain, a chain ending on a synchronizer's first stage, an SE pin
off ``scan_en``, M8 shapes in the GDS, and missing or empty inputs) were each
rejected, with exit 1 for a miss and exit 2 for an input that cannot be read.
