====================================================
022 skiff_baq2 to a trial placement and global route
====================================================

Run 022 is the first layout of ``skiff_baq2``, the two-butterfly part,
from synthesis through placement, the clock tree and global routing, with
6 threads in the work tree at commit 5905729. Detailed routing was not run.
The flow settings are ``flow/skiff_baq2/config.mk``, and the make targets
``synth-2``, ``floorplan-2``, ``place-2``, ``cts-2`` and ``grt-2`` build in
``build/skiff_baq2/flow``. Timing here is a trial. The RTL changes that it
calls for are listed at the end.

Bench
=====

The testbench takes the butterfly count from the part's description, so
the same twelve runs check ``skiff_baq2``. ``signoff run
signoff/skiff_baq2.toml --only lock,design,bench,coverage,mutants`` at
commit 420296e gave SIGNOFF PARTIAL, with the bench and coverage open on
``signoff/pending``:

.. code-block:: text

   OPEN  bench        16 of 17 items passed, 143 s
           fail run/test=resets,seed=1: %Error: input_ring.sv:233: Assertion failed in
           skiff_baq_tb.dut.u_core.u_input_ring.ring_read_first
   OPEN  coverage     1 of 2 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 328 s
   figures: bench_block_cycles=6628 bench_forward_cycles=2680 bench_multiply_cycles=524 ...

Eleven runs pass with every frame word checked against the model. The
workload run feeds the ADC at 12 MHz, and its blocks take 6,628 cycles
against the budget of 7,200. The runs took 33.0 s of processor time
against the allowance of 40 s. The mutants were caught 28 of 30 and 18 of
20 times. Two survivors are the equivalent ones of ``skiff_baq``, and two
are the part's own: a stuck read enable of ``replica0``, whose extra reads
are never used, and a stuck bit of ``bank0``'s port B on the fourth read
lane, which that lane reads only in phases where its data is not used.
``make bench-faults`` planted a stuck bit in each of the 11 macros, and
each set its own FAIL bit alone.

The run ``resets`` with seed 1 soft-resets the chip 20 cycles into the
load of block 0. The check ``ring_read_first`` of ``input_ring`` keeps its
record of the load through the soft reset and fails on the next line's
first sample. A build of the same bench with assertions off passed both
``resets`` runs with every frame word checked, so the ring and the frames
are correct. The check is shared with release 1.1, where a soft reset
forced into a load fails it in the same way, and it is left unchanged
here (design review, DR-30). Its coverage is therefore not judged. A
description without that run, kept outside the repository, gave 99.4% of
lines and 98.7% of branches, with every line and branch that only two
butterflies build reached.

Synthesis
=========

