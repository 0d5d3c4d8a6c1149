=========================
Bilby-HPART design review
=========================

Before design work began, the plan was reviewed against the specification's
targets by reading it and working concrete cases through it step by step. Each finding in the following table was shown with a failing
case, and the specification carries its fix. Findings DR-8 and DR-9 came
from later work and not from that review. DR-8 was found by a unit bench of the
read side, and DR-9 on the first power grid. DR-10, DR-11 and DR-13 came from
a second reading of the plan against the requirements, and DR-12 from a port
check added to the bench at the same time. Bench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At burst length 32 with ``commit - read`` = 40, the burst chosen during
       the current one still saw 32 committed rows and read about 20 unwritten
       slots. At a batch end with read = commit = seq = 64, a flush on "flush
       pending" alone read slots 64 to 67 before their writes.
     - high
     - Eligibility counts from an issue pointer (read plus the rows already
       chosen). A flush burst waits until commit reaches the smaller of issue
       plus the burst length and the mark, and an end beat until commit
       reaches the mark.
     - ``make model`` (pipeline model), ``+test=hot_partition``,
       ``+test=batch_ends``
   * - DR-2
     - With 20% of M7 per net fed at the north and south edges and the macro
       rows on those edges, half the logic current crosses each row on the
       macros' straps, and the drop at mid-die is 12 + 9 + 7 = 28 mV against
       21 mV, before via stacks.
     - high
     - M5 straps in parallel with M7 (about 25% per net over the macro rows and
       10% over the logic band), macro clocks gated per port, and a static drop
       analysis at the first floorplan before the outline is fixed.
     - runs/r05_floorplan_drop.rst, then the sign-off IR check at the first
       full run
   * - DR-3
     - At burst length 128 a partition with 126 committed rows is not eligible,
       and the next beat needs three more slots, so S3 holds for good and no
       TLAST beat can pass.
     - high
     - ``BURST_LENGTH`` accepts 4 to 124 in steps of 4. A held partition has at
       least 125 rows, so it becomes eligible.
     - ``make model`` (deadlock at the largest burst length of the scaled
       window), ``+test=hot_partition`` at 124, ``+test=registers`` (128
       refused)
   * - DR-4
     - After reset every seq is 0, so a first beat with rows in four partitions
       sends four tag-0 rows to bank 0. With whole-beat entry a queue of depth 3
       never has room and the ingress hangs. Depth 2 hangs on three rows to one
       bank.
     - high if built
     - A valid bit per lane in the S4 skid, so rows enter their queues over as
       many cycles as needed and every depth from 2 to 8 works. Depth 4 in use.
       The corrected queue model gives 3.955 rows per cycle at depth 3 and
       3.996 at depth 4, so depth 3 would also meet the sustained figure.
     - ``+test=one_bank``, the queue model at depths 2 to 8 (specification,
       section 5.2), ``+test=workload`` at depth 4 with 3.998 rows per cycle
       (runs/r01_bench.rst)
   * - DR-5
     - A single word with the first stage's valid flop behind its own clock
       gate. The gate closes with valid still 1, so the second stage keeps
       loading the word and ``nb_out_valid`` stays high. In reset no gated edge
       arrives and valid stays unknown.
     - high
     - Both valid flops on the free-running clk_nb with reset. Only the data
       flops of each stage are gated, by the valid entering that stage.
     - ``+test=pass_through``, ``+test=reset_nb``, the four-state reset
       simulation
   * - DR-6
     - The partition count goes from 16 to 4 during batch k. The TLAST beat of
       k sets flush marks at S3 while the first beat of k+1 is hashed at S2, so
       one copy of the settings either leaves partitions 4 to 15 without a
       flush or hashes k+1 with the old count. A hold at S3 misses a second
       TLAST beat that has already left S0.
     - medium
     - Settings held per batch and carried with each beat through S1 to S3.
       The TLAST beat records the active mask and burst length. The batch-end
       hold is raised at S0.
     - ``+test=settings_change``, ``+test=batch_ends``, ``make model``
       (pipeline model, flush)
   * - DR-7
     - The size estimate left out the row payload through S1 and S2 (524
       flops), the two-entry S4 skid (608) and an output queue sized for the
       read latency (about 1,100). The placed estimate of 47,000 cells became
       about 54,000, which would have driven the sizing rule to the failing
       depth 3.
     - medium
     - Estimate recounted, and the depth kept within 4 to 8. The first synthesis
       gave 78,114 cells and 12,694 flops at depth 4 (97,035 cells at depth 8),
       and the trial placement 80,618 cells at 49.4% utilization. The depth
       stays at 4, the planned size is corrected to about 80,000 placed cells
       before the clock tree, and the outline follows the synthesized area.
     - runs/r03_first_synthesis.rst, runs/r04_trial_placement.rst
   * - DR-8
     - With an output queue of five beats, a credit is out for six cycles, from
       the cycle in which the scheduler issues a beat to the registered return
       after its handshake at the port. The scheduler then issues at most five
       beats in six cycles, 3.33 rows per cycle against the 3.8 required.
     - high
     - Output queue of six beats (``EGRESS_QUEUE_DEPTH``), the output register
       and a five-entry FIFO.
     - ``+test=workload`` (runs/r01_bench.rst)
   * - DR-9
     - The trial grid's M7 straps take 37.6% of the M7 tracks, within the 40%
       cap, but each strap loses tracks to its gap and alignment, so the
       metal per net is only about 15% of the width. The IR budget of DR-2
       assumed 20% per net, which does not hold.
     - high
     - M7 pairs on the track grid at the minimum gap (16.8% metal per net for
       39.5% of the tracks) and full-height M5 straps. Estimated drop 19.0 mV,
       26.4 mV if the macros are not counted as conductors.
     - runs/r05_floorplan_drop.rst
   * - DR-10
     - The settings copies loaded while no batch was open at the S0 head and
       no beat was offered there. A one-beat batch held at S0 by a pending
       flush offered nothing, so it took a seed, count and burst length written
       after its handshake, and lost the TUSER beats of the partitions above
       the new count. On a stream with no idle cycle a write never reached a
       later batch.
     - medium
     - A batch uses the settings at the handshake of its first beat. A batch
       register loads at that handshake, and each beat is stored with its
       settings in the input and skid registers.
     - ``+test=settings_change`` (held_one_beat_batch and
       write_between_streamed_batches failed before the fix,
       count_write_behind_held_tlast passed), ``make -C model selftest``
   * - DR-11
     - At a burst length of 64, a partition holds 40 committed rows while the
       TLAST beat is held at S3 by the window of another partition and the
       egress is stopped. A write of 8 could let the closing batch's rows out
       in 8-row bursts.
     - medium
     - None needed. Normal bursts take the burst length of the latest beat
       accepted at S3, which the next batch changes no earlier than the
       flush record sets the pending flags, and a flush-pending partition
       takes the recorded length.
     - ``+test=settings_change`` (burst_write_behind_held_flush, one 40-row
       burst with TUSER, passed before and after)
   * - DR-12
     - ``m_axis_tvalid`` came from its flop alone, so it was still high at
       the first edge with the synchronized core reset active, one cycle
       before the flop cleared.
     - low
     - ``m_axis_tvalid`` is masked with the synchronized reset, as
       ``s_axis_tready`` is.
     - Every bench run checks each port's ready and valid outputs in every
       cycle in which its synchronized reset is active (``+test=reset_core``
       and ``+test=reset_all`` failed before the fix)
   * - DR-13
     - clk_cfg comes through the chip's divider and its own routing, but the
       paths between clk_core and clk_cfg were timed with the two edges
       aligned at the pins and only the general 8 ps of hold uncertainty. A
       counter read path closed at 0 ps of hold would fail with clk_cfg 25 ps
       late at the pin, and the Liberty model does not show these paths to
       chip timing.
     - medium
     - The interface allows at most 20 ps between the two pins in either
       direction. The constraints add it to the setup and hold uncertainty of
       every path between the two clocks (48 and 28 ps), and the integration
       notes ask chip sign-off to hold the pins to it.
     - Timing sign-off of the ``func`` mode, with the inter-clock uncertainty
       in ``constraints/func.sdc``

The review also worked through the following and found no fault: the slot
addressing and four contiguous slots in four banks, the slot reuse margin, the
absence of a set and a clear of one bitmap bit in one cycle, the modulo-256
pointers across the wrap of seq, the seed linearity of the CRC and the partition
range, the sustained rate at depth 4 and burst length 32, the fit of the core
and the macro rows, the pins per edge, the M6 band of the pass-through, the S3
and commit loops, the macro read and the port paths at SS, the scan chain count,
and the synchronous relation of clk_core and clk_cfg.
