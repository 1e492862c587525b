=======================================================
028 skiff_baq2 twiddle channel and unit places (failed)
=======================================================

Run 028 tried the two floorplan changes that run 022 called for, on the
RTL of commit 440bbc4, in a work area of its own with 6 threads (one
placement at 8), between 13:10 and 15:10. None of them reached a usable
global route, so run 027 keeps layout C of run 022, and both points stay
open. The hooks of the trials were not committed. This record keeps their
figures.

Arrangement tried
=================

The twiddle channel was widened from 40 to 80 um, the width of the bus gap
of ``skiff_baq``. Taking the 40 um from the east half of the bar alone
would leave it 105 um2 short of the 329,845 um2 that the hook asks for, so
10 um came from the statistics channel (100 to 90 um) and 30 um from the
bar. A 20% partial blockage over the twiddle channel rows joined the 10%
cap on the north rows during global placement.

Each butterfly was then held to its half of the bar and the spine. Its
members were found by query, as the registers that match the unit's name
and every gate whose loads all lie in the unit (11,525 and 11,647 cells).
After global placement the hook moved every member outside its boxes to
the nearest point inside them (128 and 2,382 cells). The tool's own regions
could not be used: global placement with a region and group of the second
butterfly's registers diverged (GPL-0305), because it counted every macro
of the core as fixed inside the region (-3.1% utilization), and detailed
placement with the group, inclusive or exclusive, did not end in 10
minutes.

Coder places
============

Three places of its own for the coder and one tighter place for the second
butterfly were placed before the twiddle cap was added. Each failed on the
moved unit's paths, where the repair after placement strung buffers one
after another (counted on the worst path).

=============================================== ===============================
Trial                                           Worst setup after placement
=============================================== ===============================
Coder moved to the nearest point of 133,000     -4.53 ns, coder product path,
um2 of rows beside the statistics channel       29 buffers in a string
Coder mapped whole into that box, global        -8.40 ns, coder product path,
placement run again                             54 buffers in a string
Coder mapped into the south rows and the        -4.07 ns, coder product path,
statistics channel, which it filled to 89%      49 buffers in a string
Butterfly 1 held to half the spine,             -3.58 ns, multiplier path,
3,783 cells moved                               66 buffers in a string
=============================================== ===============================

A second global placement after the moves started from new filler cells
and spread the units out again, and with the members held it diverged.

Placement and global route
==========================

The arrangement with the wider channel, both caps and the butterfly boxes
placed as below against layout C of run 022 (``make channel-report-2``,
``make path-report-2``).

======================================= ============== ==============
Figure                                  Run 022, C     Run 028
======================================= ============== ==============
Bar rows (um2)                          832,197        810,322
Bar density                             57.8%          60.6%
North rows density                      5.9%           1.4%
Twiddle channel density                 51.3%          9.6%
Coder share of twiddle channel cells    63%            17%
Butterfly 0 in the bar                  99.2%          99.9%
Butterfly 1 in the bar                  91.5%          98.1%
Setup WNS, placed (ns)                  +0.042         -0.026
Hold buffers after the tree             680            392
Global route overflow                   0 (13 extra    27,953 (failed
                                        iterations)    after 30)
Wire after global route                 4.56 m         8.03 m
======================================= ============== ==============

The registered pass and scale removed the paths from ``fft_ctrl`` to the
butterflies at placement, and the coder had more than 1 ns of slack there.
Global routing failed (GRT-0116). The overflow moved from the twiddle
channel mouth, which had none, to the north edge of the bar and the spine
(y 1,500 to 1,700 um, x 400 to 1,700 um), 80% of it vertical:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          556963        270891           48.64%             1 /  6 / 10008
   Metal3          681552        372455           54.65%            18 /  1 / 13582
   Metal4          562811        102589           18.23%             2 /  9 / 3677
   Metal5          693474        124918           18.01%             5 /  2 / 686

The moved cells of the second butterfly stand in a band of 40 um along the
north edge of the spine box, the densest part of the placed layout, and the
overflow lies on it and on bank 1 beside it. That band is read as the
cause, but it was not traced net by net. The wider channel and its cap were
not routed without the butterfly boxes, so their effect alone is unknown.

What it decided
===============

The coder has no place of its own that meets timing at placement, and the
binding of the second butterfly by moved cells makes the bar unroutable.
Run 027 keeps layout C. The next attempt should bind the second butterfly
with fewer cells and softer boxes, and route the wider twiddle channel on
its own first.
