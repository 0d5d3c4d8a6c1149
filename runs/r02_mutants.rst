==========================
R2. Mutants and coverage
==========================

``signoff run signoff/bilby_hpart.toml --only coverage,mutants -j 4`` on the
RTL of commit 0183979 with the bench of that commit, then ``--only mutants``
again with the bench of commit f7dff25. The draw is the same in both runs.

First run
=========

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 69 s
   FAIL  mutants      1 of 2 items passed, 1236 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Six mutants of the full draw and one of the control draw survived. Four sat in
the commit unit's look-ahead into the next group of four slots, one in the
bitmap's clear mask and one in the reset mask of ``s_axil_awready``. A commit
that passes an unwritten slot shows at the ports only if the egress reads the
slot before its late write lands, which uniform traffic at burst length 32
never gives. No bench run drove AW and W during a cfg reset.

Fix
===

The bench gained two phases, and the design was not changed. In test=hot_partition,
each partition in turn takes bursts of four while the last row of each burst is
sent to a bank that rows of other partitions keep busy, so that row is written
about eight cycles after the other three. A commit that passes it early then
sends a stale row, which the row check reports. In test=reset_cfg, AW and W are
held valid to a read-only address across a cfg reset at four phases.

Second run
==========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1053 s
           note: survivor 20 (all): rtl/commit.sv:52: u_commit.commit_group[415] stuck at 1 ...
           note: survivor 23 (all): rtl/commit.sv:52: u_commit.g_partition[7].upper_terms[46] stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Draw
     - First run
     - Second run
     - Bar
   * - all (30)
     - 24 caught
     - 28 caught
     - 26
   * - control (20)
     - 19 caught
     - 20 caught
     - 14

Listed weaknesses
=================

Survivor 23 only makes commit one cycle late when partition 7's pointer sits at
slot 62 or 63. Rows, order, framing and counters are unchanged, and the
interface document states no latency or per-partition rate bound that a port
check could hold it to. Survivor 20 acts only if slot 124 + j of partition 12 is
still unwritten when the next lap's row 128 + j has been written; no input that
reaches this was found with a queue depth of 4. This rests on reasoning about
the design, not on a proof.

Survivor 20 was later caught (third run below); the reasoning above about it
was wrong.

Coverage was not rerun with the second bench. The longer test=hot_partition
(about 17,800 clk_core cycles) has not been run at gate level.

Third run
=========

The bench gained the phase ``wrap_late_pattern`` at the end of
test=hot_partition, for every partition: commit crosses the end of the window
and stops at slot 2 or 3, the rows up to slot 4 follow in the next cycle, and
the row of slot 5 waits in its bank behind eleven rows of other partitions.
The bitmap clears the passed flags one cycle late, so survivor 20 then commits
past the unwritten slot 5 and the egress sends a stale row, which the row
check reports. On a hand-edited copy of the RTL with mutant 20 the test failed
on 5 of 5 seeds; the unmodified RTL passed. ``signoff run --only mutants`` on
the RTL of commit 7255b01 with this bench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 993 s
           note: survivor 23 (all): rtl/commit.sv:52: u_commit.g_partition[7].upper_terms[46] stuck at 0 ...

The full draw catches 29 of 30 (the other one proved equivalent) and the
control draw 20 of 20. Coverage with this bench (``--only coverage``): 100% of
607 lines and 99.6% of 261 branches; the branch not reached is the then-branch
of ``rtl/reset_sync.sv`` line 22. test=hot_partition now runs 22,393 clk_core
cycles under its 30,000-cycle watchdog.

Survivor 23 was measured on a hand-edited copy with a probe bench that is not
in the repository. It leaves uniform traffic unchanged, and with partition 7
alone it lowers the rate only at long bursts, as the following table shows.

.. list-table::
   :header-rows: 1

   * - Traffic
     - RTL
     - Mutant 23
   * - Partition 7 alone, bursts of 32
     - 4.000 rows per cycle
     - 4.000, latency 23 to 24 cycles
   * - Partition 7 alone, bursts of 96
     - 3.84
     - 3.765
   * - Partition 7 alone, bursts of 124
     - 3.18
     - 3.10

The specification gives rates for uniform keys only and no latency bound, so
no port check holds survivor 23. The same probe measured 3.76 rows per cycle
on uniform keys at bursts of 96 (one seed, 8,000 cycles), below the 3.864 that
the queue model gives for that burst length; this is listed as an open doubt.
The new phase relies on exact pipeline timing, and nothing checks that it
still reaches its case if latencies change.