The flow's synthesis of the part's file list gave 43,230 standard cells of
627,400 um2 (the report's 43,309 cells less 68 pads and 11 macros). That is
230 cells above the planned 43,000 and 1.43 times the 30,242 cells of
``skiff_baq`` counted the same way in run 019 (30,307 for the release 1.1
sources). Run 004 had given 42,728.

.. code-block:: text

   43309 2.88E+06 cells
       6 5.78E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
    6130    3E+05   sg13g2_dfrbpq_1

Outline and arrangement
=======================

The die is 2,581 um square and the L-shaped core 1,880.16 um by 1,878.66 um
with a notch of 564.00 um by 563.22 um, sized for 53% from the floorplan
cell area and the growth of run 019 (Skiff-BAQ physical design, section
13). The two bank columns stand against the west and east edges, and the
bar between their bank rows is the butterfly channel. The twiddle table
left the replica stack, because only the four banks can face the bar at
this width, and stands on the statistics pair under bank 2.

.. code-block:: text

   [INFO FLW-0915] Channels: ring 50.0, statistics 100.0, twiddle 40.0, replica 40.0, bar 492.1 west and 348.4 east, spine 434.1 um.
   [INFO FLW-0916] Bar halves: 462513 um2 west and 358686 um2 east with half the spine each.
   [INFO FLW-0920] Scan replacement: 6086 registers replaced, 122 kept out of the chains.
   [INFO FLW-0921] Tie cells: 1083 for constant inputs.

The pad ring script served the larger die unchanged, and the project's pad
check passed on the floorplan (68 pads, 40 signal pads on their sides,
every side in the listed order).

Second butterfly out of the bar
===============================

The first placement (A below) came within 3 ps of timing, but the second
butterfly left the bar. The rows between the replica stack and the notch, left open for
the replica buses, took 84% of their cells from it, and the coder took the
east half of the bar. Only 13.6% of the second butterfly's cell area lay in
the bar, so its crossbar paths would run from the north rows to banks 2
and 3.

The cause is the open area beside the mouth of the replica channel. The
replica words feed the coefficient registers of both butterflies, and the
placer, which spreads the cells to its target density of 60% over every
row, had room there next to the crossbar in the spine. The fix caps those
rows with a partial placement blockage, so that they stay a bus path. A
first trial stopped in detailed placement, which took the partial blockage
for a full one and could not legalize 380 cells that global placement had
left under it:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 380 instances:
   [ERROR DPL-0036] Detailed placement failed.

The part's hook after global placement (``flow/skiff_baq2/gpl_post.tcl``)
now runs the shared hook and then removes the cap. With a cap of 20% (B)
the north rows still held 14% of the second butterfly, so the cap is 10%
(C), which is the layout recorded here.

The channel report (``make channel-report-2``) gives the cells in each
region of the placed database, with the share of each butterfly's cell
area inside the bar.

================================ ============ ============ ============
Figure                           A, no cap    B, cap 20%   C, cap 10%
================================ ============ ============ ============
Bar density (832,197 um2 rows)   47.6%        57.2%        57.8%
North rows density               46.5%        9.6%         5.9%
Butterfly 0 in the bar           99.6%        99.3%        99.2%
Butterfly 1 in the bar           13.6%        85.6%        91.5%
Setup WNS, placed (ns)           -0.003       -0.009       +0.042
Placed cells (um2)               767,713      770,597      769,785
================================ ============ ============ ============

The bar of C holds its cells at 57.8%, against the 57.1% that the butterfly
channel of ``skiff_baq`` held in run 019. The butterflies' cells lie in the
boxes below (die coordinates, um). The middle 90% is the box from the 5th
to the 95th percentile in each direction.

============== ======= ============================= =============================
Unit           Cells   Full box                      Middle 90%
============== ======= ============================= =============================
Butterfly 0    10,465  (350, 575) to (1549, 2007)    (417, 1157) to (1068, 1535)
Butterfly 1    10,532  (956, 892) to (2229, 2204)    (1233, 1225) to (2148, 1754)
============== ======= ============================= =============================

The west half of the bar lies between y = 1,076 and 1,568 um and the east
half between 1,159 and 1,507 um. Of the second butterfly's 149,670 um2 of
cells, 12,510 um2 (8.4%) still lie in the north rows beside the replica
channel, among them 100 registers of its multiplier. All its coefficient
registers are in the bar, where four of them stood in the north rows in B.

The layout of C after placement is ``runs/skiff_baq2-placed.png`` (macros
green, cells red, rows pale blue).

Worst paths
===========

The closest paths at the slow corner after placement, by the units of
their end registers (``make path-report-2``, ideal clocks):

======================================== =========== ===== ==========================================
Units                                    Slack (ns)  Depth Path
======================================== =========== ===== ==========================================
fft_ctrl to butterfly 1                  +0.042      42    ``stage[3]`` to ``upper_out[6]``
fft_ctrl to butterfly 0                  +0.113      43    ``stage[3]`` to ``lower_out[8]``
butterfly 1                              +0.128      32    multiplier ``sum2[0]`` to ``product[3]``
fft_ctrl to bank_array                   +0.222      25    ``phase[0]`` to ``store_data[108]``
baq_coder                                +0.581      30    ``return_group[4]`` to ``code_bits[21]``
input_ring to replica_store              +0.621      13    BIST compare to ``bist_fail``
input_ring                               +0.777      4     ring1 macro B_DOUT to read register
======================================== =========== ===== ==========================================

The two butterfly paths start at the stage register of ``fft_ctrl``, in
the rows south of the bar, pass the combinational decode of
``butterfly_pass`` and ``butterfly_scale`` and then the adder and rounding
chain of the butterfly, about 20 stages of carry. The bank array path is
the store address and data select from the phase register.

Clock tree and global route
===========================

The clock tree of C met setup (+0.017 ns) and hold (+0.050 ns, 680 hold
buffers) with placement parasitics. Global routing of C converged after 13
extra iterations with no overflow on any layer, and the repairs after it
added none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          556034        146498           26.35%             0 /  0 /  0
   Metal3          681641        200042           29.35%             0 /  0 /  0
   Metal4          561706         63724           11.34%             0 /  0 /  0
   Metal5          693568         81678           11.78%             0 /  0 /  0
   Total          2492949        491942           19.73%             0 /  0 /  0

The congestion reports of the router's own iterations show where it had
to work.

======================== ============ ============ ===========================================
Global route             Overflowing  Overflowing  Where
                         gcells, 5th  gcells, 10th
======================== ============ ============ ===========================================
B, cap 20%               511          none         over the east end of replica 1 (die x 860
                                                   to 1,060 um, y 1,750 to 1,950 um) and over
                                                   the twiddle table, all but 44 vertical
C, cap 10%               236          8            twiddle channel and bank 2 (x 1,500 to
                                                   2,200 um, y 900 to 1,100 um), at the 10th
                                                   only the west mouth of the twiddle channel
                                                   (x 1,526 um), horizontal
======================== ============ ============ ===========================================

B converged after 6 extra iterations (4.49 m of wire), C after 13
(4.56 m). In C the coder took 63% of the cell area in the twiddle channel,
beside the twiddle read registers, and the twiddle words leave it westwards
through its 40 um of rows, which is where the last overflow cleared. That
mouth is the narrowest bus path of the floorplan. A channel of 80 um would
give it the margin of the other gaps, but it takes 40 um from the east half
of the bar, which would then hold 329,740 um2 of rows against the 329,845
um2 that the floorplan hook asks for.

The flow's repair after global routing of C began at -0.846 ns of setup
(TNS -48.9 ns, at ``upper_out[11]`` of the second butterfly) and -0.154 ns
of hold, with the estimate of the global routes, and ended at +0.100 ns
and +0.051 ns with 347 buffers for slew, capacitance and fanout, 9 for
setup and 70 for hold. The path report, which routes the saved database
again for its parasitics (``make path-report-grt-2``), read these pairs:

======================================== =========== ===== ==========================================
Units                                    Slack (ns)  Depth Path
======================================== =========== ===== ==========================================
baq_coder                                -1.629      52    ``engine_step[0]`` to ``product[0][36]``
fft_ctrl to butterfly 1                  -0.031      59    ``stage[3]`` to ``lower_out[18]``
butterfly 1                              +0.077      58    multiplier ``sum2[0]`` to ``product[3]``
fft_ctrl to butterfly 0                  +0.162      61    ``stage[3]`` to ``upper_out[3]``
baq_stats to baq_coder                   +0.206      55    ``prev_count[6]`` to ``sum_total[15]``
fft_ctrl to bank_array                   +0.293      42    ``phase[1]`` to ``store_data[98]``
======================================== =========== ===== ==========================================

The coder's path differs from the flow's own result because the second
route is not the flow's: one ``nor2b_1`` in the coder drives 0.297 pF
there (3.8 ns of slew), a net that the flow's route and repair held. The
coder stands in the twiddle channel, at the mouth where the last overflow
cleared, so its nets are the ones whose routes move when the router
detours. The same report on B gave -0.173 ns from ``baq_stats`` to the
coder and +0.082 ns from ``fft_ctrl`` to the second butterfly. Which of
the two coder figures the detailed routes follow was not checked.

The antenna repair after global routing (153 diodes and 139 jumpers in B)
left no antenna violation.

Early sign-off
==============

``signoff run signoff/skiff_baq2.toml --early`` on the placed database of
C passed the lock, constraint, SDC and exception checks of every mode and
corner, with placement not applicable (this kit needs no taps):

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 42 s
   PASS  sdc          34 of 34 items passed, 42 s
   PASS  exceptions   3 of 3 items passed, 42 s
   SIGNOFF PARTIAL skiff_baq2 (not signed off): 4 passed; not applicable: placement; ...

Its notes repeat those of ``skiff_baq``: the multicycle paths from ``clk``
to ``link_clk`` (func and bist lines 97 and 98) need the project's proof or
assertion, and paths through the disabled clock mux and scan data arcs are
not timed.

Names and pinout
================

``make check-names-2`` counts 185 name patterns of the flow, the
constraints and the project's scripts on the synthesis netlists of both
parts and passed. The coefficient registers match 32 and 64 times, the
bank patterns of the part's floorplan once each, and all 11 macros are
found. ``make check-names-2-bad`` renames the second butterfly in a copy of
the netlist and fails on the coefficient row (32 where 64 are expected),
and ``make coef-hook-2-bad`` renames it in a copy of the global placement
and runs the coefficient hook, which stops:

.. code-block:: text

   [INFO FLW-0935] Coefficient select: 256 gates moved onto 64 registers, 219 um on average.
   [ERROR FLW-0934] Found 32 butterfly coefficient registers where the part has 64.

The first line is from the placement of C, the second from the renamed
copy. Scripts that only ``skiff_baq`` runs are listed without a verdict.
Among them, the MBIST simulation on the final netlist
(``scripts/sim/mbist_tap.tcl``) names nine macros and treats select bits 4
and 5 as empty, and its word 346 for bank 1 lies outside a 256-word bank,
so the part needs a table of its own before its netlist is simulated.

``make pinout-2`` writes the part's pinout from its floorplan database,
compares it with the committed ``doc/pinout/skiff_baq2_pinout.csv`` and
checks it against ``skiff_baq``'s pinout. All 68 pads keep their number,
side, name, cell, direction, drive and supply, and every bond pad stands
105 um inside the 2,581 um die. ``make pinout-2-bad`` swaps the names of
pads 21 and 22 in a copy and fails on those two pads alone.

Run times
=========

The stages took the times below with 6 threads, on a machine that the
release rebuild shared at 8 threads. The last column is C built again from
an empty work area, one make target after the other. Its placed and
clock-tree databases are bit for bit those of C, and its global-route
database has the same cells, places and connections and the same figures.

=============================== ============ ============ ============
Stage                           B            C            C again
=============================== ============ ============ ============
Synthesis                       47 s         not run      49 s
Floorplan                       20 s         25 s         26 s
Global placement                111 s        196 s        143 s
Resize and detailed placement   56 s         82 s         64 s
Early sign-off                  30 s         43 s         36 s
Clock tree                      95 s         154 s        134 s
Global route with repairs       24 min 48 s  22 min 7 s   20 min 24 s
=============================== ============ ============ ============

Synthesis, floorplan, placement and the early sign-off take about
5.5 minutes in all (321 s for C again), and stopping after global placement
saves about a minute of that. Most of the global-route stage is the repair
of slew and capacitance after routing (1,002 s in B and 783 s in C).

RTL changes called for
======================

The worst paths point at two changes, both for the later job on the locked
bench:

- ``butterfly_pass`` and ``butterfly_scale`` are decoded in ``fft_ctrl``
  from the phase and stage registers and enter the butterflies without a
  register. They change only between stages with the pipeline empty, so a
  register on each, placed under ``BUTTERFLIES == 2`` in ``skiff_core``
  and feeding both butterflies, would take the decode and the wire from
  the rows south of the bar out of the 42-stage paths. Placing it in
  ``fft_ctrl`` instead would change ``skiff_baq``'s logic, which is a
  base-layer revision of both parts.
- The store data select of ``bank_array`` (25 stages from ``phase``) has
  +0.222 ns and needs no change at this placement.

The coder's product path, which the second global route put at -1.629 ns,
is a matter of where the coder stands, and calls for no RTL change before
the routed timing is known.

Open and unchecked
==================

- Detailed routing, extraction and the ECO were not run, so there is no
  routed timing, DRC or utilization figure. The placed design is 47.7% of
  the rows, inside the band of 45.6% to 49.2% that the routed 51% to 55%
  calls for.
- The clock tree hook clocks bank 2 1.440 ns ahead of the register mean
  and bank 3 0.467 ns behind it, against the planned lead of 0.5 ns, and
  hold repair after the tree took 680 buffers (372 in run 019). Banks 2
  and 3 stand among the gated branches of the second butterfly and the
  coder, which the hook does not take. That cause is read from the hook's
  rule and was not traced net by net. The worst register clock slew after
  the tree is 196 ps at the slow corner against 150 ps. Both need work on
  the clock tree hooks, which are shared with ``skiff_baq``, in a variant
  of the part's own.
- The coder's nets at the mouth of the twiddle channel gave -1.629 ns in a
  second global route against +0.100 ns in the flow's. Detailed routing
  will decide, and the channel height is listed above as the candidate
  change.
- The north rows still hold 8.4% of the second butterfly's cell area.
- The flow's check of the floorplan (``scripts/check_floorplan.tcl``) is
  written for the nine macros of ``skiff_baq`` and was not run.
- The run ``resets`` with seed 1 fails on the shared check
  ``ring_read_first`` (DR-30), and coverage is not judged while it fails.
- The gate-level simulations were not run on the part, and the MBIST
  simulation on the final netlist has no table for its 11 macros yet. The
  proofs cover ``baq_stats`` and ``cmul``, which both parts build alike.
