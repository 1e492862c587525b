==============================================
009 Global routing of the clock tree database
==============================================

Run 009 routed the tree of run 008 globally. The first attempt took the
layer adjustments that had halved detailed routing time on other designs in
this kit (0.65 on Metal2, 0.5 on Metal3 and 0.15 above, in place of 0.3 on
every layer) and put a diode beside each of the 3,290 macro inputs and
gates driven by macros. It stopped with congestion after 30 iterations:

.. code-block:: text

   Metal2          211741         66644           31.47%             0 /  2 / 105
   Metal3          377723        126201           33.41%             1 /  1 / 84
   Metal4          515128         75678           14.69%             0 /  2 / 631
   Metal5          666947        102106           15.31%             1 /  0 / 70
   Total          1771539        370629           20.92%             2 /  5 / 890
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowing cells lay in a band along the south edge of the twiddle
table (die y from 1,300 to 1,500 um, x from 300 to 1,300 um) and along the
east edge of the core beside the banks. Three global routes of 30 iterations
each were then run side by side to separate the two changes:

================================================ ==========
Global route                                     Overflow
================================================ ==========
0.65, 0.5, 0.15 and 3,290 diodes (first run)     890
0.3 on every layer and 3,290 diodes              2
0.3 on every layer, no diodes                    0
0.65, 0.5, 0.15, no diodes                       not converged, stopped
================================================ ==========

The layer adjustment was the cause, so the flow keeps 0.3 on every layer
(``flow/fastroute.tcl``). The diodes now go only beside macro inputs that
logic drives, 1,319 of them. Tie-driven inputs and the read registers beside
the macros are left without one. The second attempt converged:

.. code-block:: text

   [INFO FLW-0960] Diodes at macro inputs: 1319.
   Metal2          424287        105043           24.76%             0 /  0 /  0
   Metal4          428736         35969            8.39%             0 /  0 /  0
   Total          1899497        353869           18.63%             0 /  0 /  0
