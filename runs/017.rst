==============================================
017 Frozen RTL to GDS with corner parasitics
==============================================

Run 017 rebuilt the chip from synthesis after the last RTL change and took
it to a filled and sealed GDS. It ran with 8 threads. The changes against
run 015 were these:

- ``cmul`` no longer registers the top sum bit of its carry-save trees and
  its stage 2 copy, which are always 1. Synthesis removed both registers,
  so the RTL check of the sign-off command could not pair them and failed
  four product registers (``rtl``, on the database of run 015). The
  constant is proved by ``tests/formal/cmul_top_bit.sby``, and the proof
  was seen to fail with the correction's top bit taken out.
- The board's driver and load are set on the digital pins only, so the
  analog pads ``mon_*`` no longer carry them in any mode.
- The flow's extraction writes a nominal SPEF and one for each corner, with
  the capacitance 1.12 times nominal at the slow corner and 0.88 times at
  the fast corner (``flow/corner_spef.tcl``). The ECO rounds repair on
  those, and a setup margin of 0.05 ns and a hold margin of 0.02 ns are
  kept. The ECO now sources the committed flow SDC afresh.
- ECO rounds follow one another on the flow's own extraction, so that the
  build no longer needs a sign-off run in between.
- Metal3 takes the denser fill pattern of Metal2.
- The crossing entries name the MBIST running register that the TAP reads
  (``run_status``) and drop the binary pointer bit that synthesis merges
  into the Gray bit.

Synthesis and placement
=======================

Synthesis gave 29,831 standard cells of 454,110 um2, 67 cells fewer than
the same RTL with the constant registers.

.. code-block:: text

   [INFO FLW-0920] Scan replacement: 4690 registers replaced, 120 kept out of the chains.
   [INFO FLW-0935] Coefficient select: 203 gates moved onto 32 registers, 345 um on average.
   [INFO FLW-0933] Scan chain 0: 586 registers.
   PASS  scan_chains            8 chains of 586 or 587 registers, adc_data to link_data

Clock tree and routing
======================

.. code-block:: text

   [INFO FLW-0951] Clock tree of clk: 4456 sinks, mean arrival 2.869 ns at the slow corner.
   [INFO FLW-0957] Clock pins: 4810, worst slew 165 ps at the slow corner.
   [INFO FLW-0961] Decap: 514018 um2 in 566555 um2 of free row space, 90.7%.
   [INFO FLW-0970] Routed: setup -2.475 ns (TNS -17.462), hold -0.030 ns (TNS -0.061).

Global routing repaired setup to +0.050 ns on the parasitics estimated from
the global routes. The extraction of the routed database, at 1.12 times
the nominal capacitance, read -2.475 ns on the BIST compare of the replica
stores and -0.87 ns on the coefficient select. On those paths single-drive
gates drive nets of 70 to 200 fF, about twice what the global-route
estimate gave them. Over a sample of 3,709 nets the extraction reads 0.90
times the estimate in all, but 1.10 times on nets that the estimate puts
over 50 fF and up to 2.6 times on single long nets.

ECO rounds
==========

.. code-block:: text

   [INFO FLW-0971] ECO: 74 cells changed, 129 nets to route again.
   [INFO FLW-0970] After the ECO: setup 0.180 ns (TNS 0.000), hold 0.020 ns (TNS 0.000).
   [INFO FLW-0971] ECO: 9 cells changed, 7 nets to route again.
   [INFO FLW-0970] After the ECO: setup -0.162 ns (TNS -0.340), hold 0.022 ns (TNS 0.000).
   [INFO FLW-0971] ECO: 4 cells changed, 5 nets to route again.
   [INFO FLW-0970] After the ECO: setup 0.215 ns (TNS 0.000), hold 0.022 ns (TNS 0.000).

The second round buffered fanout on the coefficient select with
single-drive buffers, which the router then gave 100 to 190 fF each, and
missed by 0.162 ns. The third round, with a setup margin of 0.15 ns, sized
those buffers up. It is now part of the build (``make eco``).

Electrical misses that the rounds leave, at the slow corner and besides the
output pads (held to their tables as macro pins):

