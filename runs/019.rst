==================================================
019 Changed RTL to GDS in the work tree
==================================================

Run 019 built the chip from synthesis after the two RTL changes that
followed the freeze (the frame's configuration and scale words, and the
MBIST start that refuses host writes only once taken). It ran with 8
threads from the work tree at commit 2e2eb0f, with the ECO change of commit
04dd1c8. The die, core, notch, macro places and pad ring of the freeze were
kept.

Synthesis
=========

Synthesis gave 30,242 standard cells of 459,433 um2, 411 cells and
5,323 um2 more than the frozen RTL (29,831 cells, 454,110 um2, run 017).
The coder's two 24-bit sum registers, its configuration word with the two
halving counts and the wider write-data mux account for them.

.. code-block:: text

   [INFO FLW-0920] Scan replacement: 4741 registers replaced, 120 kept out of the chains.
   [INFO FLW-0941] Spare cells: 95 groups, 13272 um2, 2.35% of 563781 um2 of cells.
   [INFO FLW-0951] Clock tree of clk: 4507 sinks, mean arrival 2.860 ns at the slow corner.
   [INFO FLW-0961] Decap: 506671 um2 in 560334 um2 of free row space, 90.4%.
   [INFO FLW-0970] Routed: setup -0.630 ns (TNS -5.120), hold -0.036 ns (TNS -0.038).

ECO rounds
==========

The first ECO round stopped on its own check: the violator report held 109
miss lines and the script read 106. The three lines it could not read were
fanout misses, which have no slack column. The pattern now reads them, so
their drivers are buffered like the slew and capacitance misses, and the
round was run again.

.. code-block:: text

   [ERROR FLW-0977] ECO: 109 misses reported, 106 read.
   [INFO FLW-0975] ECO: 79 slew, capacitance and fanout misses and 30 on output pad pins, 2 crowded clock drivers, worst clock slew 134 ps.
   [INFO FLW-0976] ECO: 29 weak drivers given a buffer.
   [INFO FLW-0971] ECO: 99 cells changed, 81 nets to route again.
   [INFO FLW-0973] ECO: 17 nets break the antenna rules, round 1.
   [INFO FLW-0970] After the ECO: setup 0.104 ns (TNS 0.000), hold 0.021 ns (TNS 0.000).
   [INFO FLW-0971] ECO: 14 cells changed, 2 nets to route again.
   [INFO FLW-0970] After the ECO: setup 0.134 ns (TNS 0.000), hold 0.021 ns (TNS 0.000).

Rounds 3 to 5 repair setup to a margin of 0.15 ns. Each changed one to
three cells without moving the worst slack above +0.134 ns, and each still
routed its changed nets again. A round whose only misses are the output pad
pins would now write its database unchanged, which a trial on the ECO5
database of run 017 showed in about 2 minutes:

.. code-block:: text

   [INFO FLW-0975] ECO: 0 slew, capacitance and fanout misses and 30 on output pad pins, 0 crowded clock drivers, worst clock slew 140 ps.
   [INFO FLW-0972] ECO: no miss to repair on the routed database, no cell moved and no net routed again.

The worst path at the end runs from the coder's returned group counter
through the threshold set select into the code register (+0.134 ns). The
BIST compare of the replica stores is no longer among the worst paths, so
its read data was not registered.

Sign-off
========

A whole ``signoff run`` on the final database passed every check but two:

.. code-block:: text

   FAIL  crossings    9 of 11 items passed, 112 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core.u_adc_rx.read_binary[3] (clk) to u_core.u_adc_rx.g_read_sync[3].u_sync.u_stage0 (adc_clk), ...
   PASS  lvs          28 of 28 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 1957 s
   FAIL  record       24 of 26 items passed, 0 s
   SIGNOFF FAIL skiff_baq (not signed off): 28 passed; failed: crossings, record; ...

Synthesis of the changed RTL keeps one register for the equal top bits of
the binary and Gray pointers of the ADC FIFO and names it after the binary
pointer, where the frozen RTL's synthesis had named it after the Gray one.
The crossing entry now lists both names (commit e1edf37). The record check
failed because the figures moved against run 017 (wire length +3.9%,
excepted endpoints 2,922 against 2,950), and the run of record renews them.

The project's own scripts all passed on the database and netlist of this
run: utilization 53.02%, decap 90.4%, spares 2.11% with every cell within
141.8 um of a group, 68 pads on their sides and in order, TM2.bR spacing,
the views check, scan shift through 8 chains of 592 and 593 cells, MBIST
through the TAP with the stuck-bit macro, and the four-state reset.

================================ ============== ==============
Figure                           Run 017        Run 019
================================ ============== ==============
Standard cells at synthesis      29,831         30,242
Setup WNS at sign-off (ns)       +0.223         +0.134
Hold WNS at sign-off (ns)        +0.022         +0.021
Workload power (mW)              104.90         104.68
IR drop                          0.52%          0.45%
Clock slew, typical (ps)         94.9           84.3
Utilization, routed              52.44%         53.02%
Wire length (um)                 2,442,800      2,537,181
================================ ============== ==============

The layout of record is that of run 020, which rebuilt this database from a
clean checkout.
