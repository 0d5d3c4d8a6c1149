=====================
Bilby-HPART interface
=====================

``bilby_hpart`` takes rows on an AXI4-Stream slave, sends them partitioned on an
AXI4-Stream master, is set up through an AXI4-Lite slave and carries a
neighbour's bus through on a clock of its own. This document gives what is seen
at the ports and registers, fully enough to verify the block from. Stream and
register transfers follow the AMBA AXI4-Stream Protocol Specification and the
AXI4-Lite part of the AMBA AXI and ACE Protocol Specification, and only what
those leave open is stated here. The design itself is given in the document
Bilby-HPART specification.


1. Interfaces
=============

The interfaces are listed in the following table. A budget is the share of the
clock period used outside the block, as an input or output delay counted from
the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 16 30

   * - Interface
     - Ports
     - Clock
     - Edge, layer
     - Budget in / out
   * - Ingress, AXI4-Stream slave
     - ``s_axis_*``
     - clk_core
     - north, M5
     - 380 ps / 380 ps
   * - Egress, AXI4-Stream master
     - ``m_axis_*``
     - clk_core
     - south, M5
     - 425 ps / 425 ps
   * - Registers, AXI4-Lite slave
     - ``s_axil_*``
     - clk_cfg
     - south, M5
     - 945 ps / 945 ps
   * - Pass-through in
     - ``nb_in_*``
     - clk_nb
     - west, M4
     - 500 ps / none
   * - Pass-through out
     - ``nb_out_*``
     - clk_nb
     - east, M4
     - none / 500 ps
   * - Clocks and resets
     - section 2
     - none
     - south, west
     - Resets asynchronous
   * - Test
     - section 2
     - all
     - south, west
     - Shift and capture modes

The top has one parameter, given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Parameter
     - Default
     - Range
     - Effect
   * - ``BANK_QUEUE_DEPTH``
     - 4
     - 2 to 8
     - Entries in each of the eight bank queues. The function is the same at
       every depth. The throughput limits apply at 4 and above.


2. Clocks, resets and test
==========================

The clock, reset and test ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - south
     - Stream clock.
   * - ``clk_cfg``
     - in
     - 1
     - south
     - Register clock, clk_core divided by two outside the block with rising
       edges aligned at the pins, within 20 ps of clk_core.
   * - ``clk_nb``
     - in
     - 1
     - west
     - Pass-through clock, asynchronous to the other two.
   * - ``rst_core_n``
     - in
     - 1
     - south
     - Reset of the clk_core domain, active low.
   * - ``rst_cfg_n``
     - in
     - 1
     - south
     - Reset of the clk_cfg domain, active low.
   * - ``rst_nb_n``
     - in
     - 1
     - west
     - Reset of the clk_nb domain, active low.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. 0 in ``func`` and ``capture``, 1 in ``shift``.
   * - ``test_mode``
     - in
     - 1
     - south
     - Resets taken straight from the pins. 0 in ``func``, 1 in ``shift`` and
       ``capture``.
   * - ``scan_in``
     - in
     - 24
     - south, west
     - Chain inputs. Bits 21:0 on the south edge, bits 23:22 on the west edge.
   * - ``scan_out``
     - out
     - 24
     - south, west
     - Chain outputs, placed as ``scan_in``. Low until the chains are stitched.

The chains are 0 to 20 on clk_core, 21 on clk_cfg and 22 and 23 on clk_nb. The
clock periods of both modes are given in the specification, sections 9.1
and 11.


3. Ingress
==========

3.1 Ports
---------

The ingress ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axis_tdata``
     - in
     - 256
     - Four rows. Row i is bits 64i+63:64i, with the key in its bits 31:0 and
       the row ID in its bits 63:32.
   * - ``s_axis_tkeep``
     - in
     - 32
     - Bits 8i+7:8i belong to row i.
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a batch.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - Ready, driven from a register.

3.2 Transfers
-------------

