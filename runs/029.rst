====================================================
029 skiff_baq2 closure run: spares, fill, hold margin
====================================================

Run 029 built ``skiff_baq2`` from an empty build folder in a clean clone,
at 8 threads, from 19:58 to 23:50, on a machine shared with runs 030 and
031. Synthesis to detailed routing ran at commit bc7811c (``make cts-2``,
``make grt-2`` and ``make final-2`` in turn), and the clone was moved to
commit f592fd7 before ``make signoff-2``, which adds the views and the
part's fill step. No input of the stages up to the final database changed
between the two commits. The RTL is that of commit 440bbc4.

Changes against run 027
=======================

* Spare groups at 2.75% of the placed cells (``SPARE_SHARE``), against the
  shared 2.3% (physical design, section 13.8).
* The density fill step of the part after the shared fill (physical
  design, section 13.9).
* A hold margin of 0.04 ns in the last ECO round, against 0.02 ns, for the
  scan hop of run 027 (DR-36).

Placement and clock tree
========================

Synthesis, floorplan and placement gave byte for byte the databases of
run 027, whose inputs they share. The tree stage placed 121 spare groups of 20,417
um2, 2.67% of 765,867 um2 of cells:

.. code-block:: text

   [INFO FLW-0940] Spare groups: 121 sites, 44 of them beyond the grid.
   [INFO FLW-0941] Spare cells: 121 groups, 20417 um2, 2.67% of 765867 um2 of cells.
   [INFO FLW-0966] SRAM feed round 5: worst miss 0.142 ns, 0 chains built again.
   [INFO FLW-0962] Register clock slew: worst 109 ps of 6212 pins at the slow corner.
   [INFO RSZ-0032] Inserted 582 hold buffers.

The chains of the SRAM clocks are those of run 027, with replica 0 at
0.358 ns after the tree (DR-32, run 030).

Global and detailed routing
===========================

Global routing converged after 6 extra iterations with no overflow on any
layer, and the stage took 15 min 17 s.

.. code-block:: text

   Metal2          555942        149742           26.93%             0 /  0 /  0
   Metal3          681164        203889           29.93%             0 /  0 /  0
   Metal4          561614         64364           11.46%             0 /  0 /  0
   Metal5          692866         74494           10.75%             0 /  0 /  0
   Total          2491586        492489           19.77%             0 /  0 /  0

The flow's repair took setup from -0.277 to +0.103 ns and hold to
+0.050 ns with 126 hold buffers, against 185 in run 027. Detailed routing
ended with no violation in 36 min 17 s, and left 46 nets over the antenna
rules. The ECO rounds then ran on the flow's own extraction:

======================= ============ ============ ======================================
Stage                   Setup (ns)   Hold (ns)    Repair
======================= ============ ============ ======================================
Routed                  -0.492       -0.028
Round 1                 -0.004       +0.020       39 weak drivers buffered, 1 clock
                                                  driver split, 116 cells, 49 nets,
                                                  antennas 50 and 2 nets
Round 2                 +0.191       +0.020       4 weak drivers, 13 cells, 1 net
Round 3 (0.15 and 0.04  +0.191       +0.040       12 hold buffers
margins)
======================= ============ ============ ======================================

Density fill
============

The fill step took 6 min 11 s at 8 threads on the output of the shared
fill. Its table of the worst windows (``6_fill_density.rpt``) gives these
windows before and after the step, each the worst of its rule, with the
800 um window centre in um.

========= ======== ======= ======================= =======================
Layer     Rule     Bound   Before                  After
========= ======== ======= ======================= =======================
Metal2    MFil.h   min 25% 23.42% (1200, 1200)     29.94% (2000, 1200)
Metal2    Mn.j     min 35% 35.65% (chip)           37.38% (chip)
Metal3    MFil.k   max 75% 77.00% (2000, 2000)     61.18% (2181, 2000)
Metal3    MFil.h   min 25% 27.69% (1200, 1200)     27.69% (1200, 1200)
Metal4    MFil.h   min 25% 21.68% (1200, 1200)     36.49% (1200, 800)
Metal5    MFil.h   min 25% 24.88% (1200, 1200)     40.19% (2000, 1200)
TopMetal1 TM1.c    min 25% 46.48% (chip)           46.48% (chip)
TopMetal2 TM2.c    min 25% 40.75% (chip)           40.75% (chip)
========= ======== ======= ======================= =======================

Every window of every layer ends at least 1.5 points inside its rule.

Sign-off
========

``signoff run signoff/skiff_baq2.toml`` took 59 min 41 s, most of it in
DRC:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 3581 s
           fail pending/rule/M2Fil.h: nothing fails under the pending row skiff_baq2:drc:rule/M2Fil.h: remove the row
           fail pending/rule/M4Fil.h: nothing fails under the pending row skiff_baq2:drc:rule/M4Fil.h: remove the row
           fail pending/rule/M3Fil.k: nothing fails under the pending row skiff_baq2:drc:rule/M3Fil.k: remove the row
   figures: ... cell_area_um2=8.5952e+05 wire_length_um=3.646e+06 power_mw=139.71
            setup_slack_ns=0.19087 hold_slack_ns=0.040174 ...
   SIGNOFF FAIL skiff_baq2 (not signed off): 27 passed; failed: drc; open: record

