==============================================
015 Rebuild from synthesis on a larger core
==============================================

Run 015 rebuilt the database from synthesis after the RTL change of the core
reset in test mode, with the fixes that the sign-off of the run 012 layout
(run 013) called for. It ran with 8 threads in a build folder of its own,
beside the database of runs 010 and 012, which the whole sign-off run was
still reading. The flow changes were these:

- The core was sized for 53% on the routed database, 1,708 um on a side in
  a die of 2,411 um (``doc/physical.rst``, section 1.1).
- The coefficient select of the butterfly is moved after global placement
  onto the coefficient registers (``flow/gpl_post.tcl``).
- Macro pins held at a constant get tie cells of their own, four to a cell
  in order along the macro edge. In name order, eight to a cell, the mask
  and delay pins of the replica macros saw up to 1.51 ns of slew at
  sign-off.
- Repair keeps 25% inside the slew and capacitance limits, and the clock
  tree hook now runs ``repair_design`` before ``repair_timing``.
- Clock sinks over 150 ps at the slow corner are mended after the tree and
  in the ECO (``flow/clock_slew.tcl``).
- Spare groups are laid out centred on their sites, and reach is measured
  again after legalization.
- The fill of run 014 goes into the GDS.

Placement
=========

.. code-block:: text

   [INFO FLW-0915] Channels: ring 50.0, statistics 100.0, bar 261.0, twiddle 517.6, replica 40.0 um.
   [INFO FLW-0921] Tie cells: 830 for constant inputs.
   [INFO FLW-0935] Coefficient select: 275 gates moved onto 32 registers, 289 um on average.
   PASS  utilization            46.80% (34172 cells, 556232 um2 of cells on 1188583 um2 of rows)

The replica channel now holds the replica store alone (99% of its cells,
against 91% in run 007). With ideal clocks the design missed setup by
22 ps at placement, on a butterfly output path from ``fft_ctrl.phase``
through a phase decoder that the placer put above the upper bank, about
570 um from the phase registers. That decoder is not part of the
coefficient select, and it was left to the repair after the tree.

Global routing of the first clock tree database was stopped after a minute,
because the spare check on that database found one cell 154.5 um from a
group centre (``FAIL  spare_reach    35957 cells, farthest 154.5 um from a
group, 1 beyond 150 um``). The groups were laid out from
their sites to the east, so the centres stood about 18 um east of the sites
that the reach of 120 um was measured from. After the change the reach after
legalization was met without an added group, and the tree and global route
were run again.

Clock tree
==========

.. code-block:: text

   [INFO FLW-0941] Spare cells: 93 groups, 12993 um2, 2.34% of 556232 um2 of cells.
   [INFO FLW-0951] Clock tree of clk: 4456 sinks, mean arrival 2.846 ns at the slow corner.
   [INFO FLW-0956] Clock slew over 150 ps at the slow corner: 2 sinks, 0 leaves sized up, 0 sinks moved to a leaf, 2 leaves added.
   [INFO FLW-0957] Clock pins: 4810, worst slew 144 ps at the slow corner.
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0038] Inserted 27 buffers in 28 nets.
   [INFO RSZ-0032] Inserted 414 hold buffers.
   PASS  spare_reach    35958 cells, farthest 139.6 um from a group

Two registers again hung on a branch net of the tree, and each got a new
leaf beside it. The SRAM clock pins lead the register mean by 0.43 to
0.54 ns.

Global route
============

