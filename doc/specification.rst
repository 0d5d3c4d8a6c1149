=========================
Bilby-HPART specification
=========================

Bilby-HPART is a four-lane, order-preserving hash partitioner for the
data-exchange accelerator, which repartitions database rows between servers.
In each clk_core cycle it takes one 256-bit AXI4-Stream beat of four rows,
hashes each row's key to one of up to 16 partitions, and sends the rows of each
partition out in their arrival order, in bursts on a second 256-bit stream that
carries the partition in TDEST. The block is one level, ``bilby_hpart``, closed
flat on ASAP7 with the metal stack cut at M7, and it contains 16 two-port
register-file macros. Its ports and registers are specified in the document
Bilby-HPART interface.


1. Function
===========

A row is 64 bits, with the key in bits 31:0 and a row ID in bits 63:32. Lane i
of a beat carries row i in bits 64i+63:64i, and lane 0 is the oldest row of the
beat. A row whose TKEEP byte group is zero is a null row. It takes no tag and is
dropped at ingress.

Each row is tagged from its partition's sequence counter and written through a
bank queue into the slot that the tag selects, in a reorder window of 128 slots
per partition. Rows that collide in a bank queue reach their slots out of order.
A commit pointer per partition advances over contiguous written slots, and the
egress reads committed slots in tag order, four per cycle, and sends them as
bursts of a set length. The input stream is divided into batches, each ended by
a beat with TLAST. A batch end flushes the partial bursts of every partition
that is active in the batch and marks the partition's last beat of the batch
with TUSER.

The block accepts up to four rows per cycle. On uniform keys over 16
partitions, with a bank queue depth of 4, bursts of 32 rows and an egress that
is always ready, it sustains at least 3.8 rows per cycle. The modelled and
measured rates are given in section 5.2.

A 512-bit bus of the neighbouring block, with its valid bit, crosses from the
west edge to the east edge on its own clock (section 10).


2. Pipeline
===========

The stages are listed in data-flow order in the following table. S0 to S10
run on clk_core.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Stage
     - Unit
     - Work
   * - S0
     - ingress
     - Input register and skid buffer, ``s_axis_tready`` from a register.
       Batch settings register. Each beat is stored with its batch's
       settings. Batch-end hold.
   * - S1, S2
     - hash lanes (4)
     - Key term of the CRC, combined with the seed term. Partition of each
       lane, lane prefixes and per-partition row counts, registered as the S3
       input. The row is carried alongside.
   * - S3
     - tag assigner
     - Window check, one-cycle update of the 16 sequence counters, lane tags,
       flush marks.
   * - S4
     - write crossbar, bank queues (8)
     - Two-entry skid with a valid bit per lane. Rows enter the queue of bank
       ``tag[2:0]``.
   * - S5
     - slot banks (8), write side
     - The dequeued row in the write register drives the macro pins, and the
       macro is written at the end of the cycle. The bitmap bit is set at the
       same edge.
   * - S6
     - slot bitmap
     - 16 x 128 flops. A bit set by S5 is seen by commit.
   * - S7
     - commit
     - ``commit[p]`` advances over up to four contiguous set bits per cycle and
       clears them.
   * - S8
     - egress scheduler
     - Eligibility, round robin, burst and flush sequencing, registered read
       requests. The slot banks return the data three cycles after the request.
   * - S9, S10
     - egress port
     - Rotation of the bank outputs into lane order, output queue,
       ``m_axis_*`` registers.

The data registers of S0 to S2 have no reset and load through clock gates,
each enabled only when its stage takes a beat. The latency from ingress to
egress is not fixed, because a row leaves only in a full burst or at a batch
end.


3. Hash
=======

Each lane computes ``crc = G(seed ^ key)``, where G is 32 steps of the
following shift on a 32-bit value c::

   bit = c[0];  c = c >> 1;  if (bit) c = c ^ 32'hEDB88320;

This is the bitwise reflected CRC-32 of the key, least significant bit first,
with the seed as the initial value and no final inversion. G is linear, so
``crc = G(seed) ^ G(key)``. The partition is
``(crc[31:16] * partition_count) >> 16``, which lies in 0 to
``partition_count`` - 1 for a count of 1 to 16.

Only ``crc[31:16]`` is used, so the block computes only those 16 bits of each
term. The seed term, bits 31:16 of ``G(seed)``, is computed in the clk_cfg
domain when ``SEED`` is written and is loaded together with the seed, so the
core never sees a seed without its term. It is carried with the settings
(section 8), and the lanes compute only bits 31:16 of ``G(key)``.

The reference values in the following table check an implementation of the hash.
The crc column gives all 32 bits as a check of G. The second row is the
complement of the common CRC-32 check value of the ASCII string ``1234``
(0x9BE3E0A3), since the key carries those bytes in little-endian order and no
final inversion is applied.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Seed
     - Key
     - crc
     - Count
     - Partition
   * - 0x00000000
     - 0x00000000
     - 0x00000000
     - 16
     - 0
   * - 0xFFFFFFFF
     - 0x34333231
     - 0x641C1F5C
     - 16
     - 6
   * - 0xFFFFFFFF
     - 0x34333231
     - 0x641C1F5C
     - 3
     - 1
   * - 0x12345678
     - 0x00000001
     - 0x36953FAB
     - 16
     - 3
   * - 0x12345678
     - 0x00000001
     - 0x36953FAB
     - 5
     - 1


4. Tag assigner and window
==========================

The tag assigner holds ``seq[p]``, a 16-bit sequence counter for each
partition p. The low eight bits of ``seq[p]`` are the partition's write pointer
(modulo 256) and the low seven bits select the slot. Lane i of a beat, with
partition ``p_i``, gets the tag ``seq[p_i] + prefix_i``, where ``prefix_i``
counts the valid rows of lower lanes of the same beat in the same partition.

