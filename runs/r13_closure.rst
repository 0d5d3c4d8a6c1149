=========================================================
R13: repeaters sized at placement, stray sinks, full flow
=========================================================

R13 rebuilds the frozen RTL (commit 7255b01) from synthesis to sign-off in
``build/r13``, with the flow of commit 2c5c1a2 to global routing and the
ECO of commit 5f834e5, at 8 threads (12 for detailed routing and the
ECO's reroute). The build folder of R11 and R12 was lost with its machine,
so every stage ran again from an empty folder. Synthesis gave 77,824 cells
(77,808 in R11).

For comparison, R13b ran the flow of commit fe0ca91 (no repeater sizing)
from synthesis to the tree stage in a separate folder at 6 threads. It was
stopped there.

1. Placement
============

The fan-out repair after global placement splits a net of more than 32
loads with BUFx2 and BUFx3 repeaters, which in R11 drove up to 32 loads each
and set the worst setup classes after routing (egress, crossbar and
m_axis_tready). Placement now sizes every BUFx2 and BUFx3 by its load count
right after that repair (``size_repeaters``): 1,110 became BUFx4f (12 to 23
loads) and 1,131 BUFx6f (24 loads or more). The following table gives the
setup repair after placement at SS on the placement estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13b (fe0ca91)
     - R13
   * - Setup WNS before repair
     - -179.0 ps
     - -82.2 ps
   * - Failing endpoints before repair
     - 723
     - 63
   * - Worst endpoint before repair
     - ``u_egress_port.m_axis_tdata[95]_reg/D``
     - ``u_config_registers.rows_in[27]_reg/D``
   * - Setup WNS after repair
     - +0.6 ps
     - +1.9 ps
   * - Pins over the slew limit at the tree stage
     - 33
     - 0

2. Clock tree
=============

The tree stage of commit 30ef1dd gives a sink more than 30 um from the
median of its leaf's sinks a BUFx4 of its own (``stray_sinks``). It found 36
such sinks, among them the ingress last registers, two macro clock gates
and four lane registers. The following table gives the clk_core register
arrival at SS by stage (``5_1_cts.txt``, ``5_2_grt.txt``,
``6_eco_before.txt``, ``7_final.txt``).

.. list-table::
   :header-rows: 1

   * - Stage, parasitics
     - R11
     - R13
   * - Tree stage, placement estimate
     - 367.1 to 408.7 ps, spread 41.6 ps
     - 361.6 to 408.9 ps, spread 47.3 ps
   * - Global route, after repair
     - 379.6 to 423.0 ps, spread 43.4 ps
     - 374.7 to 424.0 ps, spread 49.3 ps
   * - Extracted, after routing
     - not reported
     - 345.6 to 404.8 ps, mean 374.8 ps, spread 59.2 ps
   * - Extracted, final
     - spread 43.2 ps
     - 360.4 to 405.4 ps, mean 376.6 ps, spread 45.0 ps

Extraction moved the gated branches apart. Grouped by clock gate on the
extracted database after routing (scratch session), the 10,256 registers of
the free tree lie at 356.8 to 391.0 ps, while the ingress input gate's 316
registers lie at 345.3 to 379.5 ps (15.6 ps early on average) and the lane
hash gates' up to 403.8 ps (up to 12.9 ps late on average). The tree stage
balances these branches on the placement estimate, where they were within
47.3 ps.

3. Hold
=======

The following table gives the hold endpoints below the margin at FF before
repair, by class (``5_1_hold_classes_before.txt``, ``5_1_hold_classes.txt``,
``5_2_hold_classes.txt``), and the hold buffers by class after repair
(``5_1_hold_buffers.txt``, ``5_2_hold_buffers.txt``).

.. list-table::
   :header-rows: 1

   * - Class
     - Tree stage (4 ps), before and after input cells
     - Global route (8 ps)
     - Buffers, tree stage
     - Buffers, global route
   * - input
     - 885, 707
     - 265
     - 819
     - 1,082
   * - shift
     - 215
     - 156
     - 255
     - 418
   * - macro
     - 4
     - 3
     - 0
     - 0
   * - register
     - 353
     - 178
     - 313
     - 494
   * - total
     - 1,457, 1,279
     - 602
     - 1,387 (1.5%)
     - 1,994 (2.2%)

4. Routing
==========

Global routing ended with no overflow. After its repair the estimate gave
setup -27.9 ps at SS (TNS -122.0 ps, 10 endpoints, all from
``u_ingress.input_keep[0]_reg`` to the ``u_config_registers.rows_in``
counter) and hold +6.4 ps at FF. Detailed routing on 12 threads ended with 0
markers after seven passes (37,136, 8,315, 7,307, 871, 154, 32, 0) in about
30 minutes. The usage map is ``r13_congestion.png`` (99th percentile of
usage over capacity 77%).

5. ECO
======

Extracted after routing (``6_eco_before.txt``), setup missed by 11.4 ps at
SS (1 endpoint) and hold by 8.2 ps at FF (119 clk_core endpoints).

The first ECO run, at a hold margin of 15 ps, inserted 1,993 hold buffers
and then stopped in legalization: the padding check failed on 351 cells.
The resizer now legalizes its new cells itself, before the ECO sets the
padding, so it packed them against the locked cells. Trials on the same
database (scratch, stopped after legalization) gave the following.

.. list-table::
   :header-rows: 1

   * - Hold margin, padding
     - Endpoints below the margin
     - New cells
     - Worst hold at FF after repair
     - Padding check
   * - 12 ps, set after repair
     - 982
     - 1,060
     - +12.0 ps
     - fails (320)
   * - 10 ps, set after repair
     - 662
     - not counted
     - +10.0 ps
     - passes
   * - 12 ps, set before repair
     - 982
     - 1,060
     - +12.0 ps
     - passes
   * - 14 ps, set before repair
     - 1,414
     - 1,519
     - +13.8 ps
     - passes
   * - 15 ps, set before repair
     - 1,918
     - 2,010
     - +13.8 ps
     - passes

The ECO now sets the padding before its hold repair, at a margin of 14 ps.

Extraction also spread the clk_core registers over 59.2 ps at SS (section
2). The ECO now delays every clk_core leaf whose registers arrive 10 ps or
more before the register mean, by BUFx4 delay buffers of about 16 ps each
ahead of the leaf buffer (``pad_early_leaves``). On the extracted database,
with the added delays taken from the placement estimate (scratch session),
this predicted a spread of 41.5 ps (43.6 ps at 12 ps and 20 ps steps). The
step's first run stopped in the ECO's count of threshold swaps, which did
not expect new cells, and its second in legalization: the resizer's
incremental session moved only its own cells and left all 82 delay buffers
on their leaf buffers. The delay buffers are now legalized on their own,
with every other cell fixed, before the resizer starts.

The third run padded 77 leaves with 82 delay buffers and added 1,616 hold
buffers for the margin of 14 ps. It resized 4 cells, for setup +15.9 ps at
SS and hold +14.0 ps at FF on the estimate, and left 3,228 nets to route
again. Its reroute stalled at 100 markers after eight passes (2,364, 213,
178, 122, 112, 108, 107, 103), and the twelfth pass, at 12 threads, grew
past 44 GB and was killed by the kernel. The reroute sessions now stop
after 10 passes, so that the nets of the remaining markers are routed again
in a new session, and the ECO ran again at 8 threads.

The fourth run (commit 5f834e5) repeated that repair exactly and rerouted
the 3,228 nets at 8 threads in four attempts: 100 markers after the first
session's 10 passes, then 1, 1 and 0 (``6_eco_route.txt``, 36.6 minutes in
all). The attempts ran nested, each waiting on the next with its 12.5 GB
database in memory. During the fourth, the kernel killed the idle second
session, and the first and third were ended by hand, so that the fourth
could finish alone. It wrote ``6_eco.odb``. The repair session, held
stopped until then, was ended too, and ``make`` deleted the ECO database of
its failed recipe. The database was restored from a copy taken after the
fourth attempt had written it, and ``make final`` went on from there with the
final stage. The ECO now runs each attempt as a process of its own
(``flow/eco_route.sh``), which no flow has used yet.

