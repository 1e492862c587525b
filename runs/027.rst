====================================================
027 skiff_baq2 first full pass to GDS and sign-off
====================================================

Run 027 built ``skiff_baq2`` from synthesis to a filled and sealed GDS in
``build/skiff_baq2/flow``, with 8 threads, on the RTL of commit 440bbc4 and
the flow files of commit 1332660, and ran the whole sign-off and every own
check of the part on it. It ran from 15:14 to 17:45 on a machine shared
with the release rebuild of run 026 and a CI check. A clean clone at
commit fb5f6b9, placed by CI, gave a byte-identical placement database.

Changes against run 022
=======================

* The pass and scale register of run 024 (three more registers).
* The notch at 1,176 sites by 150 rows, at or over 30% of the core (DR-31),
  which moved 16 pads by 1 to 3 um.
* The part's clock tree hook (DR-32) and clock nets on the default routing
  rule.
* The twiddle channel rows capped at 20% for global placement (DR-33),
  added after the first global route of this run failed.

First placement
===============

The first placement, without the twiddle cap, met setup by +0.282 ns with
ideal clocks. Global routing then ended after all 30 extra iterations with
4 overflows, all at the west mouth of the twiddle channel (x 1,526 to 1,541
um, y 921 to 993 um), on the twiddle words and coefficients of the second
butterfly, the write data of replica 0 and a coder clock net:

.. code-block:: text

   Metal3          681164        200830           29.48%             1 /  0 /  2
   Metal5          692866         73528           10.61%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowing gcells of the router's reports fell from 632 at the 5th
extra iteration to 13 at the 10th and 4 from the 20th on. The run was
restarted from the floorplan with the twiddle cap.

Placement and clock tree
========================

The channel report (``make channel-report-2``) of the placement:

================================ ============ ============
Figure                           Run 022, C   Run 027
================================ ============ ============
Bar density                      57.8%        56.7%
North rows density               5.9%         6.1%
Twiddle channel density          51.3%        12.2%
Butterfly 0 in the bar           99.2%        98.4%
Butterfly 1 in the bar           91.5%        86.2%
Setup WNS, placed (ns)           +0.042       +0.415
================================ ============ ============

Butterfly 0 lies in (350, 616) to (1505, 2223) um, its middle 90% in (397,
1160) to (1015, 1527). Butterfly 1 lies in (935, 782) to (2227, 2219) um,
its middle 90% in (1105, 1191) to (2124, 1890). The coder left the twiddle
channel for the east half of the bar and the spine. The second butterfly
holds 78% of the cells in the north rows, as in run 022.

The part's tree hook fed every macro from a chain of its own. The model's
rounds alternated between two chains for replica 0, which ended 0.142 ns
short of its lead:

.. code-block:: text

   [INFO FLW-0967] Registers on branch nets: 9 moved to a sibling leaf, 27 given a leaf of their own.
   [INFO FLW-0966] SRAM feed round 5: worst miss 0.142 ns, 0 chains built again.
   [INFO FLW-0963] Clock tree of clk: 5858 sinks, mean arrival 3.167 ns at the slow corner.
   [WARNING FLW-0965] An SRAM clock misses its 0.5 ns lead by 0.142 ns.
   [INFO FLW-0962] Register clock slew: worst 109 ps of 6212 pins at the slow corner.
   [INFO RSZ-0032] Inserted 583 hold buffers.

Global routing converged after 6 extra iterations with no overflow on any
layer (Metal2 26.99%, Metal3 29.89%, Metal4 11.39%, Metal5 10.73%). The
flow's repair took setup from -0.323 to +0.101 ns and hold from -0.190 to
+0.050 ns, with 321 buffers for slew, capacitance and fanout, 2 for setup
and 185 for hold. The antenna repair inserted 150 jumpers and 138 diodes.

Routing and ECO rounds
======================

Detailed routing ended with no violation in 27 min 55 s (733% processor
use), and left 31 nets over the antenna rules for the ECO. The ECO rounds
then ran on the flow's own extraction:

======================= ============ ============ ======================================
Stage                   Setup (ns)   Hold (ns)    Repair
======================= ============ ============ ======================================
Routed                  -0.532       -0.170       BIST compare of the statistics macro
Round 1                 +0.065       +0.010       30 weak drivers buffered, 1 clock
                                                  driver split, 100 cells, 40 nets
                                                  routed again, antennas 35 and 1 nets
Round 2                 +0.093       -0.026       9 weak drivers, 35 cells, 10 nets,
                                                  antennas 3 nets
