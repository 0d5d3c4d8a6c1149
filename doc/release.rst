=========================
Bilby-HPART release notes
=========================

Each release is named by its commit. Release 1.0 is commit 570e56a, whose run
R15 built commit c3877dd and ended SIGNOFF PASS. A v1.0 tag was made in a
local clone only and is not in the repository.

Release 1.1 is signed off. Its commit adds only the records and documents of
its builds R17a and R17b to commit 60e4227 (``runs/r17_release.rst``). The two
builds ran side by side in clean clones with the locked limits beside them,
gave byte-identical databases and the same figures, and both ended SIGNOFF
PASS with 28 checks passed, lock included. Their build folders were not empty
throughout: the stages up to the ECO ran from commit 1a83cad (R16a and R16b,
``runs/r16_release.rst``), the hold swap stage first from d0b947b, and the
clock fix stage on from 60e4227, with make taking each earlier stage whose
inputs' content had not changed. ``signoff run --release`` then passed all 29
applicable checks on each build, record included, R17b's against R17a's
record. Section 2 lists what changed since 1.0 and why.


1. Contents
===========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of the block, one module per file; top ``bilby_hpart``
   * - ``views/``
     - Behavioural model of the slot macro with the pins of its LEF
   * - ``tb/``
     - Self-checking top-level bench, scan shift bench and four-state bench
   * - ``model/``
     - Python reference and queue model, Murphi models
   * - ``constraints/``
     - SDC of the ``func``, ``shift`` and ``capture`` modes
   * - ``flow/``
     - Kit derivation, synthesis, floorplan, grid, scan, placement, clock
       tree, routing, ECO, GDS and view scripts, run by ``make``
   * - ``scripts/``
     - CI steps, the project's own checks, the view read-backs, and their
       bad-input cases
   * - ``signoff/``
     - Sign-off configuration, the specification's limits, pending list
       (empty)
   * - ``doc/``
     - Specification, interface, design review, integration notes, these
       notes
   * - ``runs/``
     - Run table, run records, layout pictures and report excerpts


2. Changes since 1.0
====================

The following changes were made for 1.1, each at the cause that a report of
R15 or of an earlier run showed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Change (commit)
     - Reason and effect
   * - Row count increment as a carry select (beef2a4, RTL)
     - R15's worst flow path, ``input_keep`` to ``rows_in`` at -5.0 ps, ran
       the ingress's row event through a 12-stage ripple into the 32-bit
       counter. Only the three low bits now add the event, and their carry
       selects the incremented upper bits. Function and lag are unchanged.
   * - Hold buffers kept off setup-critical loads (aad25b1)
     - The resizer judged a hold buffer by the best setup slack among the
       loads it moved, and put one on the ``m_axis_tready`` trunk ahead of
       every egress data register's enable (38.6 ps at SS). Nets with a
       load below 60 ps of setup on a failing hold path now get none.
   * - ECO margins from measured gaps (aad25b1)
     - The ECO aims at 25 ps of setup, since R15's reroute and extraction
       took 20.6 ps from its estimate. The margins and their reasons stand in
       ``flow/settings.tcl``.
   * - Repeatable tree stage (aad25b1)
     - Clock branches were pruned in the order of handle strings, which
       encode addresses, so later object ids and the routed result differed
       between builds. They are pruned in name order.
   * - ECO reroute with every net's guides (aad25b1)
     - With the untouched nets' guides cleared, markers reached the
       stubborn-tile pass, which grew past 44 GB. The guides are kept, a
       session runs the router's whole schedule, and it is capped at 24 GB.
       R16's reroute needed no stubborn-tile pass.
   * - One shape per feed pin (3b0e28e)
     - ``pdngen`` added its own 0.032 um deep pin inside each feed pin. It
       now adds none.
   * - Early Liberty libraries and the final timing table (1a83cad)
     - Each corner has an early library with the outputs' shortest
       clock-to-output beside the late one. The final stage times every mode
       at every corner, and ``scripts/flow_gap.py`` sets its worst endpoints
       beside sign-off's.
   * - Hold swap stage (d0b947b)
     - R16's reroute left two ingress inputs at -0.4 ps of hold at FF.
       Slower flavours on the failing paths, which keep every wire, brought
       them to +5.8 ps.
   * - Clock fix stage (60e4227)
     - R16 failed sign-off on clock slew at TT, 70.6 ps on the 15 registers
       that the tree left 20 to 24 um from a CRC gate branch's driver. They
       now hang on a leaf buffer at their centre, and the worst clock slew at
       TT is 54.9 ps.


3. Views
========

``make views`` writes the hand-off views from the final database into
``build/bilby_hpart/views/``. They are built, not committed. The LEF,
Liberty, netlist and SDC views open with a line that names the tool and
script that generated them. ``make views-check`` reads each one back in a
consumer, and ``make views-negatives`` shows each read-back failing on a bad
input. The results below are from R17a's views.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Read-back on R17a
   * - GDS
     - ``bilby_hpart.gds``
     - Layers read with the kit's layer map; nothing above M7 (passes)
   * - LEF abstract
     - ``bilby_hpart.lef``
     - Pins on M4 and M5 on their edges, checked against the netlist's
       ports (passes)
   * - Liberty at SS, TT and FF, late and early
     - ``bilby_hpart_ss.lib``, ``_tt.lib``, ``_ff.lib`` (longest
       clock-to-output, for setup); ``bilby_hpart_ss_early.lib``,
       ``_tt_early.lib``, ``_ff_early.lib`` (shortest, for hold)
     - Read with ``read_liberty -max`` and ``-min`` in OpenROAD under a
       one-instance wrapper; setup and hold at every port against the
       block's own timing. Passes at SS and TT. At FF the shortest
       clock-to-output of ``scan_out[19]`` is 5.1 ps from the block's, over
       the 5 ps bar, so that step fails
   * - Netlist
     - ``bilby_hpart.v``
     - Ports checked against the LEF pins (passes)
   * - SPEF
     - ``bilby_hpart_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Read with the netlist and the func SDC views as the block's own
       timing in the Liberty read-back
   * - SDC
     - ``bilby_hpart_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - Read alone on the netlist, plain and self-contained, clocks as
       committed (pass)