6. Final stage
==============

The final stage (``7_final.txt``, both corners in one session) reads setup
0.0 ps at SS (TNS 0) and +193.3 ps at FF, hold +20.9 ps at SS and +4.0 ps at
FF, clk_core registers at 360.4 to 405.4 ps at SS (spread 45.0 ps), 86,463
cells with 3,610 hold buffers and 466 SLVT cells (0.5%), utilization 51.9%,
and no slew or capacitance violation. The delay buffers took the early leaves
up as predicted: the register minimum moved from 345.6 to 360.4 ps.

The hold buffers of the final database by class (``hold_buffer_classes``,
scratch session) are 1,570 input, 1,089 shift, 3 macro and 948 register.
Of the endpoints still below 14 ps at FF (90), 9 are inputs, 32 shift, 1
macro and 48 register. Most of the ECO's margin went in the reroute: the
worst endpoints are the lane-3 CRC registers behind delayed leaves
(``u_ingress.skid_row[249]_reg`` to ``g_lane[3].u_hash_lane.crc_row[57]_reg``,
+4.0 ps), whose delay buffers the ECO had timed on the placement estimate.

The ten worst setup endpoints at SS (``r13_worst_paths.txt``) all run from
``m_axis_tready`` through its fan-out to ``u_egress_port.m_axis_tdata``
registers.

7. Sign-off
===========