Round 3 (0.15 margin)   +0.163       +0.005       1 weak driver, 6 cells, 5 nets,
                                                  antennas 1 net
======================= ============ ============ ======================================

The hold miss of round 2 lay at the slow corner, from the data register of
bank 2's port A to the macro's ``A_DIN[9]`` through a buffer that the round
had added (macro hold time 0.900 ns there). The third round, which the
part's targets build by default, repaired it. The final database holds 783
hold buffers, against 750 after the global route of run 022.

Worst paths by unit
===================

The worst paths of the final database by the units of their ends, on the
parasitics of the last round at the slow corner (``make
path-report-eco-2``):

======================================== =========== ===== ==========================================
Units                                    Slack (ns)  Depth Path
======================================== =========== ===== ==========================================
pass register to butterfly 1             +0.163      60    ``butterfly_pass`` to ``lower_out[25]``
baq_coder                                +0.200      48    ``return_group[4]`` to ``code_bits[21]``
fft_ctrl to bank_array                   +0.223      46    ``phase[0]`` to ``store_data[100]``
fft_ctrl to mbist_ctrl                   +0.252      32    ``phase[1]`` to ``bist_cmd[11]``
fft_ctrl to butterfly 1                  +0.580      32    ``phase[0]`` to ``coef[24]``
butterfly 1                              +0.656      51    ``product_im[2]`` to ``value[33]``
input_ring to replica_store              +0.796      27    BIST compare to ``bist_fail``
pass register to butterfly 0             +0.816      59    ``butterfly_scale`` to ``upper_out[30]``
======================================== =========== ===== ==========================================

The pass register took the stage register out of the butterfly paths, but
its path through the butterfly's adder chain is still the longest of the
design, now at +0.163 ns. The coder's product path, which read -1.629 ns
in a second global route of run 022, is not among the worst.

Own checks
==========

The project's checks ran on the final database and netlist, beside the
sign-off run, each as its make target gives it:

============================ ====== ==============================================
Check                        Result Figure
============================ ====== ==============================================
``check-floorplan-2``        pass   20 of 20 items on the placement
``check-utilization-2``      pass   53.23% (856,968 um2 of cells on 1,609,915 um2)
``check-decap-2``            pass   90.4% of free row space
``check-spares-2``           fail   share 1.97% against 2%; reach 123.7 um, ties
                                    and scan pass
``check-pads-2``             pass   68 pads on their sides and in order
``check-tm2-2``              pass   217 TopMetal2 polygons, none too close
``clock-report-2``           pass   worst register clock slew 145.3, 95.8 and
                                    70.1 ps at slow, typical and fast, in each
                                    mode
``sim-scan-2``               pass   8 chains of 761 and 762 at 25 MHz
``sim-mbist-2``              pass   a stuck bit in each of the 11 macros sets
                                    its own FAIL bit alone
``sim-reset-2``              pass   four-state reset
============================ ====== ==============================================

The spare groups stand on the shared 200 um grid, which gave 121 groups
and 16,905 um2. The routed cells grew to 856,968 um2, so the share fell to
1.97%. The grid is an input of the release builds and was not changed.

The clock report reads the lead of each macro on the routed tree at the
slow corner. Replica 0 leads by 0.193 ns and replica 1 by 0.374 ns, the
other nine by 0.433 to 0.543 ns. The register arrivals spread from 2.049
to 3.413 ns at the slow corner (0.861 to 1.443 ns at the fast one).

Sign-off
========

``signoff run signoff/skiff_baq2.toml --out build/skiff_baq2/signoff-full``
read the final database from 17:46 and took 39 min 56 s:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 109 s
   FAIL  drc          3 of 6 items passed, 2391 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... 25.00' at (1200.00, 1200.00)
           fail rule/M3Fil.k: 1 of '5.18. M3Fil.k: Max. Metal3 and Metal3:filler coverage ratio ... 75.00.' at (2000.00, 2000.00)
           fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio ... 25.00' at (1200.00, 1200.00), (1200.00, 1600.00)
   ERROR record       0 of 1 items passed, 0 s
   figures: ... synth_cells=42934 die_area_um2=6.6616e+06 cell_area_um2=8.5697e+05 wire_length_um=3.6451e+06
            power_mw=139.72 setup_slack_ns=0.16332 hold_slack_ns=0.005416 ...
   SIGNOFF FAIL skiff_baq2 (not signed off): 27 passed; failed: crossings, drc, record

