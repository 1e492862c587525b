=========================================================
024 Ring check, pass register and the bench of both parts
=========================================================

Run 024 holds the last RTL changes of ``skiff_baq2`` that run 022 gave
reasons for, and the bench, coverage and mutants of both parts on them. It
was made in the work tree at commits 94af2a0 (ring check) and 440bbc4
(pass register), on a machine shared with layout runs.

Ring check (DR-30)
==================

The check ``ring_read_first`` of ``input_ring`` kept its load record
(``loading``, ``requested``) through a soft reset, so ``resets`` with seed 1
failed on ``skiff_baq2`` in run 022. The record now clears on the soft
reset, as the sequencer does. The ring's logic is unchanged.

The flow's synthesis was run on ``rtl/`` before and after the edit, for both
tops, with the part's and the base's flow settings:

=============================== ================= ================= ===========
Top                             Before            After             Netlist
=============================== ================= ================= ===========
``skiff_baq2``                  43,230 cells      43,230 cells      byte-equal
``skiff_baq`` from ``rtl/``     30,307 cells      30,342 cells      differs
=============================== ================= ================= ===========

Both ``skiff_baq`` netlists have the same 4,859 registers. ABC maps the
logic differently, and a second form of the same edit (the soft reset
folded into the load-start branch) gave 30,197 cells, so the mapping
follows any change of the elaborated design. A synthesis repeated from the
same sources gave the same netlist. An equivalence check of the two
``skiff_baq`` netlists with Yosys (``equiv_make``, ``equiv_simple``)
matched its wires by name across the two mappings, found 80,559 cells to
prove and proved about 50 a minute, so it was stopped without a result. It
is not needed for the releases, whose sources are derived from ``rtl/`` by
``scripts/release_sources.sh`` and keep the old check: the derived 1.1 and
1.0 sources were byte-equal to those of run 023 after each commit, so their
builds do not change (run 026 rebuilds them).

``make ring-check-bad`` builds the part's bench on a copy of ``rtl/`` whose
load base is two words late (``ready_base`` + 3) and runs the workload:

.. code-block:: text

   [3539972000] %Error: input_ring.sv:237: Assertion failed in
   skiff_baq_tb.dut.u_core.u_input_ring.ring_read_first: 'assert' failed.
   RING CHECK FAILS ON THE LATE LOAD BASE

Pass register
=============

In run 022 the stage register of ``fft_ctrl`` reached the second butterfly
through the decode of ``butterfly_pass`` and ``butterfly_scale`` and the
butterfly's adder chain, 59 levels at -0.031 ns in a second global route.
With two butterflies the decode is now registered once in ``skiff_core``
(``g_pass_register``). The decode changes only when the pipeline has
drained, and the first read of a stage comes in the cycle after, so no
cycle moves. The assertion ``pass_register_current`` holds the register
equal to the decode in every cycle within 11 cycles of a read, which
covers every cycle in which a butterfly holds an operation.
``make pass-check-bad`` holds the register while reads are issued, in a
copy, and the passes run stops:

.. code-block:: text

   [3544416000] %Error: skiff_core.sv:474: Assertion failed in
   skiff_baq_tb.dut.u_core.g_pass_register.pass_register_current: 'assert' failed.
   PASS REGISTER CHECK FAILS ON THE HELD REGISTER

The part's synthesis at 440bbc4 gave 42,890 standard cells (the report's
42,969 less 68 pads and 11 macros), 340 fewer than run 022, with three more
registers.

Bench, coverage and mutants
===========================

``signoff run signoff/SKIFF.toml --only lock,design,bench,coverage,mutants``
at 440bbc4, with ``signoff/pending`` empty, gave SIGNOFF PARTIAL with every
check run passed for both parts:

============================ ============================== ==============================
Check or figure              ``skiff_baq``                  ``skiff_baq2``
============================ ============================== ==============================
bench                        12 of 12 runs, 32.1 s          12 of 12 runs, 33.8 s
coverage, lines              99.4% (1,399 of 1,408)         99.4% (1,418 of 1,427)
coverage, branches           98.7% (608 of 616)             98.7% (614 of 622)
mutants, all                 29 of 30                       28 of 30
mutants, control             18 of 20                       17 of 20
``block_cycles``             12,260                         6,628 (limit 7,200)
``pass_latency``             12                             12
============================ ============================== ==============================

Every run of ``skiff_baq`` took the core cycles of release 1.1, and every
run of ``skiff_baq2`` that passed in run 022 took the same cycles again.
``resets`` with seed 1 now passes on the part in 925,799 cycles. The
survivors and their reasons are listed in the verification record,
section 4. The bench is locked, so no run was added for them.
