==============================================
014 Fill spacing and density on the run 012 layout
==============================================

Run 014 held the reworked fill to the kit's decks before the rebuild reached
its GDS. ``flow/fill_seal.py`` was run on the merged GDS of the ECO round 2
layout (the layout of run 013), and the result was checked with the sign-off
command's DRC check alone (``signoff run signoff/skiff_baq.toml --only drc
--out build/signoff-drc-014``), with the 863 rules of the kit's decks and its
density deck.

Run 013 had found two faults in the fill. Fill was kept out of the outlines
of the macros, pad cells and bond pads, but it could touch them, and their
metal reaches the outline (M1Fil.c to M5Fil.c, TM1Fil.c, TM2Fil.c and the
Pad.gR markers beside the bond pads, 2,500 markers in all). The patterns
were also too sparse for GatPoly and Metal2 globally and for Metal2 and
Metal5 in 800 um windows.

The script now keeps fill from those outlines by the same space that it
keeps from drawn metal. Metal2 takes squares of 4.5 um at 5 um and then
squares of 1.2 um in the gaps, Metal5 fill goes over the macros (which hold
no Metal5), and the front-end unit carries two GatPoly bars across its Activ
square with 0.4 um end caps, besides the bar above it
(``doc/physical.rst``, section 9).

.. code-block:: text

   fill_seal: layer 10 large: 34805 fill shapes, 0.705 mm2
   fill_seal: layer 10 small: 75310 fill shapes, 0.108 mm2
   fill_seal: layer 67: 72181 fill shapes, 1.155 mm2
   fill_seal: layer 5 lower bar: 27107 fill shapes, 0.125 mm2
   fill_seal: layer 5 upper bar: 27028 fill shapes, 0.125 mm2
   fill_seal: layer 5 top bar: 26726 fill shapes, 0.157 mm2
   GatPoly    Density % = 16.59%  [Min = 15.00%]
   Metal2     Density % = 36.36%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.40%  [Min = 35.00%,  Max = 60.00%]
   deck pass ran 863 KLayout rules, density; markers in /var/cache/skiff-build/signoff-drc-014/drc
   FAIL  drc          3 of 4 items passed, 1364 s
   fail pending/*: nothing fails under the pending row skiff_baq:drc:*: remove the row

The deck found no marker. The check fails only on the pending row for DRC,
which no longer covers a miss. A first variant with the dense pattern on
Metal5 too put 1.8 mm2 of fill there, which would have taken Metal5 past
its maximum of 60%, and it was dropped before any deck ran.

The global densities before and after are these.

============ ========== ========== ==========
Layer        Run 013    Run 014    Limits
============ ========== ========== ==========
Activ        36.72%     36.70%     35 to 55%
GatPoly      11.97%     16.59%     at least 15%
Metal1       41.89%     41.51%     35 to 60%
Metal2       31.27%     36.36%     35 to 60%
Metal3       49.42%     49.18%     35 to 60%
Metal4       51.26%     50.92%     35 to 60%
Metal5       45.35%     52.40%     35 to 60%
TopMetal1    47.04%     46.67%     25 to 70%
TopMetal2    41.24%     41.02%     25 to 70%
DRC markers  2,600      0
============ ========== ========== ==========

Metal2 stands 1.4 points above its minimum, and the rebuilt layout of
run 015 has a larger die, so its density is read again on its own GDS.
