=====================================================================
032 Base-layer revision of both parts: bench, layout and sign-off
=====================================================================

Run 032 takes the one RTL revision of both parts (commit c261530) through
the bench and through layout from synthesis. It has three parts:

- the sign-off bench, coverage and mutation checks of both parts on the
  revised RTL, and the same bench on the RTL before the revision (commit
  6b0e85e with the present bench), in the working tree;
- ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
  ce0b286 on a build folder that started empty, begun at 08:57, which laid
  out release 1.2 of ``skiff_baq`` and release 1.1 of ``skiff_baq2`` side
  by side, each flow at 8 threads;
- ``.ci/run`` on a clean clone of commit ce0b286 with an empty HOME.

A first start of ``make signoff`` on commit 7cd55f6 stopped after 54 s:
under ``make -j2`` the flow's sub-make ran the steps named in one call side
by side, so ``do-1_synth`` read a netlist not yet written and
``do-2_floorplan`` copied a grid database not yet written. Commit ce0b286
runs each flow call with ``-j1``, and the run was started again on it.

Bench on the RTL before and after the revision
==============================================

``signoff run signoff/<part>.toml --only lock,design,bench`` with the
locked bench, on a clone of commit 6b0e85e with that bench copied in:

.. code-block:: text

   fail run/test=stats: BENCH FAIL at 7179061.1 ns: jtag_trst_n between edges 1 and 2:
        run taken without the statistics macro that SELECT named with START
   fail run/test=lines: BENCH FAIL at 10691879.8 ns: link byte 17067 at cycle 1229517
        (frame 27 of the run, word 0 header, byte 3): expected 00, seen 0c
   fail run/test=config: BENCH FAIL at 6698215.7 ns: config edge: replica 1 word at the
        load-start edge of a line on replica 1, STATUS REFUSED: expected 0x00000100
        (mask 0x00000100), seen 0x00000001

The same three failed on ``skiff_baq2`` (the lines failure at cycle
825,631), and every other run passed on both parts. The locked pending
list names the three as ``bench:test=NAME``, while the bench's items are
``run/test=NAME``, so the rows matched no item and were not used; the
project's ``signoff/pending`` stays empty.

On the revised RTL, ``--only lock,design,bench,coverage,mutants`` passed
on both parts: 17 of 17 bench items, lines 99.4% and branches 98.7%,
mutants 29 of 30 and 17 of 20 on ``skiff_baq`` and 28 of 30 and 17 of 20
on ``skiff_baq2``. The runs and figures are in the verification record,
section 4. ``make bench-faults``, ``make model-test``, ``make cases-check``
and ``make formal`` passed. ``make mbist-order-check-bad`` stopped on
``fail_before_done`` at 4,420,381 ns and ``make mbist-flags-check-bad`` on
``fail_flags_final`` at 120,105 ns, each as required.

skiff_baq, release 1.2
======================

Synthesis gave 30,646 cells by the flow's count and 30,613 by sign-off's.
The flow then gave the figures below, setup at the slow corner and hold at
the fast corner, each after the stage's own repair.

================= ========== ========== =============== ========= ======== ======== ========
Figure            Placed     Clock tree Global route    Routed    ECO 1    ECO 3    ECO 5
================= ========== ========== =============== ========= ======== ======== ========
Setup WNS (ns)    +0.058     +0.093     +0.050          -1.274    +0.210   +0.174   +0.175
Setup TNS (ns)    0.000      0.000      0.000           -1.421    0.000    0.000    0.000
Hold WNS (ns)     -0.641     +0.019     145 buffers     +0.021    +0.024   +0.024   +0.024
Overflow,                               0 after 9 extra 0         0        0        0
violations                              iterations
================= ========== ========== =============== ========= ======== ======== ========

The routed database missed setup on two endpoints only (TNS -1.421 ns with
a worst of -1.274 ns), which the first ECO round repaired with 65 buffers
on weak drivers and one split clock driver, 132 cells changed and 56 nets
routed again. Rounds 3 to 5 repair to a setup margin of 0.15 ns, and
round 5 found no miss and changed nothing. Detailed routing took 22 min.
The clock tree put the nine macros 0.44 to 0.52 ns ahead of the register
mean, with a worst clock slew of 139 ps at the slow corner.

.. code-block:: text

   VIEWS PASS
   PASS  lvs          28 of 28 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 2490 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS skiff_baq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

With ``--record`` the sign-off wrote the part's rows of
``runs/signoff.csv``: setup +0.175 ns, hold +0.024 ns, 104.27 mW,
632,048 um2 of cells, 30,613 cells at synthesis and 2.49 m of wire. The
timing of each mode and corner is listed below (ns).

========= ================= ============ ============
Mode      Corner            Setup        Hold
========= ================= ============ ============
func      slow              +0.175       +0.024
func      typical           +3.528       +0.025
func      fast              +5.275       +0.025
shift     slow              +2.101       +0.024
shift     typical           +4.721       +0.025
shift     fast              +6.055       +0.025
bist      slow              +0.175       +0.024
bist      typical           +3.528       +0.025
bist      fast              +5.275       +0.025
========= ================= ============ ============