Every other check passed: lock, design, size, placement, structure,
antenna, equiv, bench, grid, corners, clocks, constrained, exceptions, sdc,
coverage, gatesim, macros, power, mutants, routing, rtl, IR drop, LVS,
parasitics, slack, electrical and goals. The timing of each mode and corner
is listed below (ns).

========= ================= ============ ============
Mode      Corner            Setup        Hold
========= ================= ============ ============
func      slow              +0.163       +0.029
func      typical           +3.491       +0.059
func      fast              +5.300       +0.024
shift     slow              +5.639       +0.029
shift     typical           +6.170       +0.021
shift     fast              +6.484       +0.005
bist      slow              +0.163       +0.029
bist      typical           +3.491       +0.059
bist      fast              +5.300       +0.024
========= ================= ============ ============

The worst setup path in the functional and BIST modes is the pass register
to the second butterfly's ``lower_out[25]``, and the worst hold path the
data register of bank 2's port A to the scan input of a coefficient
register of the second butterfly in shift mode at the fast corner.

* **Crossings.** The shared entry for the ADC FIFO pointers named
  ``read_binary[3]``, which this netlist keeps as ``read_gray[3]``. The
  entry now stands in each part's configuration with the names of its
  netlist, and ``signoff run --only crossings`` passed 11 of 11 on this
  database and on release 1.1 afterwards (commit 44ad686).
* **DRC.** Three density rules fail in 800 um windows, which the larger
  die places differently from ``skiff_baq``'s. Metal2 and Metal4 fall
  under 25% in windows over the east bank column and the notch, because
  fill keeps out of the macros and the shared script fills Metal4 with its
  sparse pattern. Metal3 exceeds 75% in the northeast corner window, where
  the dense Metal3 pattern fills the empty notch beside the pad ring. No
  marker lies outside the density rules, and the 921 markers inside black
  boxes where bond pads meet I/O cells are the kit's, as in ``skiff_baq``.
* **Record.** ``runs/signoff.csv`` has no row of the part, which a whole
  run with ``--record`` writes. It was not run with ``--record``, because
  the part is not signed off.

The power at the workload is 139.7 mW at the typical corner in the
functional mode, against the plan's estimate of about 150 mW and 104.68 mW
for ``skiff_baq``. The static IR drop is 0.73% on VDD and 0.45% on VSS
against 1.6%, on the five VDD and five VSS pads of ``skiff_baq``. LVS
passed 28 of 28 items. The three density misses and the record are listed
in ``signoff/pending``.

Against run 022
===============

================================ ================== ==================
Figure                           Run 022            Run 027
================================ ================== ==================
Cells at synthesis               43,230             42,890
Setup after placement (ns)       +0.042             +0.415
Leads after the tree (ns)        -0.467 to +1.440   +0.358 to +0.539
Register clock slew after tree   196 ps (137 fresh) 109 ps
Hold buffers after the tree      680                583
Global route overflow            0 (13 iterations)  0 (6 iterations)
Setup, hold after global route   +0.100, +0.051     +0.101, +0.050
Hold buffers at global route     70                 185
Detailed routing                 not run            0 violations
Setup, slow, all modes           not run            +0.163
Hold, worst mode and corner      not run            +0.005 (shift, fast)
Utilization, routed              not run            53.23%
Clock slew, slow/typ/fast        not run            145.3/95.8/70.1 ps
Register arrival spread, slow    not run            1.364 ns
DRC                              not run            3 density rules
LVS                              not run            pass
IR drop                          not run            0.73%
Power at the workload            not run            139.7 mW
================================ ================== ==================

Not run or not met
==================

* The whole sign-off gave SIGNOFF FAIL. The crossing entry is corrected,
  and the three density rules and the record stay open.
* The spare share is 1.97% against 2%.
* Replica 0's clock lead is 0.193 ns and replica 1's 0.374 ns on the
  routed tree, against the planned 0.5 ns. Hold at the macro inputs took
  most of the 783 hold buffers.
* The coder has no place of its own and the second butterfly is held to
  the bar by the north cap alone (86.2% of its area in the bar), after the
  failed trials of run 028.
* The own checks ran beside the sign-off run, each by its target, and not
  in sequence by ``make signoff-2``.
* The hand-off views of the part were not written.
* A first fill step of the part's own, run after the shared fill, put
  squares of 1.2 um on two grids of 1.7 um over the whole core on Metal2
  and Metal4 and the sparse pattern on Metal3 in the notch. It had not
  finished after 30 minutes and was stopped, so it was not committed. A
  next one should fill only the failing windows.
