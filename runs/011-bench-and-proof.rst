==============================================
011 Testbench through signoff, schedule proof
==============================================

The nine runs of the top-level testbench were taken through
``signoff run signoff/skiff_baq.toml --only lock,design,bench``. The first
run failed two checks in both ``resets`` runs:

.. code-block:: text

   BENCH FAIL ... ID read expected 5b400001, seen 00000000

An SPI frame whose chip select fell in the first ``clk`` cycle after the
core reset ended was ignored. The chip-select synchronizer was reset low
together with its history register, so the slave never saw the pin high
and never saw the frame start. The SPI synchronizers now run through reset,
and the history register still resets low, so a frame already open when
reset ends is ignored while one that starts after it is taken.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 38 s
   figures: bench_block_cycles=12260 bench_load_cycles=517 bench_forward_cycles=5240
   bench_multiply_cycles=1036 bench_inverse_cycles=5270 bench_coding_cycles=197
   bench_pass_latency=12 bench_mbist_cycles=10299

The statistics schedule (runs of four updates of one entry, forwarding from
the write-data register, no update two or three cycles after another of
its entry) is proved by k-induction in ``tests/formal/stats_schedule.sby``
with the macro's read data left free and the feed in its stated order
(``make formal``, smtbmc with z3, depth 24):

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.

The same harness on an earlier ``baq_stats`` that issued its updates without
holding them for their run failed at the distance assertion in step 19, so
the proof is seen to fail on a bad design.

============================== ============ ============
Figure                         Before       After
============================== ============ ============
Bench items passed             12 of 14     14 of 14
Block cycles (worst)           12,260       12,260
PASS_LATENCY, every pass       12           12
============================== ============ ============

Not run here: gate-level simulation, coverage and mutants (started next).