The static IR drop is 0.49% (5.9 mV) on VDD and 0.34% on VSS, and the
clock slew at the typical corner 111.1 ps in every mode. The own checks
passed: utilization 53.18%, decap 90.4%, spares 2.12% (96 groups, none
used), farthest cell 128.5 um from a group, pads, TM2, 8 scan chains of
593 and 594 registers shifting at 25 MHz, a stuck bit in each of the 9
macros setting its own FAIL bit alone, and the four-state reset.
``make views-digest`` wrote ``release/skiff_baq-1.2.sha256`` (18 files),
and ``make layout-png`` the picture ``runs/layout.png``.

skiff_baq2, release 1.1
=======================

Synthesis gave 43,442 cells by the flow's count and 43,407 by sign-off's.

================= ========== ========== =============== ========= ======== ======== ========
Figure            Placed     Clock tree Global route    Routed    ECO 1    ECO 2    ECO 3
================= ========== ========== =============== ========= ======== ======== ========
Setup WNS (ns)    +0.009     +0.135     +0.041          -0.293    -0.118   +0.032   +0.166
Setup TNS (ns)    0.000      0.000      0.000           -1.027    -0.118   0.000    0.000
Hold WNS (ns)     -0.612     -0.010     repaired        -0.077    -0.014   +0.021   +0.042
Overflow,                               0 after 6 extra 0         0        0        0
violations                              iterations
================= ========== ========== =============== ========= ======== ======== ========

The global route began at -0.432 ns on the store data of bank 2 and its
repair took 45 min to reach +0.041 ns. Detailed routing took 39 min with no
violation. The first ECO round left one endpoint at -0.118 ns (``fft_ctrl``
``phase[0]`` to ``bank_array`` ``store_data[120]``) and one hold miss of
-0.014 ns at the twiddle macro's data input, which the second round
repaired. The third round repairs to 0.15 ns of setup and 0.04 ns of hold.
The fill step took 354 s, and every density window ends at least 1.5
points inside its rule.

.. code-block:: text

   PASS  lvs          28 of 28 items passed, 1818 s
   PASS  drc          3 of 3 items passed, 3143 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS skiff_baq2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off wrote the part's rows of ``runs/signoff.csv``: setup
+0.166 ns, hold +0.042 ns, 139.72 mW, 862,353 um2 of cells, a die of
6,661,561 um2 and 43,407 cells at synthesis. The timing of each mode and
corner is listed below (ns).

========= ================= ============ ============
Mode      Corner            Setup        Hold
========= ================= ============ ============
func      slow              +0.166       +0.083
func      typical           +3.495       +0.079
func      fast              +5.329       +0.043
shift     slow              +1.609       +0.083
shift     typical           +4.401       +0.079
shift     fast              +5.814       +0.042
bist      slow              +0.166       +0.083
bist      typical           +3.495       +0.079
bist      fast              +5.329       +0.043
========= ================= ============ ============

The static IR drop is 0.69% (8.3 mV) on VDD and 0.47% on VSS. The own
checks gave utilization 53.57%, decap 90.2%, spares 2.35% (120 groups,
none used, farthest cell 122.4 um from a group), pads, TM2 and floorplan
(20 of 20) passing, a register clock slew of 105.8, 67.8 and 45.1 ps at
slow, typical and fast in each mode, and 8 scan chains of 762 and 763
registers shifting at 25 MHz. The MBIST simulation through the TAP passed with no FAIL bit and a stuck bit in each of the 11 macros setting its own FAIL bit alone, and the four-state reset passed.

The clock report gives the macros' leads over the register mean on the
routed tree at the slow corner: bank 3 0.308 ns, replica 1 0.357 ns,
replica 0 0.368 ns, bank 2 0.378 ns, the twiddle table 0.412 ns, and the
other six 0.446 to 0.523 ns (DR-32).

``views-2`` failed in the run: the rule ``FORCE``, which the part's view
files name, stood in the Makefile beside the release source step that
commit 7cd55f6 took out, so make found no rule for it, wrote only the scan
description and pinout, and ``views-check-2`` failed on the missing
files. The part's sign-off reads the flow's results and went on. Commit
252356e declares ``FORCE`` in ``mk/views.mk``; the clone was moved to it
after the part's sign-off had begun, and ``make views-2`` and ``make
views-check-2`` then passed on the same build (VIEWS PASS). ``make
views-digest-2`` wrote ``release/skiff_baq2-1.1.sha256`` (18 files), and
``make layout-png-2`` the picture ``runs/skiff_baq2-routed.png``. Because
of the failed step, ``make signoff`` itself ended with status 2.


Time and CI
===========

``make signoff`` took 4 h 26 min (08:57 to 13:23), each flow pinned at 8
threads, on a machine shared with the CI check and the documents' work:
``skiff_baq`` reached SIGNOFF PASS at 11:50 and ``skiff_baq2`` at 13:06.
The two flows overlapped in detailed routing and ECO rounds, 16 threads
on 15 cores for about an hour.

``.ci/run`` on a clean clone of commit ce0b286 with an empty HOME passed
in 17 min 38 s (``make test``: the proofs, both parts' model tests, cases,
fault-injection benches, sign-off bench, coverage and mutants, placement,
floorplan and early checks, the name check and its failing demonstration,
and the part's pinout). Commit 252356e changes only the rule of the part's
views, which ``make test`` does not run.

Release bars
============

``make release`` then ran on the same build in 35 min 59 s and passed both
parts, each with its ``record`` check against the renewed rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS skiff_baq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS skiff_baq2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

