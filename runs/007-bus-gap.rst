==============================================
007 Bus gap beside the replica stack
==============================================

Run 007 moved the replica stack and the twiddle table 80 um west of the
banks, to give the replica and twiddle buses a channel of rows and tracks on
their way south. Everything else was as in run 006.

.. code-block:: text

   worst slack max 0.838
   tns max 0.000
   PASS  utilization            53.32% (34036 cells, 554807 um2 of cells on 1040444 um2 of rows)
   PASS  scan_chains            8 chains of 586 or 587 registers, adc_data to link_data
   16 passed, 0 failed

Global routing with ten congestion iterations now leaves 52 overflows, in
two spots at the ends of the twiddle table (die windows around (1,250, 1,450)
and (350, 1,350) um), against 607 in run 006:

.. code-block:: text

   Metal2          424265         95713           22.56%             0 /  2 / 17
   Metal4          428736         33301            7.77%             0 /  1 / 34
   Total          1899497        329791           17.36%             1 /  3 / 52

The channel report shows where the units went. The butterfly, with 146,900
um2 of cells, sits in the channel below the twiddle table at the west end of
the bar, and in the bus gap. The coder took the bar between the banks.

The worst placed paths at the slow corner, by the units of their registers
(``make path-report``), all meet the target of -0.43 ns:

============================== =========== ===== ====================================
Units                          Slack (ns)  Depth Path
============================== =========== ===== ====================================
fft_ctrl to butterfly0         +0.838      34    ``stage[0]`` to ``lower_out[0]``
input_ring                     +0.892      4     ring1 macro B_DOUT to read register
bank_array                     +0.947      4     bank0 macro B_DOUT to read register
============================== =========== ===== ====================================

No other pair of units has a path within 1 ns of failing. These figures use
ideal clocks and placement parasitics; the clock tree and the macro clock
lead will move them.

=========================== ========== ==========
Figure                      Run 006    Run 007
=========================== ========== ==========
Setup WNS, slow (ns)        +0.058     +0.838
Setup TNS (ns)              0.000      0.000
Hold WNS, fast, ideal (ns)  -0.624     -0.641
Global routing overflow     607        52
Standard cells              34,213     34,036
Cell area (um2)             556,476    554,807
Utilization                 53.5%      53.3%
=========================== ========== ==========

Detailed routing was not run, so there is no DRC figure. The early sign-off
run (``make early``) fails on the committed sign-off configuration because
it gives the I/O pads no Liberty view; with the kit's I/O Liberty added for
each corner and the four analog ports declared, the same run passed its
constraint checks (SIGNOFF PARTIAL).