The DRC found no marker on any rule, and failed only because the three
density rows of run 027 were still pending. The record was not written,
because the run had no ``--record``. Both rows were removed for the
release run (commit 00a1758). Every other check passed. The timing of each
mode and corner is listed below (ns).

========= ================= ============ ============
Mode      Corner            Setup        Hold
========= ================= ============ ============
func      slow              +0.191       +0.053
func      typical           +3.467       +0.054
func      fast              +5.297       +0.040
shift     slow              +1.325       +0.053
shift     typical           +4.358       +0.054
shift     fast              +5.834       +0.040
bist      slow              +0.191       +0.053
bist      typical           +3.467       +0.054
bist      fast              +5.297       +0.040
========= ================= ============ ============

The worst hold paths run from the port registers of the banks to their
macros' address pins, at the 0.04 ns margin of the last round. The scan hop
from bank 2 to the second butterfly's coefficient register of run 027 is
no longer among the ten worst hold paths in shift mode at the fast corner.

Own checks
==========

Every own check of the part passed on the final database and netlist.

============================ ====== ==============================================
Check                        Result Figures
============================ ====== ==============================================
``check-floorplan-2``        pass   20 of 20
``check-utilization-2``      pass   53.39% (859,521 um2 of cells on 1,609,915 um2)
``check-decap-2``            pass   90.4%
``check-spares-2``           pass   2.38% (121 groups, 20,417 um2), farthest cell
                                    123.9 um from a group
``check-pads-2``             pass   68 pads, sides and order
``check-tm2-2``              pass   none closer than 5 um beside a wide line
``clock-report-2``           pass   worst register clock slew 149.4, 98.3 and
                                    72.0 ps at slow, typical and fast, in each
                                    mode
``sim-scan-2``               pass   8 chains of 761 and 762 at 25 MHz
``sim-mbist-2``              pass   a stuck bit in each of the 11 macros sets
                                    its own FAIL bit alone
``sim-reset-2``              pass   four-state reset
``views-2``, ``views-check-2`` pass every view written, ports and supplies
                                    as the netlist
============================ ====== ==============================================

The register clock slew at the slow corner is 0.6 ps inside the limit of
150 ps, against 145.3 ps in run 027. The first ECO round read 148 ps on the
flow's extraction, under its own repair threshold of 150 ps, so no clock
sink was mended.

The clock report gives these leads of the macros on the routed tree at the
slow corner: replica 0 0.276 ns, replica 1 0.363 ns, the other nine 0.451
to 0.535 ns. The final database holds 727 hold buffers, against 783 in run
027.

Worst paths by unit
===================

The worst paths of the final database by the units of their ends, on the
parasitics of the last round at the slow corner (``make
path-report-eco-2``), are listed below.

======================================== =========== ===== ==========================================
Units                                    Slack (ns)  Depth Path
======================================== =========== ===== ==========================================
baq_coder                                +0.191      48    ``return_group[4]`` to ``code_bits[16]``
fft_ctrl to bank_array                   +0.202      45    ``phase[2]`` to ``store_data[100]``
input_ring to baq_stats                  +0.269      28    BIST compare to ``bist_fail``
pass register to butterfly 1             +0.272      60    ``butterfly_pass[2]`` to ``lower_out[25]``
fft_ctrl to mbist_ctrl                   +0.422      32    ``phase[1]`` to ``bist_cmd[11]``
butterfly 0                              +0.486      39    ``x_im[8]`` to a multiplier sum
======================================== =========== ===== ==========================================

Against run 027
===============

The figures below compare the final databases and their sign-off.

=================================== ====================== ======================
Figure                              Run 027                Run 029
=================================== ====================== ======================
Setup, worst of every mode (ns)     +0.163                 +0.191
Hold, worst of every mode (ns)      +0.005 (shift, fast)   +0.040 (every mode,
                                                           fast)
Global route overflow               0 (6 iterations)       0 (6 iterations)
Router violations                   0                      0
DRC                                 3 density rules        none
Utilization                         53.23%                 53.39%
IR drop, VDD and VSS                0.73%, 0.45%           0.72%, 0.45%
Power at the workload               139.7 mW               139.7 mW
Register clock slew, slow           145.3 ps               149.4 ps
Macro leads, routed, slow           0.193 to 0.543 ns      0.276 to 0.535 ns
Hold buffers                        783                    727
Spare share                         1.97%                  2.38%
=================================== ====================== ======================

Not run
=======

The sign-off ran without ``--record``, so the part's row of
``runs/signoff.csv`` was not written. The hold slack of run 027's scan hop
was not read apart, since the sign-off reports keep the ten worst paths.
