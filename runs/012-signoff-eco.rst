==============================================
012 First sign-off of the layout, second ECO
==============================================

Run 012 held the final database of run 010 (seal ring and fill added to the
GDS by ``flow/fill_seal.py``) to the layout and timing checks of the
sign-off command (``--only`` placement, macros, grid, routing, antenna,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions). Routing, antennas, constraints and exceptions passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 372 s
   FAIL  grid         1386 supply pins are on no net of their kind ... u_spare_00_nand2_2_1/VDD ...
   FAIL  slack        setup/func/slow_1p08V_125C: -0.60273 ns, u_core.u_fft_ctrl.phase[1]$_DFFE_PN0P_/Q
                      to u_core.u_butterfly0.coef[6]$_DFF_P_/D; 28 of 6102 endpoints miss, by 6.629 ns in all
   FAIL  clocks       slew/func/typ_1p20V_25C: 171.47 ps (at most 150) ... 2 of 4810 pins over
   FAIL  electrical   slew/func/slow_1p08V_125C: 214 pins over ...
                      fanout/func/slow_1p08V_125C: clkbuf_0_jtag_tck_core/X 16 (at most 8)

The causes were these:

- grid: ``global_connect`` leaves a dont_touch instance alone, and the
  spare gates and their tie cells were made dont_touch before it ran. The
  693 cells are joined to their supplies by abutment in the layout, but not
  in the database. ``flow/spares.tcl`` now joins them first, and the final
  report stage releases dont_touch around its own ``global_connect``
  (``flow/final_pre.tcl``).
- slack: sign-off takes the slow corner at 1.12 times the nominal
  capacitance, and the coefficient paths of run 010 had 7 ps left at the
  nominal figure.
- clocks: two ring registers on one ``sg13g2_buf_4`` leaf see 171 ps at the
  typical corner.
- electrical: the four analog ports (150 ns against 2.5 ns), long routed
  nets into macro pins and on the coefficient paths, and the root of the
  ``jtag_tck`` tree, which drives 16 sinks.

A second ECO round read the sign-off SPEF of each corner, with a setup margin
of 0.05 ns. The ECO now also sizes up every clock leaf whose sinks see more
than 0.17 ns at the slow corner, splits any clock driver with more than 8
loads, and runs ``repair_design`` before ``repair_timing``:

.. code-block:: text

   [INFO FLW-0975] ECO: 312 slew, capacitance and fanout misses, 10 clock drivers to mend.
   [INFO FLW-0974] ECO: 1 crowded clock drivers split, 9 clock leaves sized up.
   [INFO RSZ-0038] Inserted 34 buffers in 118 nets.
   [WARNING RSZ-0075] makeBufferedNet failed for driver _29116_/Y
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0973] ECO: 3 nets break the antenna rules, round 1.
   [INFO FLW-0970] After the ECO: setup -0.591 ns (TNS -2.390), hold 0.017 ns (TNS 0.000).

The resizer could not buffer the net of ``_29116_``, which runs from the
butterfly channel to the replica channel past the twiddle macro, and ten
coefficient endpoints still miss by up to 0.59 ns. Sizing does not reach
them. The coefficient selection has to be placed beside the butterfly, or
the select registered in the replica channel.

================================== ============ ============
Figure                             Run 010      ECO round 2
================================== ============ ============
Setup WNS, slow, sign-off RC (ns)  -0.603       -0.591
Setup TNS (ns)                     -6.629       -2.390
Failing setup endpoints            28           10
Hold WNS (ns)                      +0.032       +0.017
Slew, capacitance, fanout misses   312          not read
Router violations                  0            0
Antenna nets                       0            0
================================== ============ ============

The ECO round 2 figures were read in the ECO session. The whole sign-off
run on the round 2 database (``build/signoff-full``) read -0.691 ns on the
same 10 endpoints (TNS -3.224 ns), 105 slew and 34 capacitance misses at the
slow corner (the four analog ports among them), and 165 ps of clock slew at
the typical corner on two ring registers, against the limit of 150 ps. The
``grid`` check passed there, and LVS passed on the run 010 GDS
(``build/signoff-drc010``, 816 s).
