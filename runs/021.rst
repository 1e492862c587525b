==================================================
021 Release 1.1, a metal-only change on release 1.0
==================================================

Run 021 is release 1.1. A clean clone of commit f441477 was laid
into an empty build folder and ``make base-check`` rebuilt the release 1.0
layout there with 8 threads, from synthesis on the 1.0 sources given back
by ``eco/release-1.1.patch``. The clone was then brought to commit
495d27f with ``git pull``, which changed no input of the base (only
``eco/``, the project's scripts, the bench and the documents), and ``make
signoff SIGNOFF_ARGS=--record`` ran there: the ECO, the views, the whole
``signoff run signoff/skiff_baq_1_1.toml`` and the project's checks. The
synthesis of the 1.1 RTL (``make synth-1.1``) had been made in the same
clone while the base was built, and the pull changed none of its inputs.
``make release`` followed on the same build.

Trials on the run 019 base
==========================

The ECO was developed on the database of run 019, whose DEF and netlist
equal those of run 020. Each trial below failed on a check of its own or of
sign-off, and the fix went into the next.

- The router reported six Metal2 spacing violations between new wires and
  held nets that were legal in release 1.0. It reads a special box as a
  path extended by half its width, so every held wire stood 0.1 um longer
  at both ends. Held boxes are now handed over shortened by that much.
- The path iterator of the database leaves out the router's patches
  (65,487 on this layout), so they were missing from the held nets. They
  are decoded from the wire's operands and held too.
- ``equiv`` found ``dr_shift[28]`` and ``dr_shift[29]`` of the TAP unequal
  to the 1.1 synthesis. The first patch forced the IDCODE bits in
  Capture-DR alone, which differs from the new synthesis in state
  encodings where Shift-DR and Capture-DR are both set. The patch now acts
  on Capture-DR without Shift-DR, and both registers are proved.
- The ``mux2_1`` of group 92 has its output pin under a Metal2 clock wire,
  and the router shorted the two. Group 20's ``mux2_1`` now takes that
  function, and group 92 gives a ``nand2_2`` instead.
- ``equiv`` left the coder's ``prev_used[0]`` undecided. The 1.1 synthesis
  drops it and the previous-line count bit behind ``u_core.prev_count[0]``,
  both of which always hold 0. Their three functional loads are tied to a
  tie cell of the design, and every register is then proved.
- The whole sign-off of that trial failed only on one Metal3 spacing
  (``routing``, and M3.b in ``drc``) between the new wire of ``_21520_``
  and a patch of ``net6541``. The patch, 0.24 by 0.20 um, turned across when
  shortened and was held as a 0.04 um sliver. Boxes up to twice as long as
  wide (16,828) are now held as obstructions, and the routing check of the
  next trial passed, with antennas, slack and the frozen table.

The router's checks were thus seen to fail on real inputs. The check that a
copied wire equals the routed one was not seen to fail.

Base
====

``make base-check`` took 2 h 06 min on a machine shared with the trials
above (run 020 took 1 h 16 min to the GDS). The 1.0 sources passed their
digests after the reverse patch, and the rebuilt layout equals the build of
record in every digest:

.. code-block:: text

   PASS  6_final.def    d5418d16c4e5e82e8d9c59a409b5d9bf3d39621ae73b8e821dd7fb9b5b5ca619
   PASS  6_final.v      f8e6b8ee4e7f6af061cbabc4271153852893c7ee218ab80cee64f903c9d4c541
   PASS  gds:base_layers 75361afacb816ff629884562da655c6f9440881168ecd7a84616b6383418bb0d
   PASS  base           35 of 35 digests equal the release 1.0 reference

The same DEF and netlist digests were given by run 020 and by the rebuild
of commit d525f56 on another machine of this kind.

ECO
===

The patch, the routing session and the GDS took about 18 min, 12 of them
in the fill of the streamed layout.

.. code-block:: text

   ECO: 10 spare gates used, 17 pins moved, 33 nets changed, 3417.5 um of their wire removed
   ECO: 37538 nets held as special wiring with 65487 patches, 16828 short shapes as obstructions, 33 to route
   ECO: 33 nets routed, 5944.5 um of wire
   eco gds: 32 layers copied from release 1.0
   eco gds: layer 10 fill: 314 squares near changed wires replaced by 292, 126359 kept
   eco gds: layer 30 fill: 546 squares near changed wires replaced by 445, 111518 kept

The router ended with no violation and no antenna violation on the new
wires. The 33 nets carry 2,527 um more wire than before, mostly on the net
from group 55 beside the statistics macro to the count logic, about 570 um
away, and on the nets that only gained a pin, which were routed whole. Metal
fill changed within 3 um of the changed wires on Metal1 to Metal5 (3, 314,
546, 39 and 8 squares replaced by 3, 292, 445, 20 and 54).

Sign-off
========

``signoff run signoff/skiff_baq_1_1.toml --record`` read the patched
database, its GDS and the synthesis of the 1.1 RTL, with the lock beside
the clone, and took 38 min:

.. code-block:: text

   VIEWS PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  bench        17 of 17 items passed, 138 s
   PASS  frozen       11 of 11 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  gatesim      24 of 24 items passed, 524 s
   PASS  routing      6 of 6 items passed, 818 s
   PASS  mutants      2 of 2 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 923 s
   PASS  lvs          28 of 28 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 2214 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS skiff_baq: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff/pending`` was empty. The frozen table held the ports, pins, pin
order, outline, placement, base layers, clock tree and TopVia1 to TopMetal2
of the release 1.0 database, with 0 cells added, removed, resized or moved,
and counted 33 nets rerouted, which is exactly the ECO's list of changed
nets. ``equiv`` proved every register of the patched netlist against the
synthesis of the 1.1 RTL, and ``rtl`` matched it to ``rtl/``.

The project's scripts ran on the patched database, its GDS and netlist:

.. code-block:: text

   PASS  utilization    53.02% (39318 cells, 630225 um2 of cells on 1188583 um2 of rows)
   PASS  decap          90.4% (42744 decap cells, 504655 um2 in 558358 um2 of free row space)
   PASS  spare_used     10 cells, group 20: u_spare_20_nand2_2_1 u_spare_20_inv_4_3 u_spare_20_mux2_1_5, group 38: u_spare_38_nor2_2_2 u_spare_38_inv_4_3, group 47: u_spare_47_nor2_2_2 u_spare_47_inv_4_3 u_spare_47_mux2_1_5, group 55: u_spare_55_buf_4_4, group 92: u_spare_92_nand2_2_1
   PASS  spare_groups   95 groups, 5 gave cells, none emptied
   PASS  spare_share    2.09% (95 groups, 13145 um2 of 630225 um2 of cells)
   PASS  spare_reach    38463 cells, farthest 141.8 um from a group
   PASS  spare_ties     every input of the unused spares tied, no scan register
   PASS  pad_order      every side in the listed order
   PASS  tm2_spacing    213 TopMetal2 polygons, 207 wider than 5 um, none closer than 5 um over 50 um
   PASS  xor_layers     32 layers compared, 0 differ, 45.0 s
   SCAN PASS: 8 described chains of 592, 593, 592, 593, 593, 592, 593, 593 registers shift 0011 and a walking one through every described cell in order at 25 MHz (4741 cells probed, 4956 flip-flops annotated) (122.6 s)
   MBIST PASS: March C- through the TAP passes with no FAIL bit, and a stuck bit sets only its own FAIL bit in each of the 9 macros (bit 0 u_core.u_input_ring.u_ring0.u_macro, ..., bit 10 u_core.u_out_buffer.u_outbuf.u_macro). Select bits 4 and 5 have no macro (4956 flip-flops annotated) (406.7 s)
   RESET PASS: netlist 6_final.v (102602 instances, 4956 flip-flops annotated): control outputs known and status_busy low after rst_n alone (4 clk periods) (33.2 s)

The scan chains are those of release 1.0, and the STIL was written afresh
from the patched database. The make ended with exit 0 after 1 h 02 min
from the pull: 18 min for the ECO, 4 min for the views, 38 min of
sign-off and 11 min of the project's scripts, the last two partly side by
side with the release run below.

Against release 1.0
===================

The table compares the sign-off of release 1.1 with that of release 1.0
(run 020, commit e1edf37).

=================================== ======================= =======================
Figure                              Run 020 (release 1.0)   Run 021 (release 1.1)
=================================== ======================= =======================
Setup WNS, slow corner (ns)         +0.134                  +0.134
Hold WNS, fast corner (ns)          +0.0215                 +0.0215
Spare gates used                    none                    10, in groups 20, 38,
                                                            47, 55 and 92
Nets rerouted (frozen / ECO list)   n/a                     33 / 33
Wire of the changed nets (um)       3,418                   5,945
Wire length (m)                     2.537                   2.540
Spare share, unused                 2.11%                   2.09%
Spare reach (um)                    141.8                   141.8
Workload power (mW)                 104.68                  104.68
IR drop                             0.45% (5.4 mV)          0.45% (5.4 mV)
DRC and LVS                         pass                    pass
Timed endpoints                     26,358                  26,352
Cells at synthesis (sign-off count) 30,286                  30,351
=================================== ======================= =======================

The worst setup path, in the coder's threshold set select, is untouched,
and the worst hold path lost 2 fs. The synthesis of the 1.1 RTL has more
cells than that of 1.0 although the patched layout has the same cells,
because it is a new synthesis: it is the reference of the proof, not the
layout's netlist. It drops the two registers that always hold 0, which
is why six fewer endpoints are timed.

Release
=======

``make release`` (``signoff run signoff/skiff_baq_1_1.toml --release``)
ran on the same build once the sign-off above had written its verdict,
with the lock beside the clone. It took 23 min and passed every release
bar:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 190 s
   PASS  drc          3 of 3 items passed, 1381 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS skiff_baq: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 is this build. Its hand-off views are those that ``make
signoff`` wrote from the patched database into ``build/views/`` and checked
(VIEWS PASS). As the note says, the kit's extra DRC rules were not run in
the release run.

After the run, the statistics schedule proof of ``make test`` was found to
stop at elaboration on the 1.1 RTL, because its stub of the statistics
macro wrapper lacked the new ``bist_active`` output. The stub now drives it
from a free value (commit 8ac60a5), and the proof passes. The proof is not
part of ``make signoff``, so run 021 is not affected.

Checks seen to fail
===================

Each check that release 1.1 added was run once on a bad input, in the work
tree on the run 019 base, whose layout equals that of run 020:

.. code-block:: text

   make base-check-bad (one cell moved by one site in the DEF)
   FAIL  6_final.def    027764d86e74c93d320ea7b7ac909fb4984653b321f276289eef869616a5ff46 where the reference has d5418d16c4e5e82e8d9c59a409b5d9bf3d39621ae73b8e821dd7fb9b5b5ca619
   FAIL  base           34 of 35 digests equal the release 1.0 reference

   make check-xor-bad (one Activ fill square moved by 5 nm)
   FAIL  gds:1/22       2 differing shapes (2 polygons, 0 texts) in (101.800, 1206.000, 105.205, 1209.400) um
   FAIL  xor_layers     32 layers compared, 1 differ, 35.2 s

   make check-spares-bad (every gate of group 07 used)
   FAIL  spare_groups   95 groups, 1 gave cells, 1 emptied: 07
   FAIL  spare_reach    38463 cells, farthest 193.8 um from a group, 113 beyond 150 um

``make sim-mbist-bad`` failed as it should on a stuck bit planted in ring 0
while FAIL bit 1 was expected, and on a twiddle model with nothing planted.

Not run or open
===============

- The whole sign-off of release 1.0 was not repeated: its configuration's
  RTL check now reads the 1.1 sources. Release 1.0 is held to its build of
  record by the 35 digests instead.
- The check that a copied wire equals the routed one was not seen to fail.
- A TRST pulse between the first and second edge of an MBIST start gives a
  run with no macro selected (CR-8), and a replica write on the load-start
  edge of a line's last block is accepted (DR-25). Both need the base
  layers and are listed for a base-layer revision.
