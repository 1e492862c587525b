==================================================
030 skiff_baq2 replica clock leads (trials, open)
==================================================

Run 030 traced why the two replica macros of ``skiff_baq2`` lose their
clock lead, and tried a fix in the part's clock tree and global route hooks
on run 027's databases, in a work area of its own at 8 threads, between
19:52 and 21:48, on a machine shared with runs 029 and 031. The fix held
every macro within 0.046 ns of its lead after the tree, but the routed
tree of the one trial that was routed missed the 0.07 ns aim on six
macros. The hooks were not committed, and runs 029 and 031 build the
chains of run 027. DR-32 stays open with the figures below.

Cause
=====

Bank 1, replica 1 and replica 0 stand against the west edge of the core,
and the clock pins of the two replicas face each other across an 80 um gap
that opens only to the east. The hook laid each replica chain as an L from
its tap near (940, 1493) um straight over bank 1 and replica 1, and moved
the buffers that fell on a macro to the nearest row, which left a last net
of about 660 um in a straight line. The router took that net round the
macros, about 1.2 to 1.3 mm, and the extracted nets ``clknet_sram_116``
and ``clknet_sram_75`` carry 0.227 and 0.198 pF, against 0.04 to 0.05 pF
for a 250 um segment. The delay model counted segments on the straight
line, so it planned 3 where the path round the macros needs 5, and its
correction of one tap did not carry over to another, so its rounds
alternated between two chains.

The lead of each macro at each stage of run 027 at the slow corner, read
in a session of its own with the slow libraries, is listed below (ns). It
gives the FLW-0964 lines of the tree stage and the clock report of the
final database exactly.

================================== ======== ========= ========= ============
Stage, parasitics                  Register Replica 0 Replica 1 Other nine
                                   mean
================================== ======== ========= ========= ============
Tree, placement estimate           3.167    0.358     0.497     0.484-0.539
Tree and diodes, global routes     3.046    0.175     0.510     0.446-0.565
Global route after repair          3.041    0.320     0.339     0.471-0.571
Routed, extracted                  2.977    0.217     0.399     0.434-0.545
ECO round 1                        2.977    0.194     0.375     0.433-0.544
ECO round 3 (final)                2.977    0.193     0.374     0.433-0.543
================================== ======== ========= ========= ============

The ECO rounds split one clock driver, ``clkbuf_0_jtag_tck_core``, and
moved the replica leads by 0.024 ns at most. The register mean fell by
0.19 ns from the tree to the routed tree, but the other nine macros kept
their leads, so neither explains the loss.

Fix tried
=========

* A path finder over a 10 um grid of the rows, with every macro and a
  10 um margin taken out, gives the shortest path round the macros. The
  tree hook lays its buffers along that path and counts segments on its
  length.
* The global route hook routes the design once, times each chain on the
  global routes, and builds a chain again from new taps where it misses
  the lead by more than 0.07 ns or a segment needs more than 300 um round
  the macros, for up to three rounds with incremental routes. It took 42
  to 44 s. It must end with ``estimate_parasitics -placement``, or the
  stage's ``repair_design`` stops on EST-0104.

Trial A ran the global route stage with the new hook on run 027's tree.
Trial B ran the tree stage with the new tree hook on run 027's placement,
then global and detailed routing. In trial B the tree's rounds ended with a
worst miss of 0.042 to 0.046 ns, against 0.127 to 0.143 ns in run 027, and
the global route hook found no chain to build again.

The global route stage after its repairs gave these figures.

========================= ============ ============ ============
Figure                    Run 027      Trial A      Trial B
========================= ============ ============ ============
Setup WNS (ns)            +0.101       +0.144       +0.105
Hold WNS (ns)             +0.050       +0.050       +0.050
Hold buffers of the stage 185          167          144
Overflow                  0            0            0
Wire length (um)          4,553,834    4,553,496    4,561,516
========================= ============ ============ ============

The leads (ns) below were read on a fresh global route of each stage's
database, and for trial B also on the extraction of its routed database.
A mark (x) is a miss of more than 0.07 ns.

============ ============ ============ ============ ============
Macro        Run 027,     Trial A,     Trial B,     Trial B,
             global route global route global route routed
============ ============ ============ ============ ============
bank0        0.524        0.555        0.541        0.524
bank1        0.571        0.575 (x)    0.541        0.542
bank2        0.508        0.501        0.479        0.403 (x)
bank3        0.521        0.475        0.494        0.382 (x)
stats        0.549        0.545        0.524        0.516
ring0        0.471        0.461        0.452        0.428 (x)
ring1        0.512        0.500        0.504        0.475
outbuf       0.533        0.509        0.508        0.517
replica0     0.320 (x)    0.453        0.539        0.377 (x)
replica1     0.339 (x)    0.440        0.471        0.364 (x)
twiddle      0.518        0.513        0.504        0.444 (x)
============ ============ ============ ============ ============

From global route to the routed tree each chain of trial B lost about 15
to 20 ps a cell. The chains of three cells held, and those of eight cells,
which start from level-1 taps, lost 0.11 to 0.16 ns. The worst routed miss
fell from 0.307 ns (run 027) to 0.136 ns, but six macros missed the aim
against two. Two global routes of the same netlist also moved the register
mean by up to 0.03 ns, and replica 1 by 0.07 ns between two readings.

Not run
=======

Trial A was not routed. Neither trial ran the ECO rounds, the finish, the
sign-off or the clock report in every mode and corner, and the hold
buffers at the macro inputs were not counted apart. No check was written,
so no failing input was shown.

Next
====

Taps later in the tree and nearer each macro, so that no chain needs more
than three cells, should remove most of the spread. A rule of their own
for the ``clknet_sram_*`` nets on Metal4 and Metal5 needs a trial against
the GRT-0183 stop of run 027. A last choice on the extracted parasitics
would need a routed-stage hook of the part, since the shared ECO script is
a release input.