.. code-block:: text

   [INFO FLW-0960] Diodes at macro inputs: 1319.
   Total          2024965        332065           16.40%             0 /  0 /  0
   repair_design -verbose -cap_margin 25 -slew_margin 25
   [INFO RSZ-0094] Found 93 endpoints with setup violations.
       0* | ... |   -0.794 |       -5.9 |      -32.4 |     93 | u_core.u_butterfly0.lower_out\[22\]$_DFF_P_/D
     final | ... |    0.008 |        0.0 |        0.0 |      7 | u_core.u_butterfly0.lower_out\[3\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 83 hold buffers.
   [INFO GRT-0012] Found 0 antenna violations.
   PASS  utilization    52.19% (38660 cells, 620369 um2 of cells on 1188583 um2 of rows)

Global routing converged with no overflow. With global-route parasitics the
butterfly output paths missed by 0.79 ns before repair, and sizing and 12
buffers brought them to +8 ps, short of the margin of 0.1 ns. The
coefficient registers are not among them.

The figures below use placement parasitics up to the tree and global-route
parasitics after it, the slow corner for setup and the fast corner for hold.

============================== ============ ============ ============
Figure                         Placed       Clock tree   Global route
============================== ============ ============ ============
Setup WNS (ns)                 -0.022       +0.094       +0.008
Setup TNS (ns)                 -0.122       0.000        0.000
Hold WNS (ns)                  -0.639       +0.051       +0.051
Global routing overflow                                  0
Cell area (um2)                556,232      605,327      620,369
Utilization                    46.8%        50.9%        52.2%
Worst clock slew, slow (ps)                 144
Farthest cell from a spare                  139.6 um     139.6 um
============================== ============ ============ ============

The coefficient select no longer limits at global route, and the misses
that repair left were a few tens of picoseconds, so the database was routed
in detail.

Detailed route and ECO
======================

.. code-block:: text

   [INFO FLW-0961] Decap: 515437 um2 in 568214 um2 of free row space, 90.7%.
   [INFO DRT-0199]   Number of violations = 16688.
   [INFO DRT-0199]   Number of violations = 7991.
   [INFO DRT-0199]   Number of violations = 7318.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2432836 um.
   Total number of vias = 275284.
   [INFO ANT-0002] Found 21 net violations.
   [INFO FLW-0970] Routed: setup -0.067 ns (TNS -0.067), hold -0.062 ns (TNS -0.173).
   [INFO FLW-0975] ECO: 113 slew, capacitance and fanout misses, 1 crowded clock drivers, worst clock slew 142 ps.
   [INFO RSZ-0038] Inserted 22 buffers in 67 nets.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-0971] ECO: 46 cells changed, 69 nets to route again.

Detailed routing took 21 minutes. With the flow's extraction the routed
database missed setup by 67 ps on one BIST compare path, from the expected
data register of the lower ring macro at the southwest to the fail flag of
the upper replica at the north. It runs through an ``sg13g2_inv_1`` and an
``sg13g2_buf_1`` that drive 0.33 pF and 0.36 pF of routed wire. Hold missed
by 62 ps at the address pins of the upper replica macro. The butterfly
coefficient registers, which missed by 1.9 ns at this stage in run 010, are
not among the misses.

The ECO repaired slew, capacitance and fanout with a margin of 15%, split
one clock buffer that drove more than 8 loads, added 8 hold buffers, and
routed the 69 changed nets again. Antenna repair then took two rounds:

.. code-block:: text

   [INFO FLW-0973] ECO: 27 nets break the antenna rules, round 1.
   [INFO FLW-0973] ECO: 2 nets break the antenna rules, round 2.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0970] After the ECO: setup 0.092 ns (TNS 0.000), hold 0.001 ns (TNS 0.000).
   PASS  utilization    52.26% (38772 cells, 621185 um2 of cells on 1188583 um2 of rows)
   PASS  spare_reach    37935 cells, farthest 139.6 um from a group
   PASS  decap          90.7% (43406 decap cells, 514506 um2 in 567397 um2 of free row space)

The figures below are from the flow's own extraction with the kit's rules,
one SPEF for both corners, the slow corner for setup and the fast corner
for hold.

============================== ============ ============ ============
Figure                         Run 010      Run 015      Run 015
                               routed       routed       after ECO
============================== ============ ============ ============
Setup WNS, slow (ns)           -1.899       -0.067       +0.092
Setup TNS (ns)                 -17.815      -0.067       0.000
Hold WNS, fast (ns)            -0.023       -0.062       +0.001
Router violations              0            0            0
Antenna nets                   7            21           0
Cell area (um2)                617,682      620,369      621,185
Utilization                    59.4%        52.2%        52.3%
Decap share of free rows       87.7%        90.7%        90.7%
Worst clock slew, slow (ps)    not read     142          not read
Farthest cell from a spare     151.0 um     139.6 um     139.6 um
============================== ============ ============ ============

