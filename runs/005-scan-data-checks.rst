==============================================
005 Scan data checks off in operation
==============================================

Run 005 repeated run 003 with the CLK to SCD checks of the scan cells
disabled in the functional and BIST constraints. Setup was met at the slow
corner, and the project's check passed all sixteen items:

.. code-block:: text

   worst slack max 0.062
   tns max 0.000
   PASS  utilization            53.92% (47310 cells, 746341 um2 of cells on 1384184 um2 of rows)
   PASS  scan_chains            8 chains of 754 or 755 registers, adc_data to link_data

The closest paths at the slow corner, by the units of their end registers
(``make path-report``):

============================== =========== ===== ==================================
Units                          Slack (ns)  Depth Path
============================== =========== ===== ==================================
input_ring                     +0.062      6     ring0 macro B_DOUT to read register
fft_ctrl to butterfly1         +0.157      44    ``stage`` to ``lower_out``
fft_ctrl to bank_array         +0.177      26    ``stage`` to ``store_data``
bank_array to fft_ctrl         +0.355      25    ``a_we`` to ``latency_count``
fft_ctrl to butterfly0         +0.455      35    ``stage`` to ``lower_out``
baq_coder                      +0.549      37    ``sum_total`` to ``product``
============================== =========== ===== ==================================

Global routing of this placement was started to read congestion. It ran 27
extra iterations without clearing the overflow and was stopped, because the
RTL moved to one butterfly during the run and the floorplan was redone
(run 006). No overflow figure was read.

This run used ``BUTTERFLIES`` = 2 with eleven macros, and the figures here do
not apply to the one-butterfly design.

=========================== ========== ==========
Figure                      Run 003    Run 005
=========================== ========== ==========
Setup WNS, slow (ns)        -9.095     +0.062
Setup TNS (ns)              -44.370    0.000
Hold WNS, fast, ideal (ns)  -0.636     -0.637
Standard cells              47,327     47,310
Cell area (um2)             746,546    746,341
Utilization                 53.9%      53.9%
=========================== ========== ==========
