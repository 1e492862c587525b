==============================================
013 Whole sign-off of the ECO round 2 layout
==============================================

Run 013 was the whole sign-off run (``signoff run signoff/skiff_baq.toml``)
on the final database and GDS of the second ECO round of run 012, with the
RTL of the reset change in test mode checked out. It ended in
``SIGNOFF FAIL``.

The layout checks other than DRC passed:

.. code-block:: text

   placement pass, macros pass, grid pass, routing pass, antenna pass, power pass
   drop/VDD pass 0.60883 % (at most 1.6), 7.31 mV at clkbuf_5_20_0_u_core.butterfly_clk (1297.68, 1405.65)
   top/skiff_baq pass compared 90473 instances, 37911 nets and 48 ports

The failures that concern the layout were these:

.. code-block:: text

   setup/func/slow_1p08V_125C fail -0.69066 ns (at least 0), u_core.u_fft_ctrl.phase[1]$_DFFE_PN0P_/Q
       to u_core.u_butterfly0.coef[6]$_DFF_P_/D; 10 of 6107 endpoints miss, by 3.224 ns in all
   slew/func/typ_1p20V_25C fail 165.42 ps (at most 150),
       u_core.u_input_ring.u_ring1.u_port_b.macro_addr[6]$_DFF_P_/CLK; 2 of 4810 pins over
   slew/func/slow_1p08V_125C fail 105 pins over; worst mon_bias 150 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C fail 34 pins over; worst mon_bias 1.1e+04 fF (at most 1200)
   rule/GFil.g fail 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
   rule/M2.j fail 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   rule/M2Fil.c fail 1206 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
   rule/Pad.gR fail 64 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40'

The RTL, netlist and equivalence checks also failed, because the layout was
built from the RTL before the reset change. The crossings check and the
bench goal of block cycles are outside the layout.

The causes, read from the reports, were these:

- Setup: the coefficient select of the butterfly sat in the replica channel
  (run 010).
- Clock slew: the two ring registers hung on a branch net of the tree,
  280 um from its ``sg13g2_buf_16``. The ECO sized only leaf buffers, and
  the branch driver was already the largest.
- Slew and capacitance: apart from the four analog ports and the output pad
  pins, the misses were the coefficient select nets (up to 4.7 ns against
  2.5 ns), SRAM inputs on long nets (up to 0.84 ns against 0.595 ns), SRAM
  outputs on long read nets (up to 75 fF against 64 fF), and the tie nets
  of the replica mask and delay pins (1.51 ns), each shared by eight pins
  spread along the macro edge.
- DRC: fill touched the outlines of macros, pad cells and bond pads, whose
  metal reaches the outline (the Pad.gR markers are TopMetal1 fill beside
  the bond pads), and the fill pattern was too sparse on GatPoly and Metal2.

Run 014 reworked the fill, and run 015 rebuilt the layout with the other
fixes.

================================== =====================
Figure                             Run 013
================================== =====================
Setup WNS, slow (ns)               -0.691
Setup TNS, slow (ns)               -3.224
Hold WNS, all corners (ns)         +0.030
Clock slew, typical (ps)           165
Slew, capacitance misses, slow     105 and 34
DRC markers                        2,600
LVS                                clean
Static IR drop, VDD                0.61%
================================== =====================

The checks of function and logic gave the following, with their causes.

.. code-block:: text

   PASS  bench, coverage (99.3% lines, 98.7% branches), mutants (93%, 80%)
   FAIL  gatesim      ID read at once after rst_n in a frame: expected 0x5b400001, seen 0x00000000
   FAIL  equiv        4637 of 4810 registers' next states differ from the synthesised netlist
   FAIL  crossings    432 crossings with no [[crossing]] entry
   ERROR record       runs/signoff.csv has no row for skiff_baq

- gatesim: the netlist was synthesized before the SPI synchronizer fix of
  run 011, which the gate-level runs show.
- equiv: the configuration had no ``[[inserted]]`` entry, so the scan flops
  were compared with ``scan_en`` free. The entry (``scan_en`` and
  ``test_mode`` held at 0, stage ``layout``) was added after the run.
- crossings: entries were written for every crossing that the run listed:
  the SPI synchronizers, the Gray pointers, the FIFO words as qualified
  data, the MBIST levels and the resets. The one design fault found there,
  the OR of two MBIST state registers into one synchronizer of the TAP,
  was fixed in the RTL (the TAP now reads the running register alone).
- record: the figures are recorded at the first whole run on a rebuilt
  layout.

Power on the workload was 105.2 mW. Every failure stands in
``signoff/pending`` with its figure.