- Slew of 2.62 to 2.98 ns against 2.51 ns on three ring read-address nets
  (``input_ring.read_row``), each about 480 um from a single-drive XOR to
  the address register at the ring macro, and on one net of the same logic.
- Capacitance of 310 to 390 fF against 300 fF on five nets, and a fanout
  of 9 on one ECO buffer, whose net also reaches an antenna diode 830 um
  away that stayed from an earlier branch of it.
- Macro pin limits: 0.61 ns of slew against 0.60 ns on one BIST address
  pin of the statistics macro, and 70 fF against 60 fF on one twiddle data
  output.

``repair_design`` in the ECO found these and did not mend them.

Rounds 4 and 5
==============

The ECO now gives each driver behind such a miss a buffer of drive 4
beside it that takes over its loads. Its first form put one buffer on the
BIST address bit that reaches nine macros, which raised the slew at three
macro pins to 0.85 ns and the fanout of the buffer to 9, so that round was
run again from the third round's database with a net of more than four
loads split into two groups, each with a buffer of drive 8 at its centre.
The fifth round buffered the one flip-flop output left at 300 fF.

.. code-block:: text

   [INFO FLW-0976] ECO: 11 weak drivers given a buffer.
   [INFO FLW-0970] After the ECO: setup 0.224 ns (TNS 0.000), hold 0.016 ns (TNS 0.000).
   [INFO FLW-0976] ECO: 1 weak drivers given a buffer.
   [INFO FLW-0970] After the ECO: setup 0.223 ns (TNS 0.000), hold 0.022 ns (TNS 0.000).

Rounds 1 to 3 of this run ran before the driver buffering was written, and
round 4 before a wide net's two group buffers got a buffer of drive 8
beside the driver, which ``flow/eco.tcl`` now adds. A build from the
committed files therefore runs all five rounds with the present ECO, and
its figures will differ from these.

Figures
=======

The table follows the database from placement to the fifth ECO round.
Placement used ideal clocks, the tree and global route estimated
parasitics, and the routed and ECO columns the flow's extraction at 1.12
and 0.88 times nominal.

================================ ========== ========== ========== ========== ========== ========== ==========
Figure                           Placed     Clock tree Global     Routed     ECO 2      ECO 3      ECO 5
                                                       route
================================ ========== ========== ========== ========== ========== ========== ==========
Setup WNS, slow (ns)             -0.013     +0.134     +0.050     -2.475     -0.162     +0.215     +0.223
Setup TNS, slow (ns)             -0.044     0.000      0.000      -17.462    -0.340     0.000      0.000
Hold WNS, fast (ns)              -0.645     +0.051                -0.030     +0.022     +0.022     +0.022
Router violations                                                 0          0          0          0
Cell area (um2)                  556,261                                                622,978    623,323
Utilization                      46.8%                                                  52.41%     52.44%
================================ ========== ========== ========== ========== ========== ========== ==========

Checks on the final database
============================

The project's layout checks and netlist simulations passed on the final
database of the third round and again on that of the fifth. The lines
below are from the fifth.

.. code-block:: text

   PASS  utilization    52.44% (38809 cells, 623323 um2 of cells on 1188583 um2 of rows)
   PASS  decap          90.7% (43280 decap cells, 512677 um2 in 565260 um2 of free row space)
   PASS  spare_share    2.11% (94 groups, 13133 um2 of 623323 um2 of cells)
   PASS  spare_reach    37963 cells, farthest 143.2 um from a group
   PASS  pad_sides      40 signal pads on their sides
   PASS  pad_order      every side in the listed order
   PASS  tm2_spacing    213 TopMetal2 polygons, 207 wider than 5 um, none closer than 5 um over 50 um
   RESET PASS: netlist 6_final.v (102198 instances, 4904 flip-flops annotated): control outputs known and status_busy low after rst_n alone (4 clk periods) (20.0 s)
   SCAN PASS: 8 chains of 586, 586, 586, 587, 586, 586, 586, 587 registers shift 0011 and a walking one unchanged at 25 MHz (4904 flip-flops annotated) (56.2 s)
   MBIST PASS: 11 macro bits pass March C- through the TAP, and a stuck bit in the twiddle macro sets FAIL bit 8 alone (4904 flip-flops annotated) (130.5 s)