The first ``make signoff BUILD=build/r13 THREADS=8`` (commit 30cda68) ended
SIGNOFF FAIL with 27 checks passing. Clocks failed only on its pending row:
no clock pin fails under ``clocks:slew/*/TT`` any more, so the row had to go
(commit f882062). Record failed on the wire length, 710,376 um against the
694,475 um of R10 in ``runs/signoff.csv``. The project's GDS layer check
failed as it could not run, since it read the kit layer map from
``build/kit`` and not from the run's own build folder (commit 821956d).

The second run (``make signoff BUILD=build/r13 THREADS=8
SIGNOFF_ARGS=--record``, commit 821956d, folder
``build/r13/signoff/bilby_hpart``) ended as follows, and renewed
``runs/signoff.csv``::

   SIGNOFF PASS bilby_hpart: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks after it passed 5 of 5: scan shift (24 chains, 12,721
flops, longest 550, 550 shift cycles a pattern and 678 simulated), four-state reset, layout targets,
clock targets and GDS layers. The following table gives its figures against
R11's sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R11
   * - func setup WNS at SS / TT / FF
     - +12.4 / +132.8 / +199.2 ps, TNS 0
     - +16.3 / +152.3 / +217.6 ps
   * - func hold WNS at SS / TT / FF
     - +21.0 / +10.0 / +3.9 ps
     - +8.8 / +2.6 / -3.9 ps
   * - shift setup WNS at SS / TT / FF
     - +6948 / +7087 / +7161 ps
     - +6947 / +7094 / +7164 ps
   * - Mean clock insertion at SS: clk_core, clk_cfg, clk_nb
     - 372.1, 380.2, 230.8 ps
     - not recorded
   * - clk_core register spread, port register skew
     - 45.6 ps, 29.1 ps
     - 42.4 ps, 25.4 ps
   * - Clock slew at TT
     - 42.2 ps, no pin over 60 ps
     - 71.9 ps, 4 pins
   * - Router markers, DRC, LVS
     - 0, 0 (68 of 336 windows), clean
     - 20, 1, 7 shorts
   * - Pins over the slew limit at SS
     - 0
     - 26
   * - IR drop, VDD and VSS
     - 20.7 mV (2.96%), 20.2 mV (2.88%)
     - 20.4 mV (2.91%)
   * - Power at TT (slot macros, clock, leakage)
     - 107.0 mW (63.2, 13.2, 2.2)
     - 106.3 mW
   * - Cells at synthesis (sign-off's own), final, SLVT
     - 77,808, 86,463, 466 (0.5%)
     - 77,808, 84,600, 512 (0.6%)
   * - Hold buffers
     - 3,610 (4.2%)
     - 1,884 (2.2%)
   * - Die, utilization
     - 33,144 um2, 51.9%
     - 33,144 um2, 51.1%

By domain, the final stage gives the register spread at SS as 45.0 ps on
clk_core, 28.0 ps on clk_cfg and 33.9 ps on clk_nb
(``7_final.txt``). The worst setup class at sign-off is ``m_axis_tready`` to
the egress data registers (+12.4 ps at SS), and the worst hold the lane-3
CRC registers behind delayed leaves (+3.9 ps at FF). The figures of the
slot macro's paths, the power and the IR drop rest on its typical view and
are estimates.

8. Still open after R13
=======================

* The ECO reroute of R13 needed manual help (section 5). The attempts now
  run one process each from ``flow/eco_route.sh`` (commit dcc541d), which no
  flow has run, so the landing commit's ECO stage differs from R13's and a
  rebuild from a clean checkout has not been made.
* Hold buffers rose from 2.2% to 4.2% of the cells with the 14 ps margin,
  while the final hold at FF came out at +3.9 ps. The delay buffers of the
  early leaves were timed on the placement estimate; the paths into the
  delayed lane-3 CRC registers lost about 10 ps between the ECO's estimate
  and extraction.
* The worst setup class, ``m_axis_tready`` through its fan-out to the egress
  data registers, has 12.4 ps at SS.
* The views of R13 were written by ``make views`` (commit ca7df50). Their
  read-back (``scripts/views/check_views.sh``, run directly on
  ``build/r13/bilby_hpart/views``, since ``make views-check`` would now run
  the ECO again) passed 4 of 7 steps: pins, GDS layers, the func and shift
  SDC, and the port budgets at every corner pass, and the outputs' shortest
  clock-to-output fails at SS, TT and FF (the model gives each output its
  longest clock-to-output only; up to 194.4 ps at ``s_axil_rvalid`` at SS).
* Capture mode. With the mode added in a scratch copy of the sign-off
  configuration, ``signoff run --only slack,sdc,constrained,exceptions,
  crossings,electrical`` on R13 passed every check but slack, which missed
  hold at SS, TT and FF on 3 of 26,768 endpoints, worst -55.0 ps at SS from
  ``rst_cfg_n`` to ``u_cfg_reset_sync.sync_stage_1_n_reg/D``. That flop's
  clock pin sees 425.1 ps at SS, 45 ps after the clk_cfg mean from which the
  input's minimum delay of 0 counts, and the flow repairs no hold on the
  reset inputs, which the func constraints time by set_max_delay alone.
* ``flow/eco_route.sh`` (commit dcc541d) ran only in scratch, on a copy of
  R13's ECO database with 28 nets unrouted: in one attempt to 0 markers
  (50, 2, 0; 14.6 minutes), and, with the passes cut to 1 in a scratch copy
  of the flow, in four attempts one after another (2, 2, 1 and 1 markers,
  27.8 minutes, status 0), each in a process of its own.


