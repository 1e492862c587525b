=====================================================================
033 Pad vias and macro antennas: both parts laid out again, unsigned
=====================================================================

Run 033 takes the two layout faults that the kit's decks find in the GDS
of release 1.2 of ``skiff_baq`` and release 1.1 of ``skiff_baq2`` (design
review, DR-43 and DR-44) through a layout of both parts from synthesis.
It ran in the working tree on a build folder that started empty (the
machine was new), each flow pinned at 8 threads, from 00:53 on the flow
of commit e275bdb, the checks of 3afb491 and d5f1c4a joining as they
landed. It is not a clean-clone ``make signoff``.

The run did not reach sign-off. At 05:55 the first run of ``make
check-kit-drc`` emptied the kit's DRC deck folder
(``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc``) on this machine:
the target's folder was named ``KIT_DRC``, which ``mk/skiff_baq2.mk``,
read after the Makefile, sets to that deck folder. Commit a43fac0 renames
the folders and makes each recipe stop before it empties a folder outside
``build/``. No copy of the decks was left on the machine, so from 05:55 no
check that reads them could run: sign-off's ``drc`` and density, the
window check of the kit's full decks, the strict antenna check, and the
density fill of ``skiff_baq2``, which reads the kit's density rules and
stands in the part's GDS step.

Faults read on the previous GDS
===============================

On release 1.2 and release 1.1 (run 032), the kit's ``ihp-sg13g2.drc``
and ``sg13g2_maximal.drc`` find TV2.a and TV2.b in every core supply pad
and bond pad, for example at (75.620, 1043.620), (1048.200, 294.940) and
(1762.685, 75.620) um of ``skiff_baq``. The strict copy of the kit's
antenna deck finds one gate of ``skiff_baq2`` over its limit, behind
``B_ADDR[4]`` of bank 2, 267 on Metal4 against 200. Neither was seen by
sign-off. The GDS of run 032 was not on this machine, so these figures
were not read again here.

The causes were found on this run's databases:

- The TopVia2 faults come from grid vias. On the first floorplan of
  ``skiff_baq`` the TopVia2 layer of the streamed floorplan held 2,320
  shapes that were not 0.9 um squares and 8,580 places closer than
  1.06 um, all in the ten core supply pads and their bond pads, each one
  a via array of the flow's grid generator (``via6_7_70000_70000``,
  ``via6_7_65000_15000``, ``via6_7_3000_70000`` and their turned forms)
  over the cell's own array.
- The flow's antenna check reads an SRAM input's gate area but not the
  macro's own wire: on this run's global routes it read 52.96 on Metal2
  for ``A_ADDR[4]`` of bank 0, the routed metal alone, while the kit's LEF
  gives that input an internal cumulative ratio of 74.3.

Floorplans with the grid fix
============================

``flow/pdn_post.tcl`` removed 25 grid vias in each part. The streamed
floorplans of both parts then hold 140,043 and 143,910 TopVia2 shapes,
none other than a 0.9 um square and none closer than 1.06 um to the next.

``scripts/kit_drc_clips.py`` on the streamed floorplan of ``skiff_baq``
(before 05:55), 19 windows, both decks, 13 min at 5 jobs:

.. code-block:: text

   PASS sg13g2_IOPadVdd_32 main: window (938.0, 30.0; 1100.0, 360.0) um, no added
        marker; 33 of the kit cells alone (Pad.fR_M2, ..., Pad.fR_TM2)
   PASS sg13g2_IOPadVdd_32 maximal: ... no added marker; 245 of the kit cells alone
        (Pad.d1R, Pad.kR)
   ...
   KIT DRC CLIPS PASS: 19 windows, 2 decks, 0 markers, 0 failed runs or windows

The same run on a copy with one TopVia2 0.5 um beside a bond pad via of
the first core supply pad (``tests/cases/layout/topvia2_bad.py``) failed
on that window alone:

.. code-block:: text

   FAIL sg13g2_IOPadVdd_11 main: 1 markers (TV2.b), first at (74.940, 1308.640) um
   KIT DRC CLIPS FAIL: 5 windows, 2 decks, 2 markers, 2 failed runs or windows

A floorplan has no routing, fill or seal ring, so this does not judge the
final GDS.

skiff_baq
=========

Synthesis gave 30,571 cells by sign-off's count. The global route placed
1,319 diodes at macro inputs, found 102 antenna nets with the scaled gate
areas and repaired them to 0. Detailed routing took 37 min and left 22
antenna nets by the flow's check, which the first ECO round repaired in
two rounds of diodes (37 and 4 nets after its own routing).

