==============================================
003 Shared tie cells and stitched chains
==============================================

Run 003 shared the constant pins out eight to a tie cell and stitched the
eight scan chains by placement after global placement. Repair after
detailed placement was setup only.

.. code-block:: text

   [INFO FLW-0921] Tie cells: 850 for constant inputs.
   [INFO FLW-0933] Scan chain 0: 754 registers.
   ...
   [INFO FLW-0933] Scan chain 7: 755 registers.
   worst slack max -9.095
   tns max -44.370

The project's check passed all sixteen items, with utilization at 53.93% and
8 chains of 754 or 755 registers from ``adc_data`` to ``link_data``.

The setup failures were all on scan data pins. The head of each chain takes
its ``adc_data`` pad, which the functional constraints time against
``adc_clk`` with a 16 ns input delay, so the crossing bound of one core
period cannot hold:

.. code-block:: text

   Startpoint: adc_data[0] (input port clocked by adc_clk)
   Endpoint: u_core.u_spi_slave.u_sync_sclk.u_stage1
   ...  u_core.u_spi_slave.u_sync_sclk.u_stage1/SCD (sg13g2_sdfrbp_1)
                                    -9.095   slack (VIOLATED)

The Liberty of the scan cells conditions the SCD checks on SCE, but the timer
keeps them with ``scan_en`` held low. The functional and BIST constraints now
disable the CLK to SCD checks of the scan cells, and the shift constraints
keep them.

=========================== ========== ==========
Figure                      Run 002    Run 003
=========================== ========== ==========
Setup WNS, slow (ns)        +0.150     -9.095
Setup TNS (ns)              0.000      -44.370
Hold WNS, fast, ideal (ns)  -0.002     -0.636
Standard cells              53,540     47,327
Cell area (um2)             794,843    746,546
Utilization                 57.4%      53.9%
Tie cells                   6,796      850
Scan chains                 none       8
=========================== ========== ==========

The hold figure of run 003 has no hold repair behind it and ideal clocks;
the worst endpoints are macro data inputs, which the clock plan serves by a
macro clock lead after the tree. Global routing was not run.
