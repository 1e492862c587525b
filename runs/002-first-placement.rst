==============================================
002 First placement of the full design
==============================================

The full RTL went through floorplan, scan replacement, global placement,
resizing, detailed placement and the flow's post-placement repair, at
8.695 ns with the slow and fast corners loaded. Setup was met at the slow
corner with the 5% derates and the uncertainties:

.. code-block:: text

   tns max 0.00
   worst slack max 0.15
   [INFO RSZ-0042] Inserted 6508 tie sg13g2_tiehi instances.
   [INFO RSZ-0038] Inserted 3599 buffers in 864 nets.
   [INFO RSZ-0046] Found 459 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 481 hold buffers.

Three things were wrong with it, and each changed the flow.

The flow's tie repair puts one tie cell on every constant pin. The 6,037
registers without a reset hold RESET_B high, so 6,508 tie cells took 47,000
um2, about 6% of the rows. The floorplan hook now shares the pins of each
tie net out in name order, eight to a tie cell.

The flow's post-placement repair also repaired hold, with ideal clocks. The
plan fixes hold at the macro inputs by letting the macro clock pins lead
their registers after the tree is built, so these 481 buffers would be in
the way. Repair after detailed placement is now setup only, in a hook of
the detailed placement step, and the flow's separate repair step is not run.

Utilization came out at 57.4% by the project's check (794,843 um2 of cells
on 1,384,184 um2 of rows), over the 53% target. Most of the excess is the
tie cells; the figure is read again on the next run before the core is
resized.

The project's floorplan check passed everything else: outline, notch, pads,
macro orientation and facing, regions, layers and TopMetal2 spacing. The
scan chains were not stitched in this run, and the check failed them.

=========================== ==========
Figure                      Run 002
=========================== ==========
Setup WNS, slow (ns)        +0.150
Setup TNS (ns)              0.000
Hold WNS, fast, ideal (ns)  -0.002
Standard cells              53,540
Cell area (um2)             794,843
Utilization                 57.4%
Tie cells                   6,796
Repair buffers              3,953
Hold buffers                481
=========================== ==========

Global routing was not run, so there is no overflow figure.