A beat is accepted when the S4 skid's registered ready is high and, for every
partition p with ``count[p]`` > 0 rows in the beat,
``(seq[p][7:0] + count[p] - free[p]) mod 256 <= 128``. On acceptance each
``seq[p]`` advances by ``count[p]``. ``free[p]`` is the egress read pointer of
p, registered once in the tag assigner. A beat that fails the test for one
partition stalls whole, and ingress stalls behind it. A beat with no valid row
and no TLAST is accepted and dropped.

This read, add, compare and write of ``seq[p]`` is the one loop of the block
that cannot be pipelined, because the next beat's tags depend on it. The lane
partitions, prefixes and per-partition counts are registered in S2, and the
back-pressure from the bank queues reaches S3 only as the skid's registered
ready, so neither lengthens the loop.

When a beat with TLAST is accepted, the tag assigner issues a one-cycle flush
with the value of ``seq[p]`` after the beat as the flush mark of every
partition, the active mask (partitions below the batch's partition count) and
the batch's burst length (section 7.2). The burst length of the last accepted
beat is held for normal bursts.


5. Write crossbar and bank queues
=================================

5.1 Queues and skid
-------------------

A row goes to bank ``b = tag[2:0]``. The queue entry is
``{row[63:0], partition[3:0], tag[6:3]}``, 72 bits. Each bank queue takes up to
four rows per cycle and gives one per cycle to its slot bank's write register.
The queues have no bypass, so an entry written at the end of one cycle leaves
at the end of the next at the earliest. A queue's room for the next cycle
counts the entry that leaves its head in that cycle.

The S4 skid holds two beats, with a valid bit per lane. In each cycle the lanes
of the head entry whose bank queue has room enter it, lower lanes first, and the
entry is released when its last lane has gone. A beat therefore enters its
queues over as many cycles as it needs, and any depth can take any beat. With
whole-beat entry, four rows to one bank (the first beat after reset, when every
``seq`` is 0) would never fit a queue of depth 3.

5.2 Depth and throughput
------------------------

The depth ``BANK_QUEUE_DEPTH`` is a top-level parameter, and the RTL works at
every depth from 2 to 8. Each step of depth adds 8 x 72 = 576 flops and about
4,700 cells in synthesis. The depth was to be set after the first synthesis to
the value in 4 to 8 nearest 50,000 placed cells. Depth 4 already lies above
that (section 12.1), so the depth stays at 4 and the planned size is corrected
instead. Depth 3 also meets the sustained figure at a burst length of 32, as
the following table shows, but the RTL is frozen at depth 4.

The sustained rate was computed with the queue model
(``python3 model/bilby_model.py sizing``, part of ``make model``) over 50,000
cycles after 2,000 cycles of warm-up, with one random seed, uniform keys over 16
partitions and an egress that is always ready. The following table gives the
rate at the ingress against the depth, at a burst length of 32.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Depth
     - 2
     - 3
     - 4
     - 5
     - 6 to 8
   * - Rows per cycle
     - 3.639
     - 3.955
     - 3.996
     - 4.000
     - 4.000

At depth 4 the rate falls with long bursts, because a partition holds more of
its 128-slot window while it gathers a burst, and the window test then stalls
the ingress more often. The following table gives the rate against the burst
length for seed 1, the seed of ``sizing``. Over 64 seeds of the same model
(runs/r18_rate_sweep.rst), the sustained figure of 3.8 rows per cycle is met
for every key set up to a burst length of 92, with 3.850 rows per cycle at the
lowest. At 96 and 100 it depends on the keys (3.767 to 3.921 and 3.630 to
3.858 rows per cycle), and from 104 up every seed misses it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Burst length
     - 4 to 80
     - 96
     - 100
     - 124
   * - Rows per cycle
     - 3.992 to 3.996
     - 3.877
     - 3.795
     - 3.048

At a burst length of 128, which the register refuses (section 7.3), the model
hangs in each of three runs of 20,000 cycles with different seeds. From cycle
561, 1,261 and 1,281 the window test holds S3 for the 2,000 cycles that the
model counts as a hang. At 124 none of the three runs hangs.

Over a few thousand cycles the rate at long bursts depends strongly on the
keys. At a burst length of 96, after 2,000 cycles of warm-up, windows of 8,000
cycles of the rate keys below (seeds 1 to 5) range from 3.610 to 3.961 rows
per cycle, and windows of 1,000 cycles from 3.16 to 4.00. A short run with one
seed therefore does not measure the sustained figure.

On the RTL at depth 4, the bench run ``+test=workload`` measures 3.998 rows per
cycle sustained over its 4,000 measured cycles and 4.000 peak, the best window
of 64 cycles of that run, at a burst length of 32 (runs/r01_bench.rst).

The queue model follows the RTL cycle by cycle in every loop that sets the
rate. A bank queue counts the entry that leaves its head in a cycle as room
for that cycle (section 5.1). The scheduler sees registered candidates, one
cycle old, and a chosen burst passes through the next-burst register before it
becomes the current burst (section 7.1). The model's output queue returns a
credit when a beat enters the output register, one cycle earlier than the RTL,
so it runs at full rate with five credits where the RTL needs six. An earlier
model chose into the current burst directly and gave a queue no room for its
leaving entry. It read 3.957 rows per cycle at depth 4 and 3.696 at depth 3,
and 4.000 for one partition alone at a burst length of 96, where the RTL takes
3.840. When the next burst of a partition becomes eligible only in the last
beat of its current burst, the RTL chooses it in that cycle, and it becomes the
current burst through the next-burst register one cycle later. One idle cycle
then follows the burst at the egress. A partition alone runs at four rows per
cycle up to a burst length of 92. Above that, its window takes the next
burst's rows only as the current burst is read, and (L - 92)/4 idle cycles
follow each burst of L rows (3.840 rows per cycle at 96, 3.179 at 124, in the
queue model for each of the 16 partitions, runs/r18_rate_sweep.rst).

The bench run ``+test=hot_partition`` ends with rate phases that hold the RTL
to bounds from the queue model. Each phase starts from a core reset, so the
design starts where the model does, and the egress is always ready. Phases of
uniform keys run at burst lengths of 32, 64, 96 and 124, each with the key
seeds 1 to 5, for 500 cycles of warm-up and 1,500 measured cycles. Key n of
seed s is the final mix of MurmurHash3 over ``{s[7:0], n[23:0]}`` (function
``rate_key`` in the model and the bench). The rows taken at the ingress port
give the total rate, pooled over the five seeds, and the rows sent per TDEST
give the rate of each partition. The phases run with SEED 0 and 16
partitions. Key n goes to lane n mod 4 of the phase's beat n/4, rounded down,
and every row is valid. In the last phases each partition in turn
takes every row at a burst length of 96. A first batch of three rows, flushed
and drained, leaves its commit pointer at the last slot of a group, so that
every commit step reads all three look-ahead flags of the next group. These
phases run 200 cycles of warm-up and 600 measured cycles.

The bounds come from ``python3 model/bilby_model.py rates``, which runs the
same phases with the same keys, counts rows at the same ports and measures the
same cycles. On the RTL of the freeze it gives each figure of the bench to the
third decimal, for every seed and partition. The following table gives the
model's figures and the bounds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Phases
     - Total, model
     - Total, bound
     - Lowest partition, model
     - Partition bound
   * - Uniform, burst 32
     - 3.998
     - 3.958
     - 0.235
     - 0.230
   * - Uniform, burst 64
     - 3.998
     - 3.958
     - 0.230
     - 0.221
   * - Uniform, burst 96
     - 2.991
     - 2.961
     - 0.166
     - 0.153
   * - Uniform, burst 124
     - 2.458
     - 2.433
     - 0.149
     - 0.132
   * - One partition alone, burst 96
     - 3.840
     - 3.801
     -
     -

The totals are bounded 1% below the model. The model matches the bench
exactly, so the margin covers no spread of samples. It lies above a shift of a
beat or two in a window (0.2%) and below the smallest known fault. A
commit step one slot short at a single group of one partition (the look-ahead
flag of slot 65 of partition 7 read as clear) lowers that partition alone to 3.767 rows per cycle,
1.9% below the model, and the check fails. A partition's count in a window
moves by a whole burst when a burst ends just before or after the window's
end, so the partition bounds lie one burst length over the 7,500 pooled
cycles below the model's lowest partition.

The phases start from reset, so at burst lengths of 96 and 124 they include
the start-up, in which all partitions fill their windows together. Their
figures therefore lie below the sustained rates above. Over 50,000 cycles
after 2,000 of warm-up, the keys of seeds 1 and 2 give 3.858 and 3.821 rows
per cycle at 96 and 3.077 and 3.017 at 124, in the model and on the RTL alike
(runs/r02_mutants.rst).


6. Slot memory and ordering
===========================

6.1 Slot banks
--------------

Bank b holds every slot whose tag satisfies ``tag mod 8 = b``. Each bank
contains two ``fakeregfile_128x64`` macros, each with one write port on
``wclk`` and one read port on ``rclk``. Macro 0 holds partitions 0 to 7 and
macro 1 partitions 8 to 15, at address ``{partition[2:0], tag[6:3]}``. The 16
macros of 128 words hold 2,048 slots, which is 128 slots for each of the 16
partitions. Four contiguous tags of a partition always lie in four different
banks, so the egress reads four slots per cycle without a conflict. A bank
writes at most one row and reads at most one row per cycle.

The write mask of the macros is tied to all ones. Each macro's ``wclk`` is gated
by its own write enable and its ``rclk`` by its own read enable, because the
macro's Liberty charges 1.35 pJ on every clock edge (section 12.2).

6.2 Pointers
------------

The ordering protocol uses four pointers per partition, listed in the following
table. All four are compared modulo 256, so that a full window (128) and an
empty one (0) differ.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pointer
     - Owner
     - Meaning
   * - ``seq[p]`` (16 bits)
     - tag assigner
     - Next tag. Its low seven bits are the slot.
   * - ``commit[p]``
     - commit
     - Every slot before it has been written.
   * - ``read[p]``
     - egress scheduler
     - Every slot before it has had its read request issued.
   * - ``free[p]``
     - tag assigner
     - ``read[p]`` registered once, one cycle old.

6.3 Protocol rules
------------------

The protocol has the following rules.

* A beat is accepted only within the window (section 4).
* The bitmap bit of slot (p, s) is set at the end of the cycle in which its
  bank's write register writes the macro.
* ``commit[p]`` advances only over set bits, up to four per cycle. The bits it
  passes are cleared at the end of the next cycle, from commit's registered
  pointer and step, which keeps the clear out of the commit loop. Commit never
  reads a bit behind its pointer.
* A slot is read only below ``commit[p]``, counted from the issue pointer
  (section 7.1).
* ``read[p]`` passes a slot when its read request is issued, and the tag
  assigner sees it one cycle later as ``free[p]``. The slot is written again
  only after the macro has read it, which the latencies of section 6.4 ensure.

6.4 Margins
-----------

A freed slot is written again only after the freed pointer has passed through
``free[p]``, the S3 register, the skid, a bank queue and the write register.
The following table counts that path at its shortest, from the cycle u in which
the scheduler's read request for slot s is valid.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - u
     - Read request for s valid. ``read[p]`` already counts s as read.
   * - u+1
     - Request on the macro pins. The macro reads s at the ``rclk`` edge that
       ends the cycle. ``free[p]`` includes s, and S3 can accept a beat that
       reuses s.
   * - u+2
     - The new row for s is in the S4 skid and enters its bank queue at the end
       of the cycle.
   * - u+3
     - Queue head. The row moves to the write register at the end of the cycle.
   * - u+4
     - Write register valid. The macro writes s at the ``wclk`` edge that ends
       the cycle.

The write of the reused slot comes three edges after its read. On the other
side, a row written at the end of cycle w sets its bit at the same edge. Commit
sees the bit in w+1 and passes it at the end of w+1, and the bit is cleared at
the end of w+2. The scheduler sees the new ``commit[p]`` in w+2 and its read
request is valid in w+3 at the earliest, so the macro is read at the end of
w+4, four edges after the write. A bit is therefore cleared before its slot can
be read, and set again only after the read, so no bit is set and cleared in the
same cycle.

6.5 Protocol models
-------------------

The ordering protocol is model-checked in two Murphi models,
``model/murphi/messages.m`` and ``model/murphi/pipeline.m``. ``make model``
compiles them with Rumur (C at -O2 with -mcx16) and runs them outside CI, with
four threads and a time-out of 600 s for each run.

In the message model every agent step and every message delivery is a rule of
its own, taken in any order, so writes land in any order and there are no
banks. A delivery to a slot in a state that does not expect it is an error. The
pipeline model fires one rule per clk_core cycle. It steps the path from the
ingress to the egress with the window test, the bank queues, the write
registers, the bitmap, commit, the scheduler's look-ahead and flush, and only
the stalls and bypasses stated in this specification.

Both models run at the smallest size at which requests collide: 2 partitions,
2 lanes, a window of 4 slots with pointers modulo 8, and a burst length of 2
rows. The pipeline model has 2 banks. The protocol is the same under a shift of
one partition's pointers, so each step ends with the pointers rotated to a
fixed origin, which keeps the state count down.

The models check the following properties.

* Ownership. No slot is written while it holds a row that has not been read,
  and no slot is read before its row has been written and committed.
* Data. The row read from a slot is the row written for that tag.
* Order. Each partition's rows leave in tag order, no burst crosses a flush
  mark, and every active partition gives one TUSER beat per batch.
* Deadlock. Every reachable state has a next step.

Writing the models fixed the following points. The message model assumes two
orderings, which the pipeline model checks against the planned latencies: a
read reaches the macro before the free pointer that covers it reaches the tag
assigner, and the flush marks reach the scheduler before commit passes them.
In the message model the free pointer therefore moves only after the read. The
RTL moves ``read[p]`` when the read is issued (section 6.3), which is safe only
because of the latencies of section 6.4.

The models leave out the following.

* The hash and the row values (a row is its partition and tag), the register
  interface, clk_cfg and clk_nb, the resets, the pass-through, and the lane
  rotation and output queue of the egress port. Only the pointer bits of
  ``seq[p]`` are modelled.
* Every burst length but one. At this scale only a burst length of 2 is
  legal.
* Liveness. Progress is checked only as freedom from deadlock. A batch whose
  flush never completes still shows up, because a later TLAST beat can wait at
  the ingress, which stops the input until the pipeline is quiet with the hold
  still set.
* In the message model, banks. A macro write and its bitmap set are one event.
* In the pipeline model, the stages S0 to S2 (one ingress register), settings
  per batch (every batch uses all partitions and the one burst length), the
  output credits (the egress never waits), and the skid's back-pressure, which
  is folded into ingress gaps and bank delays.
* The delayed bitmap clear. In both models commit clears a bit as it passes
  it, one cycle earlier than the RTL (section 6.3).
* Queue delays and batch ends together. Checked together they take more than
  five minutes, so the pipeline model runs twice (section 6.6).

6.6 Model results
-----------------

The runs of ``make model`` gave the results in the following table. The second
pipeline run has no TLAST, bursts of two beats, so that the next burst is
chosen during the current one, and bank queue heads that may wait up to four
cycles. The first has batch ends, bursts of one beat and queue delays from bank
collisions only.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 10 12

   * - Run
     - Model
     - States
     - Time
     - Verdict
   * - ``messages``
     - Message model
     - 19,640,124
     - 109 s
     - No error
   * - ``pipeline_batches``
     - Pipeline model with batch ends
     - 6,338,584
     - 227 s
     - No error
   * - ``pipeline_queues``
     - Pipeline model with queue delays
     - 1,180,690
     - 63 s
     - No error

``make -C model broken`` plants one fault at a time and requires each run to
report its own error, on one thread so that the trace is the same in every run.
Each planted fault is found, as the following table shows, with the length of
the error trace in rules fired and the bench run that drives the same case on
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 8 22 22 24

   * - Planted fault
     - Review
     - Message model
     - Pipeline model
     - Bench run
   * - Eligibility counted from ``read[p]``, not the issue pointer
     - DR-1
     - Burst crosses a flush mark (8)
     - Slot read before it is written (12)
     - ``+test=hot_partition``
   * - Burst length equal to the window
     - DR-3
     - Deadlock (11)
     - Deadlock (7)
     - ``+test=hot_partition``, ``+test=registers``
   * - Flush burst chosen without waiting for commit
     - DR-1
     - Slot read before it is written (6)
     - Slot read before commit passed it (7)
     - ``+test=batch_ends``
   * - Batch-end hold raised at S3 instead of S0
     - DR-6
     - Not modelled
     - Batch ends while the previous flush is pending (3)
     - ``+test=settings_change``, ``+test=batch_ends``
   * - Free pointer moved when the read is issued, not after the read
     -
     - Tag for a slot that is still in use (11)
     - Not modelled
     - ``+test=hot_partition``


7. Egress
=========

7.1 Bursts
----------

The scheduler keeps an issue pointer per partition, ``issue[p]``, which is
``read[p]`` plus the rows of every burst already chosen for p. A partition is
eligible when ``commit[p] - issue[p]`` is at least the burst length. Eligible
partitions are served round robin. The next burst is chosen during the current
one, so bursts normally follow each other without an idle cycle. A partition
whose next burst becomes eligible only in the last beat of its current burst
leaves one idle cycle after it (section 5.2). Because eligibility counts from
the issue pointer, a burst chosen ahead never reaches past ``commit[p]``.

A burst is ceil(n/4) beats of up to four rows of one partition, with TDEST set
to the partition and TLAST on its last beat. A normal burst carries exactly the
burst length. Each beat reads four contiguous slots from four banks, and the
read data returns three cycles after the request (request registered onto the
macro pins, macro read, capture register). Reads are unaligned, so the egress
port rotates the bank outputs into lane order.

The output queue is credit based, so the egress stops without loss when
``m_axis_tready`` falls. It holds six beats (``EGRESS_QUEUE_DEPTH`` in
``rtl/bilby_hpart.sv``), the ``m_axis`` output register and a five-entry FIFO
behind it. A credit is out for six cycles. It is taken in the cycle in which
the scheduler issues a beat, the beat reaches the queue four cycles later, and
the credit comes back from a register one cycle after the beat's handshake at
the port. Six beats therefore keep the egress at one beat per cycle, while five
would give at most 5/6 x 4 = 3.33 rows per cycle.

7.2 Batch end
-------------

An ingress beat with TLAST ends a batch. When it passes S3, the flush mark of
every partition active in the batch is set to its ``seq[p]`` after the beat, and
the batch's active mask and burst length are recorded for the scheduler. A
partition with a flush pending sends only committed rows. Its flush burst is
chosen once ``commit[p]`` has reached the smaller of ``issue[p]`` plus the burst
length and the mark, and carries the smaller of the burst length and
``mark - issue[p]`` rows, so no slot is read before it is written and no burst
crosses the mark. The partition's last beat of the batch carries TUSER. A
partition that has no row left once ``commit[p]`` reaches the mark sends one
end beat with TKEEP zero, TLAST and TUSER.

The flush record loads into the scheduler in the cycle after the TLAST beat is
accepted at S3, and the registered candidates see it one cycle later. A burst
chosen up to two cycles after that acceptance is therefore a normal burst. A
partition whose rows of the batch end exactly at the end of a normal burst
closes the batch in one of two ways. If that burst is chosen three or more
cycles after the acceptance, it is a flush burst with TUSER on its last beat,
and no end beat follows. If it was chosen earlier, it is a normal burst without
TUSER, and an end beat follows it. Which one occurs depends on when the last
rows of the batch are committed.

Normal bursts use the burst length of the latest beat accepted at S3. The
first beat of the next batch is accepted at S3 one cycle after the TLAST beat at
the earliest, and its burst length reaches the scheduler in the same cycle as
the flush record sets the pending flags. A flush-pending partition takes the
recorded length, so the rows of a closing batch never go out in bursts of the
next batch's length. For example, at a burst length of 64, with 40 committed
rows in a partition and the TLAST beat held at S3 by the window of another
partition while the burst length is written to 8, the partition sends nothing
until the TLAST beat passes and then one 40-row burst with TUSER. Its rows of
the next batch go out in bursts of 8.

The scheduler pulses ``batch_flush_done`` in the cycle after it issues the last
TUSER beat of the batch. A hold is raised at S0 when a TLAST beat leaves S0 for
the hash lanes and is cleared by that pulse. While the hold is set, a later
TLAST beat waits at S0, and beats behind it wait too. Beats without TLAST pass.
The hold sits at S0 and not at S3, because a second TLAST beat can leave S0
before the first one has set its flush marks at S3.

7.3 Burst length limits
-----------------------

The burst length is 4 to 124 rows in steps of 4. A beat brings at most four
rows to one partition, so a partition held at the window test has at least
128 - 4 + 1 = 125 rows in its window, and any burst length up to 124 makes it
eligible once they are committed. At 128 a partition can hold 126 committed rows
without being eligible while the next beat needs three more slots, and nothing
frees the window.


8. Settings per batch
=====================

The seed, partition count and burst length are registers on clk_cfg. A batch
uses the values that these registers hold at the handshake of its first beat on
the ingress port, and keeps them to its TLAST beat. S0 holds a batch settings
register of the three values and the seed term. It loads from the registers at
the handshake of a first beat, which is a beat taken while no batch is open at
the port, and holds at every other handshake. The settings that each beat is
stored with are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat at its handshake
     - Settings stored with the beat
   * - First beat of a batch, including a one-beat batch
     - Register values in the cycle of the handshake
   * - Any later beat of the batch
     - Batch settings register

The input register always holds the latest beat taken, so the batch settings
register also serves as the settings field of the input register. The skid
register has its own copy, loaded with the beat. Each beat carries its settings
through S1 to S3, the hash of its rows uses its seed and partition count, and
the flush uses the partition count and burst length recorded with the TLAST
beat (section 7.2). None of these registers is reset, because their values are
used only together with a valid beat.

A register write therefore reaches every batch whose first beat is taken at a
clk_core edge after the edge at which AW and W are accepted, whether or not the
ingress was idle in between. A batch whose first beat was taken earlier keeps
its values, also while its beats wait at S0. This covers a TLAST beat held at S0
by the flush of the previous batch, and a one-beat batch held there. The rule
that a sender can see at the ports is given in Bilby-HPART interface, section 8.


9. Clocks and resets
====================

9.1 Clocks
----------

The block has three clocks, listed in the following table with their periods
in the ``func`` mode. The ``shift`` mode is given in section 11.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Relation
   * - clk_core
     - 943 ps
     - Reference.
   * - clk_cfg
     - 1,886 ps
     - clk_core divided by two outside the block, rising edges aligned at the
       pins, timed with clk_core.
   * - clk_nb
     - 1,000 ps
     - Asynchronous to both.

Paths between clk_core and clk_cfg are ordinary timed paths and need no
synchronizer. In either direction the tightest of them gets one clk_core
period, since every clk_cfg edge coincides with a clk_core edge. The two pins
may differ by up to 20 ps in either direction, so these paths carry 48 ps of
setup and 28 ps of hold uncertainty instead of 28 and 8. The counters
live in clk_core and are read this way. No signal crosses between clk_nb and the
other two clocks.

9.2 Resets
----------

Each domain has an active-low reset, asynchronous at its pin (``rst_core_n``,
``rst_cfg_n``, ``rst_nb_n``). A ``reset_sync`` wrapper of two flops clocked in
the domain samples the pin and gives an active-high synchronous reset, because
the ASAP7 scan flops have no asynchronous reset. A unit may register the reset
once more for fan-out. In ``test_mode`` the wrapper passes the pin straight
through, so that scan controls the reset. A reset acts only at clock edges, so
its clock must run while it is asserted.

A reset is seen by the logic at most three edges after the pin changes (two
synchronizer flops and one local stage) and clears every state-holding register
at the next edge. The minimum pulse at the pin is 16 cycles of the domain's own
clock, four times those four edges, which also covers a pin edge that the first
synchronizer flop sees one cycle late. At clk_cfg the minimum spans 32 clk_core
cycles. The ready and valid outputs of every port are low from the first cycle
in which the synchronized reset is active until it ends, so no port accepts a
transfer while the logic behind it is in reset. Registers that hold only data
behind a valid bit (queue and skid payloads, pass-through data) are not reset,
and the macros are not cleared.

A reset of one domain alone has the effect given in the following table. The
resets can be applied and released in any order and at any phase of clk_cfg
against clk_core.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Cleared
     - Kept
   * - clk_core
     - Sequence counters, pointers, bitmap, queues, skids, egress state,
       counters, batch state and the S0 hold. Rows in flight are lost.
       ``s_axis_tready`` and ``m_axis_tvalid`` are low.
     - Register values. The first batch after the reset takes the settings
       at the handshake of its first beat, since no batch is open.
   * - clk_cfg
     - Registers return to their defaults. The ``s_axil_*`` ready and valid
       outputs are low and a transfer in progress is abandoned.
     - Core state and counters. An open batch keeps its held settings.
   * - clk_nb
     - Both valid flops. ``nb_out_valid`` is low.
     - Data flops, which are not reset.


10. Pass-through
================

The neighbour's bus enters on ``nb_in_data`` and ``nb_in_valid`` at the west
edge and leaves on ``nb_out_data`` and ``nb_out_valid`` at the east edge,
through two register stages of 513 bits on clk_nb, with a latency of two clk_nb
cycles. The 512 data flops of each stage are clock gated by the valid bit
entering that stage. The two valid flops run on the free-running clk_nb with a
reset, because a valid flop behind its own gate would keep its last value once
the gate closed and would have no defined value in reset. The first stage is
placed at the west edge and the second at the east edge.


11. Test
========

Full scan is inserted after synthesis by the project's OpenDB script
(``flow/scan.py``), with chains per clock domain of at most 600 flops, stitched
by location after global placement. Once the clock tree is built, each chain
is restitched so that it visits the flops of one leaf clock net in a row, with
its first and last flops kept. A shift path between two leaf nets shares
little clock path, so derates and skew make it miss hold, while a path within
one leaf net meets it. The following table gives the chains of the trial build at
depth 4.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Chains
     - Clock
     - Flops
     - Contents
   * - 0 to 20
     - clk_core
     - 11,514, 548 or 549 each
     - Every clk_core flop.
   * - 21
     - clk_cfg
     - 152
     - Registers, the AXI4-Lite slave and the clk_cfg reset synchronizer.
   * - 22, 23
     - clk_nb
     - 1,028, 514 each
     - Both stages of the pass-through and the clk_nb reset synchronizer,
       split by location.

Each step of queue depth adds 576 flops, about 27 per clk_core chain, so
depth 5 would still fit in 21 chains and depth 6 would need another. The scan
ports are ``scan_in[23:0]``, ``scan_out[23:0]``, ``scan_en`` and
``test_mode``. ``scan_out`` is tied low in the RTL until the chains are
stitched. In ``shift`` all three clocks run at 100 MHz with ``scan_en`` and
``test_mode`` held at 1 and the three resets held deasserted. The clock gates
are ASAP7 ICG cells whose SE pin is driven by ``scan_en``, so every gated clock
runs during shift. In ``capture`` the clocks also run at 100 MHz, with
``scan_en`` at 0 and ``test_mode`` at 1, so the resets come from their pins.
Both test modes are timed, each with its own constraints.


12. Size and power
==================

12.1 Size
---------

The size at a bank queue depth of 4 is listed in the following table, from the
first synthesis (runs/r03_first_synthesis.rst) and the trial placement of that
netlist after scan insertion (runs/r04_trial_placement.rst). Both are before
the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First synthesis
     - Trial placement
   * - Cells
     - 78,114
     - 80,618
   * - Flops
     - 12,694
     - 12,694, all scan
   * - Standard cell area
     - 9,761 um\ :sup:`2`
     - 11,103 um\ :sup:`2`
   * - Utilization
     -
     - 49.4%

At depth 8 the synthesis gives 97,035 cells. The planning estimate, about
54,000 placed cells against the 50,000 of the requirements, was low for three
reasons. The ASAP7 plain flops have only an inverted output, so each flop
carries an inverter, and synthesis adds fan-out buffers that placement later
replaces. The crossbar's lane selection, the bitmap's set and clear decoding
and the commit look-ahead were also undercounted. The counts per unit are given
in the synthesis record. The depth stays at 4 (section 5.2), and the planned
size is corrected to about 80,000 placed cells before the clock tree. The cell
ceiling of the sign-off limits, 100,000, leaves about 20,000 cells for the
clock tree, hold repair and ECOs.

12.2 Power
----------

The power at full load was estimated before synthesis at 90 mW, of which about
25 mW is in the logic and about 65 mW in the macros. Each macro is counted at
2.5 mW (40 mW in all), the figure used for IR analysis, and its clock energy
comes on top, at 1.35 pJ per edge and two edges per cycle on each clock pin. At
four rows per cycle each bank writes half a row per cycle, so each macro port
is clocked in about a quarter of the cycles, and the 32 gated clock pins add
32 x 0.25 x 2.7 pJ x 1.06 GHz = 23 mW. Without gating they would add 92 mW.

The logic share rests on the planning count of about 43,000 cells and is low
against the synthesized size. The static drop analysis of the first floorplan
(runs/r05_floorplan_drop.rst) carries the current estimate.


13. Floorplan
=============

13.1 Outline
------------

The outline follows the synthesized area. The following table derives the
outline of the trial build from the first synthesis at depth 4. It is derived
again from the netlist at RTL freeze and fixed then. Sizes are rounded to
multiples of 2.16 um, which keep the core on the site, row and M4 and M5 track
grids at once.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Quantity
     - Value
   * - Standard cells, first synthesis
     - 9,761.5 um\ :sup:`2`
   * - Scan, added width of 12,694 scan flops over plain flops
     - 925.4 um\ :sup:`2`
   * - Macros, 16 x 8.36 um x 33.6 um
     - 4,494.3 um\ :sup:`2`
   * - Core at 48% utilization, (9,761.5 + 925.4 + 4,494.3) / 0.48
     - 31,628 um\ :sup:`2`
   * - Width at an aspect of 1.3, sqrt(31,628 / 1.3) = 155.98 um
     - 155.52 um
   * - Height, 1.3 x 155.52 um = 202.18 um
     - 203.04 um
   * - Aspect and utilization of the core
     - 1.306, 48.1%
   * - Die, with a margin of 2.16 um on each side
     - 159.84 um x 207.36 um

13.2 Macros
-----------

The macros form two rows along the north and south core edges, next to the
power feed points (section 14). Each row holds four banks, and each bank is one
facing pair with macro 0 mirrored, so that the pin edges of both macros face a
shared channel of about 10.6 um. A pair is 27.4 um wide and a row of four pairs
109.5 um. The outer pairs sit flush with the core sides, and the other 46 um of
the 155.52 um row form three gaps of about 15 um between the pairs. The north
row holds banks 0, 2, 4 and 6 and the south row banks 1, 3, 5 and 7, so every
egress beat reads two banks in each row. The channel holds the bank's write
register, read address register, read capture register, clock gates and hold
buffers. The macros obstruct M1 to M4 only, so power straps and port wires
cross them on M5 to M7.

13.3 Logic
----------

The two macro rows take 2 x 33.6 = 67.2 um of the height and leave a logic band
of about 136 um. Logic sits in that band in data-flow order. The ingress
register and hash lanes lie just below the north row, then the tag assigner,
crossbar and bank queues, the bitmap and commit at the centre, and the egress
scheduler and port just above the south row. Port registers are placed close to
their pins.

The pass-through's 513 wires run west to east through a band on M6. At 25% of
M6 taken by the grid, 513 wires need 513 / 0.75 = 684 tracks at 64 nm, a band
of at least 44 um, which lies across the logic band with cells beneath it. Part
of the bus can move to M4 where M6 is short.

13.4 Pins
---------

Pins are on M5 on the north and south edges and on M4 on the west and east
edges. The following table gives the pin count on each edge against its
tracks on the core outline of section 13.1 (M4 and M5 at 48 nm).

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 12 18

   * - Edge
     - Layer
     - Ports
     - Pins
     - Tracks on the edge
   * - North
     - M5
     - ``s_axis_*``
     - 291
     - 3,240
   * - South
     - M5
     - ``m_axis_*``, ``s_axil_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``,
       ``rst_cfg_n``, ``scan_en``, ``test_mode``, ``scan_in[21:0]``,
       ``scan_out[21:0]``
     - 444
     - 3,240
   * - West
     - M4
     - ``nb_in_*``, ``clk_nb``, ``rst_nb_n``, ``scan_in[23:22]``,
       ``scan_out[23:22]``
     - 519
     - 4,230
   * - East
     - M4
     - ``nb_out_*``
     - 513
     - 4,230

No cell, route or pin lies above M7.


14. Power grid
==============

14.1 Structure
--------------

The grid uses M1 to M7 and has the following layers.

* M1 and M2 rails on the cell rows.
* Vertical M5 straps over the full core height, 25% of the M5 tracks per net,
  which also take the macros' M4 supply pins. The plan below assumed about
  10% per net over the logic band.
* Horizontal M6 straps, at most 25% of the M6 tracks in all, which tie M5 to M7.
* Vertical M7 straps, at most 40% of the M7 tracks in all (20% per net).

Feed points are placed at both ends of every M7 strap, where it reaches the
north or south edge of the block and the chip's M7 straps connect. The
resistances are the kit's, with 0.40 ohm per square on M7 and 0.46 ohm per
square on M5.

14.2 IR budget
--------------

The static drop is limited to 3% per rail, which is 21 mV of the 0.70 V typical
supply. The estimate below follows the planning power of section 12.2, with
90 mW / 0.70 V = 129 mA per net, of which 93 mA is in the macros (46.4 mA per
row) and 36 mA in the logic. Each edge feeds half the block, so half the logic
current (17.9 mA) crosses each macro row on the same straps as that row's own
current. A share of tracks is taken as the same share of the layer's width in
metal. At 20% of the 155.52 um width per net, M7 gives
0.40 / 31.1 um = 12.86 mOhm per um of height.

The drop from the edge to mid-die is listed in the following table, with M7
alone and with the M5 straps in parallel.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part of the drop
     - M7 alone
     - M7 and M5
   * - Resistance over the macro row (M5 at 25%)
     - 12.86 mOhm/um
     - 6.16 mOhm/um
   * - Resistance over the logic band (M5 at 10%)
     - 12.86 mOhm/um
     - 8.96 mOhm/um
   * - Macro row current over the 33.6 um row, 46.4 mA x R x 33.6 / 2
     - 10.0 mV
     - 4.8 mV
   * - Logic current crossing the row, 17.9 mA x R x 33.6
     - 7.7 mV
     - 3.7 mV
   * - Row edge to mid-die, 67.9 um, 17.9 mA x R x 67.9 / 2
     - 7.8 mV
     - 5.4 mV
   * - Total, before via stacks
     - 25.6 mV
     - 14.0 mV

M7 alone cannot meet the budget, and with the same load spread evenly over the
die it would drop about 42 mV. With the M5 straps about 7 mV remains for the
via stacks from M7 to the rails.

The first grid did not give the metal assumed here. Its M7 straps, 0.544 um
wide, lost tracks to a 0.096 um gap and to track alignment, so 37.6% of the M7
tracks gave only about 15% metal per net. The grid therefore places each pair of
0.544 um M7 straps on the track grid at the minimum gap, which gives 16.8% metal
per net for 39.5% of the tracks, and
0.984 um M5 straps over the full core height, with denser M6 over the macro
rows. With the M5 straps at 38.9% of the M5 tracks (17.7% metal per net),
the drop analysis at the floorplan, on an estimated 114.6 mW, gave 19.0 mV on
VDD and 18.2 mV on VSS (runs/r05_floorplan_drop.rst), but the routed block
of R14 dropped 21.4 mV on VDD at sign-off. The M5 straps were therefore made
denser, to 50.0% of the M5 tracks (22.8% metal per net), and R15's sign-off
reads 18.0 mV on VDD and 18.5 mV on VSS (runs/r15_release.rst).


15. Timing
==========

The limits of the specification are listed in the following table. They apply
in both modes unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Limit
     - Value
   * - Clock periods
     - As in section 9.1.
   * - Setup uncertainty
     - 28 ps
   * - Hold uncertainty
     - 8 ps
   * - Corners
     - Setup and hold at SS (0.63 V, 100 C). Hold also at FF (0.77 V, 0 C).
       Power and IR at TT (0.70 V, 25 C).
   * - Derates
     - 5% early and late on cells and nets. 10% on the macros, which have only
       a typical view.
   * - Port budgets
     - Outside share of the period for each interface, in Bilby-HPART
       interface, section 1. Counted from the mean clock arrival at the port
       registers.
   * - SLVT cells
     - At most 32% of the cells. LVT is the main flavour and unrestricted.

The port budgets leave the block 943 - 380 - 28 = 535 ps at the ingress,
943 - 425 - 28 = 490 ps at the egress, 1,886 - 945 - 28 = 913 ps at the
registers and 1,000 - 500 - 28 = 472 ps at the pass-through. Each ingress and
egress port wire crosses a macro row on M5, about 34 um.

The known tight paths are the S3 counter loop, the commit pointer loop (pointer,
128-to-1 bit select, run length, pointer), the crossbar fan-out of lane data to
every queue entry, and the macro read (218 ps at typical) into the capture
register. The macro inputs need 50 ps of hold, which would take about five
buffers on each of the 1,280 timed macro inputs if met by delay alone. The macro
clock pins are therefore placed on the register tree after clock tree
synthesis, and the macro clock gates are clocked 45 ps ahead of the mean
register arrival at SS by useful skew, so that hold buffers stay the
exception. The inputs have no minimum delay, so an input that reaches a
register directly misses hold by up to 30 ps at FF. Its port buffer is a hold
cell (HB1 to HB4) sized to the miss, where setup allows.

The clock trees are balanced across the clock gates. Each gate has its own
buffer on the register tree, at the tap whose arrival suits the gate, and the
leaves of each gated branch are brought to its latest leaf by delay buffers.
Sink clusters are 20 registers of at most 9.4 um, the diameter that holds 20
registers at the density of the sparser quarter of the placed area. No
register hangs on a branch net of a tree.