================= ========= =============== ======== ======== ======== ======== ========
Figure            Routed    ECO 1           ECO 2    ECO 3    ECO 4    ECO 5    Run 032
================= ========= =============== ======== ======== ======== ======== ========
Setup WNS (ns)    -1.274    +0.210          +0.183   +0.174   +0.175   +0.175   +0.175
Hold WNS (ns)     +0.021    +0.024          +0.024   +0.024   +0.024   +0.024   +0.024
Antenna nets      22        37, 4, 0        2, 0     1, 0     0        0        0
================= ========= =============== ======== ======== ======== ======== ========

The final database and GDS were written at 05:16 and 05:54. On them:

- ``scripts/antenna_strict.py`` on the merged GDS (``6_1_merged.gds``,
  before fill and seal ring, which join no gate), begun before 05:55:
  ``ANTENNA STRICT PASS: 0 markers``, in 18 min at 4 threads.
- The layout checks passed: utilization 53.18% (632,048 um2 of cells on
  1,188,583 um2 of rows), decap 90.4%, spares 2.12% in 96 groups with
  every cell within 128.5 um, 68 pads on their sides and in order, and
  TM2.bR (213 TopMetal2 polygons, none closer than 5 um over 50 um).
- The netlist simulations on the final netlist passed: scan (8 chains of
  593 and 594 registers, 0011 and a walking one at 25 MHz), MBIST (March
  C- through the TAP, and a stuck bit in each of the 9 macros sets only
  its own FAIL bit) and the four-state reset.
- The window check and the strict antenna check on the final GDS did not
  run: the decks were gone.

Sign-off
--------

``signoff run signoff/skiff_baq.toml --out build/signoff-full --record``
began at 05:55 on the final database and GDS and took 33 min:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 87 s
   PASS  slack        60 of 60 items passed, 125 s
   PASS  lvs          28 of 28 items passed, 1779 s
   ERROR drc          2 of 3 items passed, 1264 s
         error run: signoff itself failed (FileNotFoundError(2, 'No such file or
         directory')); see .../signoff-full/drc.traceback
   SIGNOFF FAIL skiff_baq (not signed off): 28 passed; failed: drc; not applicable:
         frozen, rebuilt, levels, faults, record

Every check but ``drc`` passed. ``drc`` could not run, because the kit's
deck was gone, and so the layout is not signed off. The figures that it
read: setup +0.175 ns (slow corner, every mode), hold +0.024 ns, clock
slew 111.1 ps (typical), 104.27 mW, IR drop 0.52% (6.3 mV, 0.49% in run
032), 30,613 cells at synthesis. The antenna check read the scaled gate
areas and found no net over its limit. The record step wrote its 24
figures to ``runs/signoff.csv``, which then equalled the committed file
(the release 1.2 row of run 032).

skiff_baq2
==========

The global route placed 1,599 diodes at macro inputs, found 236 antenna
nets and repaired them to 0. Detailed routing ended at 03:55 with setup
-0.245 ns and hold -0.083 ns.

================= ========= =============== ======== ======== ========
Figure            Routed    ECO 1           ECO 2    ECO 3    Run 032
================= ========= =============== ======== ======== ========
Setup WNS (ns)    -0.245    +0.155          +0.154   +0.154   +0.166
Hold WNS (ns)     -0.083    -0.032          +0.021   +0.041   +0.042
Antenna nets                43, 2, 0        2, 0     0
================= ========= =============== ======== ======== ========

The third ECO round ended at 06:13. The part's GDS step reads the kit's
density rules, which were gone by then, so the part has no GDS from this
run, and none of its GDS checks ran.

``signoff run signoff/skiff_baq2.toml --out build/signoff-part-033``
(without ``--record``) began at 06:28 on the final database and took
23 min: 28 checks passed, ``drc`` could not run for the missing deck, and
``record`` failed on one figure, 3,020 excepted endpoints against the
recorded 3,012 of release 1.1, so SIGNOFF FAIL. It read setup +0.154 ns,
hold +0.041 ns, clock slew 67.9 ps (typical), 139.74 mW and IR drop 0.75%,
and the antenna check, with the scaled gate areas, found no net over its
limit. Its ``lvs`` passed 28 of 28 items on a GDS that the part's GDS step
was writing again at the same time, so it is no reading of a final GDS.

CI
==

``.ci/run`` on a clean clone of commit d5f1c4a with an empty HOME passed in
4,405 s (73 min), niced on a machine that ran both flows at the same time.
The first CI run, on commit 3afb491, failed after 222 s: ``cases-check``
compares ``tests/cases`` with the model's cases and found the two new
generators there; d5f1c4a moves them to ``tests/cases/layout``.