``make views-check`` passed 7 of its 8 steps on R17a's views, as on R16a's,
and ``make views-negatives`` rejected all 22 bad inputs on R16a's views, among them an early library
that carries only the longest arcs.


4. Figures
==========

The figures are those of R17a's sign-off, which R17b's equal. The power, the
IR drop and the timing of the slot macro's paths rest on its typical view and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R17a (1.1)
     - R15 (1.0)
   * - func setup WNS at SS / TT / FF
     - +19.7 / +133.6 / +199.5 ps
     - +0.6 / +130.7 / +196.7 ps
   * - func hold WNS at SS / TT / FF
     - +24.1 / +19.6 / +6.1 ps
     - +21.7 / +17.7 / +7.8 ps
   * - shift setup WNS at SS / TT / FF
     - +6916 / +7081 / +7172 ps
     - +6941 / +7099 / +7179 ps
   * - capture setup WNS at SS / TT / FF
     - +4586 / +4688 / +4744 ps
     - +4535 / +4675 / +4748 ps
   * - Flow's own final timing, worst setup and hold
     - +14.5 ps at SS, +5.0 ps at FF, none negative
     - -5.0 ps at SS, +8.4 ps at FF
   * - clk_core register spread, port register skew
     - 42.5 ps, 24.1 ps
     - 40.3 ps, 25.2 ps
   * - Clock slew at TT
     - 54.9 ps, no pin over 60 ps
     - 39.4 ps
   * - Power at TT on the workload (estimate)
     - 107.2 mW
     - 107.1 mW
   * - IR drop, VDD and VSS (estimate)
     - 17.7 mV (2.52%), 17.9 mV (2.56%)
     - 18.0 mV (2.57%), 18.5 mV (2.65%)
   * - Router markers, DRC, LVS
     - 0, 0 (68 of 336 windows), clean
     - 0, 0 (68 of 336 windows), clean
   * - Cells at synthesis, final
     - 77,841, 86,525
     - 77,808, 86,518
   * - Die, utilization
     - 159.84 x 207.36 um, 51.9%
     - 159.84 x 207.36 um, 51.9%
   * - Scan
     - 24 chains, longest 550, 550 shift cycles a pattern
     - the same


5. Known weaknesses
===================

The known weaknesses are listed, each with its reason, in the README
(section Status). The ones that bear on integration are the following.

* No build of the release commit from an empty build folder has run (see
  above).
* The early Liberty libraries move each clock-to-output table by one
  constant, so their slope against load comes from the late analysis.
* The slot macro has a typical view only, so power, IR drop and the macro
  paths' timing are estimates.
* No ATPG has been run.


6. Rebuilding
=============

The tools are those named in the README: OpenROAD with OpenSTA, Yosys with
``read_slang``, Verilator 5, Icarus Verilog, KLayout, Python 3, the ASAP7
platform of OpenROAD-flow-scripts under ``FLOW_HOME`` (default
``/opt/orfs/flow``), and the ``signoff`` command. From a clean clone::

   make signoff                  # kit, flow, views, sign-off, project checks
   signoff run signoff/bilby_hpart.toml --release -D build=build -j 8 --out build/signoff/release
   make views-check views-negatives

``make signoff`` derives the kit cut at M7 from the installed ASAP7 into
``build/kit``, runs every stage into ``build/bilby_hpart/``, writes the
views, runs ``signoff run`` and then ``scripts/project_checks.sh``. Thread
counts are pinned in the Makefile (``THREADS`` 8, ``ROUTE_THREADS`` 12,
``ECO_ROUTE_THREADS`` 6). At those counts two builds of one commit gave
byte-identical databases (R16a and R16b, R17a and R17b). Each stage runs again when the
content of its inputs changes, not their dates.

R16a reached the ECO's end 2 hours 16 minutes after it started from an empty
build folder, with R16b running beside it on the same 15 cores. The final
stage, views, sign-off and project checks took 49 minutes more.


7. Document corrections after 1.1
=================================

The commits after 1.1 change documents and run records only; the RTL,
constraints and flow are those of the release. The following sections of the
documents now state rules or figures that the 1.1 text gave wrongly or left
out. A reader of the 1.1 documents should take them from the current text.

* Interface, section 6.2: the ready pulses of the register slave.
* Interface, section 7.1: ``STALL_CYCLES`` after a core reset.
* Interface, section 8: which batch a register write reaches.
* Interface, section 9: the settings across a clk_cfg reset, and resets in
  ``capture``.
* Specification, section 5.2: the burst lengths at which the sustained rate
  holds for every key set, one partition alone at long bursts, the inputs of
  the rate phases and the peak figure (figures from R18, a queue-model run).
* Specification, section 11: both test modes are timed.