A beat is transferred at a rising clk_core edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` does not depend on
``s_axis_tvalid`` in the same cycle. It falls when the ingress is full, which
happens while a partition's window is full, while rows collide in a bank queue,
while a TLAST beat waits at the batch-end hold (section 3.4) and during a core
reset. The throughput figures count rows transferred at this port per clk_core
cycle.

3.3 Rows and TKEEP
------------------

Row i is valid when any bit of ``s_axis_tkeep[8i+7:8i]`` is set, and is a null
row when all eight are clear. A sender drives each group all ones or all zeros.
Null rows are dropped and their data is ignored. Valid rows may lie in any
lanes, and the rows of a partition are ordered by beat and then by lane, lane 0
first.

3.4 Batches
-----------

A batch opens with its first transferred beat and closes with its beat with
TLAST (``STATUS`` bit 0). A beat with no valid row still opens a batch, and a
TLAST beat may carry zero to four rows. When the TLAST beat leaves the ingress
stage it raises a batch-end hold (``STATUS`` bit 1), which clears once the
egress scheduler has issued the last TUSER beat of that batch, at least three
clk_core cycles before that beat appears at ``m_axis``. A later TLAST beat
that arrives while the hold is set can be transferred, but it waits at the
ingress and every beat behind it waits too, so ``s_axis_tready`` can stay low
until the hold clears. No row is lost and the order is kept.


4. Egress
=========

4.1 Ports
---------

The egress ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``m_axis_tdata``
     - out
     - 256
     - Up to four rows of one partition, in lanes 0 to k-1.
   * - ``m_axis_tkeep``
     - out
     - 32
     - Bits 8i+7:8i all ones for lanes 0 to k-1, zero above.
   * - ``m_axis_tdest``
     - out
     - 4
     - Partition.
   * - ``m_axis_tuser``
     - out
     - [0:0]
     - Last beat of this partition in the batch.
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of a burst.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - Ready.

4.2 Beats and bursts
--------------------

All outputs are driven from registers. Once ``m_axis_tvalid`` is high, the beat
is held unchanged until it is transferred, except across a core reset. A burst
is a run of consecutive beats of one partition, ended by TLAST, and no beat of
another burst comes between them. Lane 0 carries the oldest row of a beat. The
TDATA lanes whose TKEEP is zero have no defined value.

The burst formats are listed in the following table, for a burst length L
(``BURST_LENGTH``, a multiple of 4) and n rows.

.. list-table::
   :header-rows: 1
   :widths: 30 16 24 10 20

   * - Burst
     - Beats
     - TKEEP
     - TLAST
     - TUSER
   * - Normal, n = L
     - L / 4
     - All ones
     - last beat
     - 0
   * - Last of its partition in the batch, 1 <= n <= L
     - ceil(n / 4)
     - All ones, last beat n - 4(beats - 1) lanes
     - last beat
     - last beat
   * - End beat, n = 0
     - 1
     - Zero
     - 1
     - 1

A batch end can also bring full bursts of L rows before the last one, which
look like normal bursts. When the rows of a partition in a batch end exactly at
the end of a full burst, the block sends either that burst with TUSER on its
last beat, or that burst without TUSER followed by an end beat. Which one
depends on internal timing, and a receiver must accept both.

4.3 Order
---------

A checker can hold the egress to the following rules. Where they say nothing,
the order is free.

* The rows sent with TDEST p are the valid rows of partition p transferred at
  the ingress, unchanged and in their ingress order.
* For each batch, every partition below the batch's partition count sends one
  TUSER beat, after every row of p from that batch and before every row of p
  from later batches. Partitions at or above the count send none.
* A burst carries rows of one batch only. Every burst except a TUSER burst
  carries exactly the burst length of its batch, and the TUSER burst carries at
  most that.
* Rows of an open batch leave only in full bursts. Once its TLAST beat has been
  transferred, and while ``m_axis_tready`` keeps being raised, every remaining
  row of the batch leaves.
* The order of bursts of different partitions is free. Eligible partitions are
  served round robin.


5. Pass-through
===============

The pass-through ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``nb_in_data``
     - in
     - 512
     - west
     - Word from the west neighbour.
   * - ``nb_in_valid``
     - in
     - 1
     - west
     - Word valid.
   * - ``nb_out_data``
     - out
     - 512
     - east
     - Word to the east neighbour.
   * - ``nb_out_valid``
     - out
     - 1
     - east
     - Word valid.

A word presented with ``nb_in_valid`` high in clk_nb cycle c appears on
``nb_out_data`` with ``nb_out_valid`` high in cycle c+2, once for each input
word. There is no handshake. ``nb_out_valid`` is low in every other cycle, and
``nb_out_data`` has a defined value only while ``nb_out_valid`` is high.


6. Register interface
=====================

6.1 Ports
---------

The AXI4-Lite ports are listed in the following table. There is no AWPROT or
ARPROT.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axil_awaddr``
     - in
     - 8
     - Write byte address.
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - Write address handshake.
   * - ``s_axil_wdata``
     - in
     - 32
     - Write data.
   * - ``s_axil_wstrb``
     - in
     - 4
     - Byte enables.
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - Write data handshake.
   * - ``s_axil_bresp``
     - out
     - 2
     - Write response, 00 OKAY or 10 SLVERR.
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - Write response handshake.
   * - ``s_axil_araddr``
     - in
     - 8
     - Read byte address.
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - Read address handshake.
   * - ``s_axil_rdata``
     - out
     - 32
     - Read data.
   * - ``s_axil_rresp``
     - out
     - 2
     - Read response, 00 OKAY or 10 SLVERR.
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - Read data handshake.

6.2 Transfers
-------------

The slave takes one write and one read at a time. AWREADY and WREADY are
raised together for one clk_cfg cycle, in the cycle after one in which AWREADY
is low, AWVALID and WVALID are both high, and no write response is pending or
BREADY is high. AW and W are therefore accepted together at the end of that
cycle, one cycle after both are valid at the earliest, and a master must not
wait for AWREADY before raising WVALID. ARREADY is raised in the same way, in
the cycle after one in which ARREADY is low, ARVALID is high, and no read
response is pending or RREADY is high. A register takes a written value at the
edge that accepts the write, and BVALID is high from the next cycle until
BREADY. A read returns the register's value at the edge that accepts AR, and
RVALID is high from the next cycle until RREADY.


7. Registers
============

7.1 Map
-------

The registers are listed in the following table. Addresses are byte
addresses, and bits not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 8 10 42

   * - Address
     - Name
     - Access
     - Reset
     - Bits
     - Content
   * - 0x00
     - ``SEED``
     - RW
     - 0
     - 31:0
     - Hash seed.
   * - 0x04
     - ``PARTITIONS``
     - RW
     - 16
     - 4:0
     - Active partition count, 1 to 16.
   * - 0x08
     - ``BURST_LENGTH``
     - RW
     - 32
     - 6:0
     - Rows per burst, 4 to 124 in steps of 4.
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - 1:0
     - Bit 0 batch open at the ingress port (section 3.4). Bit 1 batch-end
       hold set.
   * - 0x10
     - ``ROWS_IN``
     - RO
     - 0
     - 31:0
     - Valid rows transferred at the ingress.
   * - 0x14
     - ``ROWS_OUT``
     - RO
     - 0
     - 31:0
     - Rows transferred at the egress (TKEEP lanes at each transfer).
   * - 0x18
     - ``BURSTS``
     - RO
     - 0
     - 31:0
     - Beats with TLAST transferred at the egress, end beats included.
   * - 0x1C
     - ``BATCHES``
     - RO
     - 0
     - 31:0
     - Beats with TLAST transferred at the ingress.
   * - 0x20
     - ``STALL_CYCLES``
     - RO
     - 0
     - 31:0
     - clk_core cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low.
       After a core reset it counts stalled cycles from the one that ends at
       edge 3 after the pin rises (section 9).
   * - 0x40 + 4p
     - ``SEQUENCE_p``, p = 0 to 15
     - RO
     - 0
     - 15:0
     - Sequence counter ``seq[p]`` of partition p.

The five counters and the ``SEQUENCE_p`` registers wrap, at 2\ :sup:`32` and
2\ :sup:`16`. They, and ``STATUS``, live in the clk_core domain. The core reset
clears them and the clk_cfg reset does not. Each counter is updated at the
clk_core edge after the edge of its event, which is the edge of the transfer
or, for ``STALL_CYCLES``, the edge that ends the stalled cycle. A read of a
counter therefore includes the events up to the second clk_core edge before
the edge that accepts AR, and none at the last clk_core edge before it or at
that edge itself. ``STATUS`` and ``SEQUENCE_p`` have no such lag and return the
state after the last clk_core edge before the edge that accepts AR. ``STATUS``
bit 0 rises at the edge of a transfer without TLAST and falls at the edge of a
transfer with TLAST. Once every transferred row has left at the egress,
``SEQUENCE_p`` equals the number of valid rows of partition p transferred since
the core reset, modulo 2\ :sup:`16`.

7.2 Responses
-------------

The response to each kind of access is given in the following table. A refused
write changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Access
     - Response
     - Effect
   * - Write ``SEED``
     - OKAY
     - Bytes with their strobe set are written. No strobe, no change.
   * - Write ``PARTITIONS`` with ``wstrb[0]`` set and ``wdata[7:0]`` in 1 to 16
     - OKAY
     - Takes ``wdata[7:0]``. Bits 31:8 and the other strobes are ignored.
   * - Write ``PARTITIONS`` with any other byte 0 (0, 17 and above) or with
       ``wstrb[0]`` clear
     - SLVERR
     - Refused.
   * - Write ``BURST_LENGTH`` with ``wstrb[0]`` set and ``wdata[7:0]`` in 4 to
       124, a multiple of 4
     - OKAY
     - Takes ``wdata[7:0]``. Bits 31:8 and the other strobes are ignored.
   * - Write ``BURST_LENGTH`` with any other byte 0 (0, 2, 125, 128 and so on)
       or with ``wstrb[0]`` clear
     - SLVERR
     - Refused.
   * - Write to a read-only register
     - SLVERR
     - None.
   * - Read of a register
     - OKAY
     - Value at the edge that accepts AR.
   * - Write or read of any other address, including 0x24 to 0x3C, 0x80 to
       0xFF and any address that is not a multiple of 4
     - SLVERR
     - Read data 0. A write has no effect.


8. Settings and batches
=======================

``SEED``, ``PARTITIONS`` and ``BURST_LENGTH`` apply per batch. A batch is
hashed with the seed and partition count, and sent and flushed with the burst
length, that the registers hold at the clk_core edge of the handshake of its
first beat, and keeps them to its TLAST beat. A one-beat batch is its own first
beat. A register read always returns the register itself.

A write reaches every batch whose first beat is taken at a clk_core edge after
the clk_cfg edge that accepts AW and W, and no batch whose first beat was taken
at or before that edge. Two writes are accepted at different clk_cfg edges, so
a batch whose first beat is taken after the first write's accepting edge and at
or before the second's takes the first write's new value and the second
register's old value. Settings written while a batch is open, or while its
beats wait in the block, never change that batch. Idle cycles at the port play
no part.


9. Resets
=========

The resets are asynchronous at the pins and, while ``test_mode`` is 0, act
through two-flop synchronizers, so their clocks must run while they are
asserted. The last paragraph of this section gives ``capture``. The minimum
pulse is given in the specification, section 9.2. Edges below are counted from
the first rising edge of the domain's clock after the pin changes, for a pin
that changes clear of that edge. A pin that changes within a setup time of an
edge can be seen one edge later.

After the pin falls, the domain is in reset from the third edge at the latest.
A transfer accepted before then can be lost with the rest of the domain's
state. After the pin rises, the domain is still in reset at edges 1 and 2, and
is out of reset from edge 4 at the latest. The following table gives each
port's behaviour.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Ports
     - In reset
     - After the pin rises
   * - ``s_axis_*``
     - ``s_axis_tready`` low. Beats in the block are lost.
     - No transfer at edges 1 to 3. A beat offered from the first cycle and
       held is transferred at edge 5 at the latest.
   * - ``m_axis_*``
     - ``m_axis_tvalid`` low, also in the middle of a burst.
     - Valid stays low until rows arrive. The next beat opens a new burst.
   * - ``s_axil_*``
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low. A
       transfer in progress is abandoned.
     - No transfer at edges 1 and 2. A write or read offered from the first
       cycle and held is accepted at edge 5 at the latest.
   * - ``nb_in_*``, ``nb_out_*``
     - ``nb_out_valid`` low. Words in the two stages are lost.
     - A word sampled at edge 1 or 2 is dropped, at edge 3 it may pass, and
       from edge 4 it passes.

A reset of one domain leaves the ports of the others working. During a core
reset the registers can be read and written, and ``STATUS``, the counters and
``SEQUENCE_p`` read as zero. The next batch after it takes the register values
at its first beat, as section 8 says. A clk_cfg reset returns ``SEED``,
``PARTITIONS`` and ``BURST_LENGTH`` to their defaults at one clk_cfg edge, so a
batch whose first beat meets the reset takes all old values or all defaults.
An open batch keeps its settings, so the defaults apply from the next batch.
Outputs are undefined until each domain has seen its first reset.

In ``capture`` (``test_mode`` at 1) a reset acts straight from its pin, with
no synchronizer. The domain's ready and valid outputs are low while the pin is
low, every edge clears the domain's state, and the domain runs from the first
edge after the pin rises.


10. Requests that meet
======================

The outcome wherever two requests meet on one address or resource is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write and read of one register accepted at the same clk_cfg edge
     - The read returns the value from before the write.
   * - Read accepted at an edge after the edge that accepted a write
     - The read returns the written value.
   * - Refused write and a read of the same register at the same edge
     - The read returns the unchanged value. The write gets SLVERR.
   * - Register write while a batch is open
     - The register reads back the new value at once. The open batch keeps its
       copy, and the value applies to a later batch as section 8 says.
   * - Counter, ``STATUS`` or ``SEQUENCE_p`` read while it changes
     - As section 7.1 says. A counter misses the events at the last two
       clk_core edges up to the edge that accepts AR.
   * - Counter at its largest value
     - It wraps to zero.
   * - Two TLAST beats close together, even in consecutive beats
     - The second waits at the ingress until the egress has issued the first
       batch's last TUSER beat. ``s_axis_tready`` may fall meanwhile.
   * - TLAST beat with every row null
     - It ends the batch. Each active partition with rows left sends them in its
       TUSER burst, and each with none sends an end beat. ``BATCHES`` counts it.
   * - Beat with every row null and no TLAST
     - Transferred and dropped. It opens a batch if none is open.
   * - Null rows between valid rows of a beat
     - Dropped. The valid rows keep their order.
   * - Rows of one beat in one partition
     - Consecutive places in the partition, in lane order.
   * - Rows of one beat for one bank
     - They enter the bank queue over several cycles. The egress order is not
       affected, and ``s_axis_tready`` may fall.
   * - Rows of a partition in a batch ending exactly at the end of a full
       burst
     - That burst carries TUSER, or an end beat follows it. Either is correct
       (section 4.2).
   * - Several partitions eligible at once
     - Served round robin. Their relative order is free.
   * - ``m_axis_tready`` low
     - The beat is held. The ingress stalls once the block is full, and no row
       is lost.
   * - First cycle after each reset
     - As section 9 says.
