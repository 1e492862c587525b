==============================================
013 First whole sign-off run
==============================================

Run 013 was the first ``signoff run signoff/skiff_baq.toml`` over every
check, on the final database and GDS of runs 010 and 012 (routed, second
ECO, fill and seal ring). The layout was synthesized from the RTL of 07:20,
before the SPI synchronizer fix (run 011), the core reset bypass in test
mode and the registered MBIST run state. It took about 30 minutes with the
DRC decks the longest part.

.. code-block:: text

   PASS  bench, coverage (99.3% lines, 98.7% branches), mutants (93%, 80%)
   PASS  size, structure, placement, macros, grid, routing, antenna
   PASS  power (105.2 mW), ir (0.61%), lvs, corners, parasitics, sdc,
         constrained, exceptions
   FAIL  gatesim      ID read at once after rst_n in a frame: expected 0x5b400001, seen 0x00000000
   FAIL  equiv        4637 of 4810 registers' next states differ from the synthesised netlist
   FAIL  rtl          4381 of 5068 registers' next states differ from the RTL
   FAIL  crossings    432 crossings with no [[crossing]] entry
   FAIL  drc          GFil.g, M2.j, M1Fil.c (135), M2Fil.c (1206), M2Fil.h (4), M3Fil.c (203), ...
   FAIL  slack        setup/func/slow_1p08V_125C: -0.69066 ns ... to u_core.u_butterfly0.coef[6]
   FAIL  clocks       slew/func/typ_1p20V_25C: 165.42 ps (at most 150)
   FAIL  electrical   slew/func/slow_1p08V_125C: 105 pins over; worst mon_bias 150 ns
   OPEN  goals        bench_block_cycles 12260 (at most 7200)
   ERROR record       runs/signoff.csv has no row for skiff_baq

The causes and what followed are these.

- gatesim, rtl: the netlist is older than the RTL. The SPI fault that the
  gate-level runs show was fixed in the RTL in run 011. The layout is
  rebuilt from the current RTL.
- equiv: the configuration had no ``[[inserted]]`` entry, so the scan flops
  were compared with ``scan_en`` free. The entry (``scan_en`` and
  ``test_mode`` held at 0, stage ``layout``) was added after the run.
- crossings: the first run lists the crossings. Entries were written for
  each: the SPI synchronizers, the Gray pointers, the FIFO words as
  qualified data, the MBIST levels and the resets. The one design fault
  found there, the OR of two MBIST state registers into one synchronizer of
  the TAP, was fixed in the RTL (the TAP reads the running register alone).
- drc: fill shapes stand within 0.42 um of macro, pad and bond-pad outlines,
  and GatPoly and Metal2 stay under their density minima. The fill script
  is reworked.
- slack, clocks, electrical: the butterfly coefficient paths of run 012,
  two clock pins of the ring1 address registers, and the analog pads,
  which the SDC gives the input driver and the 10 pF board load of the
  digital ports.

Every failure is listed in ``signoff/pending`` with its figure. Not judged
in this run: the project's own netlist simulations (``make sim-scan``,
``sim-mbist``, ``sim-reset``) on this netlist, which predates the reset
bypass that the scan shift needs.

================================ ==============
Figure                           Run 013
================================ ==============
Setup WNS, slow (ns)             -0.691
Setup TNS, slow (ns)             -3.224
Hold WNS, fast (ns)              +0.030
Power, workload (mW)             105.2
IR drop                          0.61%
Router violations                0
Clock skew (ns)                  1.35
Logic cells at synthesis         30,070
Placed cells                     38,559
================================ ==============
