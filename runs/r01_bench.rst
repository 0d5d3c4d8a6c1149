=====================================
R1. Bench on the RTL, first full pass
=====================================

``signoff run signoff/bilby_hpart.toml --only lock,design,bench`` on the RTL of
commit 0183979, with the twelve runs of design.json.

Result
======

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        17 of 17 items passed, 62 s
   figures: bench_sustained_rows_per_cycle=3.998 bench_peak_rows_per_cycle=4

The sustained figure meets the specification's 3.8 rows per cycle at the bank
queue depth of 4, and the peak meets 4.0.

Cause and fix on the way
========================

The first attempt did not build. Verilator wrote forward declarations of four
bench functions marked ``no_inline_task`` outside their class once the sign-off
tool's probe was bound into the design (``declaration ... outside of class is
not definition``). The marks were removed, and the bench then built.

The next attempt failed in test=registers: ``STATUS bit 0 is 1, the ingress
batch is closed (last TLAST 13 edges before, flush pending)``. The interface
document defines a batch by port transfers, while the RTL followed the beat at
the head of the ingress stage, which can wait there behind the batch-end hold.
The status bit now follows the port; the settings rule still follows the head
beat.

Not checked here
================

Gate-level simulation, equivalence and the scan and four-state scripts were not
run. Mutants and coverage are in R2. The rates per partition and at burst
lengths of 64 to 124, with their bounds from the queue model, were added to
``+test=hot_partition`` later (R2, fourth run).