Sign-off timing
===============

The final database (6_final.odb, from the ECO stage) was held to the timing
and electrical checks of the sign-off command (``--only`` corners,
parasitics, slack, clocks and electrical, ``build/signoff-timing-015``),
which extract each corner on their own, the slow one at 1.12 times the
nominal capacitance:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 43 s
   PASS  corners      15 of 15 items passed, 43 s
   fail setup/func/slow_1p08V_125C: -0.62069 ns (at least 0), u_core.u_input_ring.u_ring1.u_port_a.expect2_q[0]$_DFF_P_/Q
        to u_core.u_input_ring.u_ring1.u_port_a.bist_fail$_DFFE_PN0P_/D; 3 of 6095 endpoints miss, by 0.8539 ns in all
   fail hold/func/fast_1p32V_m40C: -0.005332 ns (at least 0), u_core.u_twiddle_table.u_twiddle.u_port.macro_din[10]$_DFF_P_/Q
        to u_core.u_replica_store.u_replica0.u_macro/A_DIN[10]; 2 of 6049 endpoints miss, by 0.009358 ns in all
   slew/func/typ_1p20V_25C pass 125.6 ps (at most 150), u_core.u_input_ring.u_ring0.u_port_a.macro_bist_men$_DFF_PN0_/CLK; 0 of 4810 pins over
   fail slew/func/slow_1p08V_125C: 14 pins over; worst mon_bias 150 ns (at most 2.507), mon_dose 150 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 33 pins over; worst mon_bias 1.1e+04 fF (at most 1200), mon_dose 1.1e+04 fF (at most 1200)

The coefficient registers meet setup at sign-off, and clock slew meets its
limit with 24 ps to spare. Three BIST compare endpoints of the lower ring
macro miss setup by up to 0.62 ns. Their expected data runs from registers
beside the lower ring to the compare logic of every macro through
``sg13g2_inv_1`` and ``sg13g2_buf_1`` cells on long routed nets (0.33 pF to
0.37 pF), which the flow's extraction read at +0.092 ns. Two SRAM data
inputs of the upper replica miss hold at the fast corner by 5 ps.

Apart from the four analog ports, the slew misses at the slow corner are
four address registers of the lower ring macro and their drivers (2.7 to
4.0 ns against 2.5 ns), and the capacitance misses are 29 gate and register
outputs at 301 fF to 375 fF against 300 fF. Most of these drive the replica
and twiddle words south to the coefficient mux, which now stands beside the
butterfly. The resizer buffered them to the flow's extraction, and the
sign-off extraction reads them 12% higher.

The hold margin of the flow (0.05 ns at the tree and global route, none in
the ECO) and the ECO's slew and capacitance margin of 15% were not enough
for the sign-off extraction. The second ECO round on the sign-off
parasitics (``make eco-signoff``) is run 016. LVS and the netlist
simulations were not run on this database.

GDS and density
===============

The final GDS took the fill of run 014 in 13 minutes. The density deck of
the sign-off DRC check (``build/signoff-drc-015``) read it as follows.

.. code-block:: text

   fill_seal: layer 10 large: 40000 fill shapes, 0.810 mm2
   fill_seal: layer 10 small: 88063 fill shapes, 0.127 mm2
   fill_seal: layer 67: 78901 fill shapes, 1.262 mm2
   Activ      Density % = 36.95%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.26%  [Min = 15.00%]
   Metal2     Density % = 37.05%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.37%  [Min = 35.00%,  Max = 60.00%]
   PASS  tm2_spacing    213 TopMetal2 polygons, 207 wider than 5 um, none closer than 5 um over 50 um

The whole DRC check found one marker, and no fill spacing fault:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1432 s
   fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio
        for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in skiff_baq

The window at (800, 1200) um holds most of the twiddle and replica macros,
which the check reads as black boxes, and Metal3 fill keeps out of them. It
is open: Metal3 needs the dense pattern of Metal2 around the macros, or the
window's density checked with the macros' own Metal3.
