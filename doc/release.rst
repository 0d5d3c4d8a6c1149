=========================
Bilby-HPART release 1.0
=========================

Release 1.0 is tagged v1.0. Its run, R15, is ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit c3877dd with an empty
build folder, at 8 threads, 12 for detailed routing and 6 for the ECO's
reroute. It ended SIGNOFF PASS after 3 hours 6 minutes. ``signoff run
--release`` on the same build then ended SIGNOFF PASS with 28 checks passed,
record included. The
tagged commit adds only R15's records and documents to c3877dd. The run's
record is ``runs/r15_release.rst``. The RTL is frozen at commit 7255b01.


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


2. Views
========

``make views`` writes the hand-off views from the final database into
``build/bilby_hpart/views/``. They are built, not committed. The LEF,
Liberty, netlist and SDC views open with a line that names the tool and
script that generated them. ``make views-check`` reads each one back in a
consumer, and ``make views-negatives`` shows each read-back failing on a bad
input. The results below are from R15's views.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Read-back on R15
   * - GDS
     - ``bilby_hpart.gds``
     - Layers read with the kit's layer map; nothing above M7 (passes)
   * - LEF abstract
     - ``bilby_hpart.lef``
     - Pins on M4 and M5 on their edges, checked against the netlist's
       ports (passes)
   * - Liberty at SS, TT and FF
     - ``bilby_hpart_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Loaded with the LEF in OpenROAD under a one-instance wrapper; port
       arcs against the block's own timing and the port budgets. Fails at
       every corner on the outputs' shortest clock-to-output only, since
       the model gives each output its longest arc (up to 156.8 ps at
       ``m_axis_tvalid`` at SS)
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

``make views-negatives`` ran on R15's views, and each read-back rejected
its bad input in all 21 cases.


3. Figures at release
=====================

The figures are those of R15's sign-off. The power, the IR drop and the
timing of the slot macro's paths rest on its typical view and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - R15
   * - func setup WNS at SS / TT / FF
     - +0.6 / +130.7 / +196.7 ps, TNS 0
   * - func hold WNS at SS / TT / FF
     - +21.7 / +17.7 / +7.8 ps
   * - shift setup WNS at SS / TT / FF
     - +6941 / +7099 / +7179 ps
   * - capture setup WNS at SS / TT / FF
     - +4535 / +4675 / +4748 ps
   * - clk_core register spread, port register skew
     - 40.3 ps, 25.2 ps
   * - Clock slew at TT
     - 39.4 ps, no pin over 60 ps
   * - Power at TT on the workload (estimate)
     - 107.1 mW
   * - IR drop, VDD and VSS (estimate)
     - 18.0 mV (2.57%), 18.5 mV (2.65%)
   * - Router markers, DRC, LVS
     - 0, 0 (68 of 336 windows), clean
   * - Cells at synthesis, final
     - 77,808, 86,518
   * - Die, utilization
     - 159.84 x 207.36 um, 51.9%
   * - Scan
     - 24 chains, longest 550, 550 shift cycles a pattern


4. Known weaknesses
===================

The known weaknesses are listed, each with its reason, in the README
(section Status). The ones that bear on integration are the following.

* The setup margin at SS is +0.6 ps at sign-off, on a counter loop inside
  the block. The flow's own final timing reads -5.0 ps there, so a rebuild
  that differs after placement can miss.
* Hold read from the Liberty views at the top is optimistic, since each
  output has only its longest clock-to-output. The integration notes give
  the block's shortest clock-to-output for each interface.
* The slot macro has a typical view only, so power, IR drop and the macro
  paths' timing are estimates.
* No ATPG has been run.


5. Rebuilding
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
counts are pinned in the Makefile (``THREADS`` 8, ``ROUTE_THREADS`` 12), and
the placement and repairs repeat exactly only at those counts. Each stage
runs again when the content of its inputs changes, not their dates.

R15 took 3 hours 6 minutes on 15 cores from an empty build folder, with
detailed routing and the ECO's reroute at about 13 GB of memory each.