Whole sign-off runs
===================

``signoff run signoff/skiff_baq.toml`` first read the final database of
the third ECO round and its GDS, in every mode and at every corner. Its verdict was
SIGNOFF FAIL, and every failure was a pending row under which nothing
failed any more:

.. code-block:: text

   PASS  lvs          28 of 28 items passed, 1119 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  power        4 of 4 items passed, 527 s
   PASS  routing      6 of 6 items passed, 633 s
   FAIL  slack        60 of 61 items passed, 91 s
           fail pending/*: nothing fails under the pending row skiff_baq:slack:*: remove the row
   FAIL  drc          3 of 4 items passed, 1896 s
           fail pending/*: nothing fails under the pending row skiff_baq:drc:*: remove the row
   FAIL  rtl          7 of 8 items passed, 764 s
           note: not a full proof: 2 of 18689 compare points rest on 20000 random cycles (u_core.u_baq_coder.prev_used[0], u_core.u_baq_coder.set_group[0][0])
   OPEN  electrical   16 of 28 items passed, 90 s
           fail slew/func/slow_1p08V_125C: 14 pins over; worst u_core.u_input_ring.u_ring1.u_port_b.macro_addr[8]$_DFF_P_/D 2.977 ns (at most 2.507), _29928_/Y 2.973 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst fanout9968/X 394.9 fF (at most 300), u_core.u_replica_store.u_replica1.u_port.rdata[27]$_DFFE_PP_/Q 337.9 fF (at most 300)
   OPEN  goals        0 of 1 items passed, 0 s
   figures: ... synth_cells=29875 die_area_um2=5.8129e+06 core_area_um2=2.9188e+06 cell_area_um2=6.2298e+05 wire_length_um=2.4412e+06 power_mw=104.91 period_ns=8.695 setup_slack_ns=0.21526 hold_slack_ns=0.022478

Setup (+0.215 ns) and hold (+0.022 ns) are met in every mode and corner,
and the sign-off figures equal the flow's after the third round, so the
corner parasitics of the flow now read as sign-off does. The GDS is clean
against the kit's decks, densities included. Gate-level simulation,
equivalence with the synthesized netlist, the RTL check, crossings, LVS, IR
drop (with the workload power of 104.91 mW) and the clock checks pass. The
open items are the electrical misses above, the locked block-cycle goal
written for two butterflies, and the record, which is written at the next
whole run. The slew and capacitance misses are the ones that the flow
reported after its third round. The rows of ``signoff/pending`` under which
nothing failed were removed.

The second whole run, with ``--record``, read the final database of the
fifth round and wrote ``runs/signoff.csv``. Every check passed except the
locked block-cycle goal, and the two failures were pending rows under
which nothing failed any more (electrical and record), which are now
removed. With the pending list as committed, the verdict of that run is
SIGNOFF OPEN.

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 91 s
           fail pending/*: nothing fails under the pending row skiff_baq:electrical:*: remove the row
   PASS  slack        60 of 60 items passed, 91 s
   PASS  drc          3 of 3 items passed, 1719 s
   PASS  lvs          28 of 28 items passed, 1016 s
   PASS  rtl          7 of 7 items passed, 716 s
   PASS  gatesim      20 of 20 items passed, 382 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL skiff_baq (not signed off): 27 passed; failed: electrical, record; open: goals; not applicable: frozen, rebuilt, levels, faults

=================================== ============= =============
Sign-off figure                     ECO 3         ECO 5
=================================== ============= =============
Setup WNS, every mode (ns)          +0.215        +0.223
Hold WNS, every mode (ns)           +0.022        +0.022
Slew and capacitance misses         9 nets        0
Clock slew, typical (ps)            94.9          94.9
Workload power (mW)                 104.91        104.90
IR drop                             0.52%         0.52%
DRC markers                         0             0
=================================== ============= =============

Not run on this layout: the kit's stricter antenna deck that the sign-off
command does not apply, and the mutant copies of section 4 of the
verification document through ``make bench-faults`` other than the
fail-flag copy.
