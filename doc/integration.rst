=============================
Bilby-HPART integration notes
=============================

Bilby-HPART is a hard block of the data-exchange accelerator, one for each
200G port. It is closed flat on ASAP7 with nothing above M7, contains 16
register-file macros, and carries the bus of its west neighbour through to its
east neighbour. Its function, outline and limits are given in the document
Bilby-HPART specification, and its ports and registers in Bilby-HPART
interface. These notes give what the chip must provide and what it receives.


1. Clocks
=========

The block takes three clocks. clk_core runs the streams. clk_cfg runs the
registers and must be clk_core divided by two, made outside the block, with its
rising edges aligned to those of clk_core at the pins. The paths between the
two domains are timed inside the block as synchronous paths, with no
synchronizer. The clk_cfg edge may arrive at most 20 ps before or after the
clk_core edge at the pins. The block's constraints add those 20 ps to the setup
and hold uncertainty of every path between the two clocks, in both directions,
so the block closes with that skew present. Chip sign-off must hold the skew
between the two pins to 20 ps at every corner, since the Liberty model does not
show these paths. clk_nb belongs to
the pass-through and is asynchronous to the other two, and no signal crosses
between it and them.

The resets act at clock edges, so each clock must run while its reset is
asserted. In the ``shift`` mode all three clocks run at 100 MHz.


2. Resets
=========

``rst_core_n``, ``rst_cfg_n`` and ``rst_nb_n`` are active low and asynchronous
at the pins, and each is synchronized inside the block in its own domain. Each
needs the minimum pulse given in the specification, section 9.2, with its clock
running. They can be applied and released in any order. A reset of one domain
leaves the others working, with the effects given in the specification, section
9.2.

Two effects reach the neighbours. A core reset drops ``m_axis_tvalid`` even in
the middle of a burst, without a transfer, and loses the rows in the block, so
the receiver must be reset with the core domain or discard its open burst, and
the sender must resend what it needs. A clk_cfg reset abandons an AXI4-Lite
transfer in progress, so the register master must be reset with it. In
``test_mode`` the resets are taken straight from the pins.


3. Pins and routing
===================

Pins are on M5 on the north and south edges and on M4 on the west and east
edges, as the following table shows. The LEF abstract gives their positions.
The outline of the trial build is derived in the specification, section 13.1.
It is fixed at RTL freeze, and until then the outline and the pin positions can
change.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Ports
   * - North
     - M5
     - Ingress stream ``s_axis_*``.
   * - South
     - M5
     - Egress stream ``m_axis_*``, registers ``s_axil_*``, ``clk_core``,
       ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``scan_en``, ``test_mode``,
       ``scan_in[21:0]``, ``scan_out[21:0]``.
   * - West
     - M4
     - Pass-through input ``nb_in_*``, ``clk_nb``, ``rst_nb_n``,
       ``scan_in[23:22]``, ``scan_out[23:22]``.
   * - East
     - M4
     - Pass-through output ``nb_out_*``.

The block uses M1 to M7 for its own signals and grid and offers no routing
across it, apart from the pass-through. Nothing of the block lies above M7.

The neighbour's 512-bit bus and its valid bit enter on the west edge and leave
on the east edge two clk_nb cycles later, through a register stage at each
edge. The input and output budgets of the interface cover the chip's wiring
from the west neighbour to the west pins and from the east pins to the east
neighbour.


4. Power
========

The block's grid runs on M1 to M7 and is fed from the chip's M7 straps at the
block boundary. Feed points lie at both ends of every M7 strap of the block,
where it reaches the north or south edge of the block, and the LEF abstract
shows them as supply pins on M7. The chip's M7 straps must meet them there. The
track shares of the block's grid on M6 and M7 are given in the specification,
section 14.1. The grid is being reworked (specification, section 14.2), so the
strap positions are not final.

The block's static drop is held to 3% of the 0.70 V supply (21 mV) per rail,
from its M7 feed points down to the cell rails, at the full-load power estimated
in the specification, section 12.2. The chip's drop up to the feed points adds
to the block's, so the chip's own grid must stay within the chip's total less
the block's 21 mV.


5. Test
=======

The block has full scan in 24 chains, by clock domain, as the specification
gives in section 11. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` and ``test_mode`` held at 1 in ``shift`` and at 0 in ``func``. The
three resets must be held deasserted (high) through shift, since a reset pulse
clears the chains, and the ``shift`` constraints hold them so. Only shift is
timed, so capture cycles, and a reset driven by the tester in test mode, are
not signed off.
The macros are not in the chains, and their contents are lost in shift, because
their gated clocks run while ``scan_en`` is high.


6. Hand-off views
=================

The Makefile builds the following views from a clean checkout and the installed
tools.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Routed layout, ``build/bilby_hpart/7_final.gds``, with no geometry above
       M7.
   * - LEF abstract
     - Outline, signal pins on M4 and M5, supply pins on M7, obstructions.
   * - Liberty
     - Timing model of the block at the SS, TT and FF corners.
   * - Netlist
     - Final netlist with the scan chains stitched.
   * - SPEF
     - Parasitics extracted from the routed layout.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes,
       ``constraints/func.sdc`` and ``constraints/shift.sdc``.

The kit derivation script, ``flow/kit/derive_kit.py``, is handed over with the
views. It builds the kit cut at M7 from the installed ASAP7. The macros have
only a typical timing view, which the block's timing uses at SS and FF with a
10% derate, so the timing figures near the macros are estimates.
