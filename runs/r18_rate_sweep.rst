==============================
R18. Rate sweeps of the model
==============================

Two sweeps of the queue model (``model/bilby_model.py``) at commit 3ee8e93,
made to give figures for the specification, section 5.2. The model was not
changed. No RTL simulation and no layout run belongs to this record. Each
script below is the generator of the table under it and was run from
``model/`` with ``PYTHONPATH=.`` on 14 processes (``run_pool``); the first
took 5 minutes 21 seconds, the second 3 seconds.

1. Sustained rate against the key seed
======================================

Depth 4, 16 partitions, SEED 0, uniform random keys from
``random.Random(seed)`` (the source of ``sizing``), an egress that is always
ready, 2,000 cycles of warm-up and 50,000 measured cycles, rows counted at the
ingress. Seeds 1 to 64 at every burst length from 4 to 124.

.. code-block:: python

   import sys
   import bilby_model as m
   seeds = range(1, 65)
   jobs = [(4, length, seed, 50000) for length in range(4, 125, 4) for seed in seeds]
   results = m.run_pool(m.sustained, jobs, 14)
   table = {}
   for (depth, length, seed, cycles), (_, _, rin, rout, hang) in zip(jobs, results):
       table.setdefault(length, []).append((rin, seed, hang))
   print("burst  seeds  lowest(seed)  highest(seed)  below3.8  hangs")
   for length in sorted(table):
       rows = table[length]
       ok = [r for r in rows if r[2] is None]
       lo = min(ok); hi = max(ok)
       print("%5d  %5d  %.3f (%d)  %.3f (%d)  %d  %d" % (length, len(rows), lo[0], lo[1], hi[0], hi[1],
             sum(1 for r in ok if r[0] < 3.8), len(rows) - len(ok)))

.. code-block:: text

   burst  seeds  lowest(seed)  highest(seed)  below3.8  hangs
       4     64  3.995 (43)  3.997 (26)  0  0
       8     64  3.995 (43)  3.997 (26)  0  0
      12     64  3.995 (43)  3.997 (26)  0  0
      16     64  3.995 (43)  3.997 (26)  0  0
      20     64  3.995 (43)  3.997 (26)  0  0
      24     64  3.995 (43)  3.997 (26)  0  0
      28     64  3.995 (43)  3.997 (26)  0  0
      32     64  3.995 (43)  3.997 (26)  0  0
      36     64  3.995 (43)  3.997 (26)  0  0
      40     64  3.995 (43)  3.997 (26)  0  0
      44     64  3.995 (43)  3.997 (26)  0  0
      48     64  3.995 (43)  3.997 (26)  0  0
      52     64  3.995 (43)  3.997 (26)  0  0
      56     64  3.995 (43)  3.997 (26)  0  0
      60     64  3.995 (43)  3.997 (26)  0  0
      64     64  3.993 (19)  3.997 (26)  0  0
      68     64  3.993 (56)  3.997 (26)  0  0
      72     64  3.992 (49)  3.997 (27)  0  0
      76     64  3.987 (63)  3.997 (55)  0  0
      80     64  3.979 (45)  3.995 (38)  0  0
      84     64  3.955 (62)  3.990 (50)  0  0
      88     64  3.903 (57)  3.977 (38)  0  0
      92     64  3.850 (21)  3.969 (8)  0  0
      96     64  3.767 (22)  3.921 (8)  7  0
     100     64  3.630 (25)  3.858 (46)  51  0
     104     64  3.534 (25)  3.795 (8)  64  0
     108     64  3.445 (25)  3.695 (46)  64  0
     112     64  3.388 (30)  3.575 (62)  64  0
     116     64  3.244 (30)  3.469 (62)  64  0
     120     64  3.108 (30)  3.315 (32)  64  0
     124     64  2.968 (30)  3.112 (62)  64  0

The lowest column gives the lowest rate over the 64 seeds and the seed that gave
it; below3.8 counts the seeds under 3.8 rows per cycle. Every seed meets 3.8 up
to a burst length of 92 (lowest 3.850, seed 21). At 96, 7 seeds miss it and at
100, 51; from 104 up every seed misses it. No run hung. Seed 1, the seed of
``sizing``, gives 3.877 at 96, 3.795 at 100 and 3.048 at 124, the figures of
the specification's table.

2. One partition alone
======================

``rate_run`` as the bench's last rate phases run it: SEED 0 and 16 partitions,
a core reset, a first batch of three rows of partition p, flushed and drained,
then four valid rows of p in every beat with no TLAST, an egress that is always
ready, 400 cycles of warm-up and 3,000 measured cycles, rows counted at the
ingress. Each of the 16 partitions at every burst length L from 64 to 124. The
last column is L/(L/4 + (L - 92)/4) for L above 92, the rate with (L - 92)/4
idle egress cycles after each burst.

.. code-block:: python

   import bilby_model as m
   lengths = range(64, 125, 4)
   jobs = [(length, 0, p, 3, 400, 3000) for length in lengths for p in range(16)]
   results = m.run_pool(m.rate_run, jobs, 14)
   table = {}
   for job, (taken, sent) in zip(jobs, results):
       table.setdefault(job[0], []).append(taken / 3000)
   print("burst  lowest  highest  (L-92)/4 idle: L/(L/4+idle)")
   for length in lengths:
       idle = max(0, (length - 92) // 4)
       print("%5d  %.3f  %.3f  %.3f" % (length, min(table[length]), max(table[length]),
             length / (length / 4 + idle)))

.. code-block:: text

   burst  lowest  highest  (L-92)/4 idle: L/(L/4+idle)
      64  4.000  4.000  4.000
      68  4.000  4.000  4.000
      72  4.000  4.000  4.000
      76  4.000  4.000  4.000
      80  4.000  4.000  4.000
      84  4.000  4.000  4.000
      88  4.000  4.000  4.000
      92  4.000  4.000  4.000
      96  3.840  3.840  3.840
     100  3.704  3.704  3.704
     104  3.588  3.588  3.586
     108  3.483  3.483  3.484
     112  3.395  3.395  3.394
     116  3.315  3.315  3.314
     120  3.244  3.244  3.243
     124  3.179  3.179  3.179

All 16 partitions give the same rate at each length. It is 4.000 up to 92 and
agrees with (L - 92)/4 idle cycles per burst from 96 up, to the third decimal
at 96, 100 and 124 and within 0.002 at the other lengths, where the 3,000
measured cycles do not hold a whole number of bursts.
