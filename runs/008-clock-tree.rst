==============================================
008 Clock tree, spares and the SRAM lead
==============================================

Run 008 built the clock tree on the placement of run 007, three times. The
tree step now reads the flow constraints (``constraints/flow.sdc``), which
time the functional mode with ``test_mode`` and ``scan_en`` free. Before the
tree the hook adds the spare-cell groups and takes the 30 SRAM clock pins off
the clock net. After the tree it hangs each macro's clock pins on one
``sg13g2_buf_8`` fed from the tree net that leaves them 0.5 ns ahead of the
registers, sizes up the link data paths, and repairs setup and hold at both
corners with margins of 0.1 ns and 0.05 ns.

The first attempt failed setup by 9.1 ns and gave up on hold:

.. code-block:: text

   [INFO RSZ-0094] Found 25 endpoints with setup violations.
   ...  -9.088 ... u_core.u_adc_rx.fall_i\[11\]$_DFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 28 hold buffers.

With ``test_mode`` free the ADC capture registers are clocked by ``clk``
through the clock muxes as well, and the functional input delay of 16 ns
against ``adc_clk`` met the crossing bound of one core period. The same
registers also missed hold against ``clk``, and the resizer does not buffer
an endpoint that fails setup. The flow constraints now cut the ``adc_clk``
timing of the ADC pins into the ``clk`` domain at the pads, and keep the
shift hold check against ``clk`` with a minimum input delay of 0 ns, as the
shift constraints have it.

The second attempt met both, but the tree builder had chosen
``sg13g2_buf_16`` for every level, about 1,000 buffers of 45 um2 each, and the
rows stood at 60.0%. The third attempt names ``sg13g2_buf_4`` for the leaves
and ``sg13g2_buf_16`` for the root:

.. code-block:: text

   [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
   [INFO FLW-0941] Spare cells: 77 groups, 12993 um2, 2.34% of 554807 um2 of cells.
   [INFO FLW-0951] Clock tree of clk: 4456 sinks, mean arrival 2.860 ns at the slow corner.
   [INFO FLW-0954] u_core.u_input_ring.u_ring0.u_macro: clock at 2.505 ns ..., 0.355 ns ahead ...
   [INFO FLW-0954] u_core.u_twiddle_table.u_twiddle.u_macro: clock at 2.322 ns ..., 0.538 ns ahead ...
   [INFO FLW-0955] Link pads at the slow corner: link_clk 3.776 ns, link_data 3.967 to 4.423 ns, 20 cells sized up.
   [INFO RSZ-0032] Inserted 343 hold buffers.

The SRAM clock pins lead the register mean by 0.35 to 0.54 ns. The two ring
macros take the least, because no tree net near the ring column arrives
earlier. Before sizing, the link data reached their pads 1.2 ns after
``link_clk``, mainly through a ``sg13g2_buf_1`` that drove 0.125 pF. After
it they follow ``link_clk`` by 0.19 to 0.65 ns.

The figures below use placement parasitics, the slow corner for setup and
the fast corner for hold.

============================ ============ ============ ============
Figure                       Attempt 1    Attempt 2    Attempt 3
============================ ============ ============ ============
Setup WNS (ns)               -9.088       +0.485       +0.480
Setup TNS (ns)               -222.3       0.000        0.000
Hold WNS (ns)                -2.325       +0.021       +0.013
Hold buffers                 28           369          343
Clock buffers                about 1,000  about 1,000  1,002
Cell area (um2)              n/a          624,248      602,375
Utilization                  n/a          60.0%        57.9%
============================ ============ ============ ============

Utilization is over the plan's band of 51% to 55% after the tree, so the
placement share left for the tree, the spares and hold repair was too small.
The 37 registers behind the BIST clock gate are clocked 0.86 ns before the
rest, because the tree builder drives the three gates from the root. Clock
slew at the typical corner was not read.
