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

Fourth run
==========

The open doubt was a measuring error, not a fault of the RTL. The queue
model was corrected where it was idealized, and the bench gained rate phases
with bounds from that model, which also catch survivor 23.

Two loops of the queue model did not follow the RTL. Its bank queues gave no
room for the entry leaving the head in the same cycle, and its scheduler chose
straight into the current burst, where the RTL uses registered candidates and
a next-burst register. A probe bench (not in the repository) traced partition 7
alone at bursts of 96. When its next burst becomes eligible only in the last
beat of the current burst, ``choose`` rises in that cycle, ``next_valid`` is
high in the following one with ``current_valid`` low, and one egress cycle goes
idle. The window test then stalls one beat per burst, so 96 rows take 25
cycles (3.840 rows per cycle). With both loops corrected, the model gives the
RTL's figures to the third decimal, as the following table shows.

.. list-table::
   :header-rows: 1

   * - Case
     - Model before
     - Model after
     - RTL
   * - Depth 4, burst 32, sizing (50,000 cycles)
     - 3.957
     - 3.996
     - 3.998 (``+test=workload``)
   * - Depth 3, burst 32, rate keys of seeds 1 and 2, 20,000 cycles
     - 3.696 (sizing)
     - 3.950, 3.955
     - 3.950, 3.955 (copy at depth 3)
   * - Depth 2, same
     - 2.880 (sizing)
     - 3.617, 3.638
     - 3.617, 3.638 (copy at depth 2)
   * - Burst 96, rate keys of seeds 1 and 2, 50,000 cycles
     - 3.864 (sizing)
     - 3.858, 3.821
     - 3.858, 3.821
   * - Burst 124, same
     - 3.062 (sizing)
     - 3.077, 3.017
     - 3.077, 3.017
   * - Partition 7 alone, burst 96
     - 4.000
     - 3.840
     - 3.840

The depth 2 and 3 figures come from copies of the RTL with the depth
parameter changed, outside the repository. Over 50,000 cycles the RTL at
bursts of 96 stays above 3.8 rows per cycle. In windows of 8,000 cycles after
the warm-up, the model with the keys of seeds 1 to 5 ranges from 3.610 to 3.961,
so the probe's single 8,000-cycle reading of 3.76 lay inside that spread.

``+test=hot_partition`` now ends with the rate phases and bounds of the
specification's section 5.2, and ``python3 model/bilby_model.py rates`` gives
their bounds. From a core reset, uniform keys run at burst lengths of 32, 64,
96 and 124, with key seeds 1 to 5 each. Then every partition in turn takes
every row at bursts of 96, after a first batch of three rows that puts its
commit pointer at the last slot of a group. The run grows from 22,393 to
83,813 clk_core cycles, and the watchdog from 30,000 to 100,000. The rates
were put in this run and not in ``+test=workload`` because the workload run
supplies the activity for power.

The frozen RTL passes every bound. The following lines are from the run.

.. code-block:: text

   RATE burst 32 all seeds: 3.998 rows per cycle (bound 3.958)
   RATE burst 64 all seeds: 3.998 rows per cycle (bound 3.958)
   RATE burst 96 all seeds: 2.991 rows per cycle (bound 2.961)
   RATE burst 124 all seeds: 2.458 rows per cycle (bound 2.433)
   RATE burst 124 sent per partition: 0.165 0.155 0.165 0.169 0.165 0.182 0.165 0.156 0.165 0.150 0.149 0.165 0.165 0.157 0.165 0.149 (bound 0.132)
   RATE partition 7 alone, burst 96: 3.840 rows per cycle (bound 3.801)

A hand-edited copy of the RTL with mutant 23 fails only the check of
partition 7 alone, on two bench seeds. A copy at depth 2 fails the total bound
at all four burst lengths and the partition bound at 32.

.. code-block:: text

   RATE partition 7 alone, burst 96: 3.767 rows per cycle (bound 3.801)
   BENCH FAIL at 71676.959 ns: partition 7 alone takes 3.767 rows per cycle at burst length 96, below 3.801

The sign-off runs on the RTL of commit 7255b01 with this bench:

.. code-block:: text

   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        17 of 17 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 849 s
   PASS  coverage     3 of 3 items passed, 68 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - Full draw (30)
     - 29 caught, 1 equivalent
     - 30 caught, 1 equivalent
   * - Control draw (20)
     - 20 caught
     - 20 caught
   * - RTL simulation, all twelve runs
     - 4.0 s
     - 8.7 s
   * - Lines, branches
     - 100%, 99.6%
     - 100% of 607, 99.6% of 261

Survivor 23 is caught by ``test=hot_partition``. The branch not reached is
still the then-branch of ``rtl/reset_sync.sv`` line 22.

Not checked here
================

Gate-level simulation was not run with this bench, so the longer
``test=hot_partition`` has not run on a netlist. The power check was not run,
and its workload run is unchanged. A first mutant run was stopped and
restarted, because the bench file was edited while it was building. The
specification's section 7.1 says that bursts follow each other without an idle
cycle, which holds only when the next burst is chosen before the last beat of
the current one. The RTL was not changed.
