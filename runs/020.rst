==================================================
020 Clean-checkout sign-off and release 1.0
==================================================

Run 020 is the layout of record and release 1.0. A clean clone of commit
e1edf37 was laid into an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` ran there with 8 threads. It built the chip from
synthesis to the filled and sealed GDS, wrote and checked the hand-off
views, ran the whole ``signoff run`` with ``--record``, and then the
project's layout checks and netlist simulations. The make ended with exit
0 after 1 h 56 min: 1 h 16 min to the GDS, 1 min for the views, 30 min of
sign-off and 9 min of the project's scripts. ``make release`` then ran
``signoff run signoff/skiff_baq.toml --release`` on the same build.

The flow stages equal those of run 019 (same RTL and flow content, 8
threads). The final netlist and DEF are identical, and the GDS differs only
in its time stamps.

.. code-block:: text

   [INFO FLW-0970] Routed: setup -0.630 ns (TNS -5.120), hold -0.036 ns (TNS -0.038).
   [INFO FLW-0975] ECO: 79 slew, capacitance and fanout misses and 30 on output pad pins, 2 crowded clock drivers, worst clock slew 134 ps.
   [INFO FLW-0971] ECO: 99 cells changed, 81 nets to route again.
   [INFO FLW-0973] ECO: 17 nets break the antenna rules, round 1.
   [INFO FLW-0970] After the ECO: setup 0.134 ns (TNS 0.000), hold 0.021 ns (TNS 0.000).

Sign-off
========

.. code-block:: text

   VIEWS PASS
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        60 of 60 items passed, 50 s
   PASS  crossings    11 of 11 items passed, 54 s
   PASS  electrical   28 of 28 items passed, 48 s
   PASS  gatesim      24 of 24 items passed, 322 s
   PASS  power        4 of 4 items passed, 426 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  rtl          7 of 7 items passed, 588 s
   PASS  lvs          28 of 28 items passed, 875 s
   PASS  drc          3 of 3 items passed, 1627 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS skiff_baq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The lock check had nothing to compare in the
clone's folder, which has no lock beside it. The release run below
compared it and passed.

The project's own scripts passed on the database and netlist of this run:

.. code-block:: text

   PASS  utilization    53.02% (39318 cells, 630225 um2 of cells on 1188583 um2 of rows)
   PASS  decap          90.4% (42744 decap cells, 504655 um2 in 558358 um2 of free row space)
   PASS  spare_share    2.11% (95 groups, 13272 um2 of 630225 um2 of cells)
   PASS  spare_reach    38463 cells, farthest 141.8 um from a group
   PASS  pad_order      every side in the listed order
   PASS  tm2_spacing    213 TopMetal2 polygons, 207 wider than 5 um, none closer than 5 um over 50 um
   SCAN PASS: 8 described chains of 592, 593, 592, 593, 593, 592, 593, 593 registers shift 0011 and a walking one through every described cell in order at 25 MHz
   MBIST PASS: 11 macro bits pass March C- through the TAP, and a stuck bit in the twiddle macro sets FAIL bit 8 alone
   RESET PASS: control outputs known and status_busy low after rst_n alone (4 clk periods)

Against the freeze
==================

================================ ==================== ====================
Figure                           Run 017 (b85a09b)    Run 020 (e1edf37)
================================ ==================== ====================
Frame                            145 words            158 words
Standard cells at synthesis      29,831               30,242
Setup WNS at sign-off (ns)       +0.223               +0.134
Hold WNS at sign-off (ns)        +0.022               +0.021
Clock slew, typical (ps)         94.9                 84.3
Workload power (mW)              104.90               104.68
IR drop                          0.52% (6.3 mV)       0.45% (5.4 mV)
Utilization, routed              52.44%               53.02%
Decap share                      90.7%                90.4%
Spare reach (um)                 143.2                141.8
Wire length (m)                  2.44                 2.54
Block cycles                     12,260               12,260
Mutants, all and control         29 of 30, 18 of 20   29 of 30, 17 of 20
Verdict                          FAIL (pending rows)  PASS
================================ ==================== ====================

Setup is 0.09 ns lower than at the freeze. The worst path now runs from
the coder's returned group counter through the threshold set select into
the code register, which the scale word's set storage widened. Control
mutants fell from 18 to 17 of 20 because the sign-off mutation check left
one equivalent mutant of ``fft_ctrl`` undecided this time.

Release
=======

``make release`` ran ``signoff run signoff/skiff_baq.toml --release`` in the
same build folder after the make above, with the lock beside the clone
this time. It took 21 min and passed every release bar:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1219 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS skiff_baq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is this build of commit e1edf37. Its hand-off views are those
that ``make signoff`` wrote into ``build/views/`` and checked (VIEWS PASS).
As the note says, the kit's extra DRC rules were not run in the release
run.

Not run
=======

The kit's antenna deck in its stricter form, which counts only diodes, is
not part of sign-off for this flat chip. It was run in a slot of its own on
the GDS of run 019, whose layout equals this one, and finished in 11 min
with no marker. The same deck flagged every Ant.b rule on a small made-up
cell with a 200 x 10 um Metal1 plate on a 0.2 um gate and no diode. Not
run on this layout: the fault-injection bench on the final netlist (it runs
on the RTL in ``make test``).
