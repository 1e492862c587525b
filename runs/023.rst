====================================================
023 Release builds of skiff_baq after the derivative
====================================================

Run 023 rebuilds both releases of ``skiff_baq`` after the two-butterfly
part changed files that they share. A clean clone of commit 5905729 was
laid into an empty build folder and ``make base-check``, ``make
eco-check``, ``make eco-check-bad`` and ``make base-check-bad`` ran there
one after the other, at the pinned 8 threads, on a machine shared with the
part's placement runs (run 022).

Commit 5905729 holds every change of the part to a file that the release
builds read:

- ``rtl/skiff_baq.sv`` includes the port list and body that it shares with
  ``rtl/skiff_baq2.sv``, and ``skiff_core``, ``jtag_tap`` and
  ``cfg_regs`` take the identity as parameters;
- the release builds take the files named by ``eco/rtl-1.1.sha256``,
  reverse ``eco/skiff_baq2.patch`` to give the 1.1 sources and then
  ``eco/release-1.1.patch`` to give the 1.0 sources
  (``scripts/release_sources.sh``);
- the floorplan hook is split into ``flow/floorplan_start.tcl``, the
  arrangement of ``skiff_baq`` and ``flow/floorplan_finish.tcl``, and the
  coefficient hook counts its registers against ``COEF_REGISTERS``;
- the 1.1 synthesis reads the 1.1 sources in ``build/rtl-1.1``.

Sources
=======

Both source sets passed their digests, and the second make call found
them unchanged and rebuilt nothing from them:

.. code-block:: text

   release_sources: release 1.1 sources written to .../build/rtl-1.1
   release_sources: release 1.0 sources written to .../build/rtl-1.0
   release_sources: release 1.1 sources unchanged in .../build/rtl-1.1
   release_sources: release 1.0 sources unchanged in .../build/rtl-1.0

Release 1.0
===========

The synthesis, floorplan and placed databases were byte for byte those of
run 019, whose final DEF and netlist equal run 020's, so the split hooks
changed nothing (MD5 of ``1_synth.odb``, ``2_1_floorplan.odb``,
``2_floorplan.odb`` and ``3_place.odb`` compared). ``make base-check``
ended after 6,332 s:

.. code-block:: text

   PASS  gds:base_layers 75361afacb816ff629884562da655c6f9440881168ecd7a84616b6383418bb0d
   PASS  base           35 of 35 digests equal the release 1.0 reference

Release 1.1
===========

``eco/release-1.1.sha256`` was written from the build of run 021 before
this run, with the DEF, the netlist and all 59 GDS layers of
``6_final_1_1.gds`` (98,969,883 shapes, 117 s). The ECO then ran on the
rebuilt base, and ``make eco-check`` found the 1.1 database equal to run
021's in every digest, 809 s after the base:

.. code-block:: text

   PASS  6_final.def    51bfcf51d3d9ae2b3b32a6c203ed6c60a01b3f8e0243d665d6973de1ab40463e
   PASS  6_final.v      9745c19076aa1c0f0a2200199784e13285a3bc409dc836afd92adea6ff96b571
   PASS  gds:all_layers ab3359bd9f9726927457ca9b844b53c080248cac701bbe93288d423a7bb01e21
   PASS  base           62 of 62 digests equal the release 1.1 reference

Both checks were seen to fail. ``make eco-check-bad`` moves one Metal2
shape of the 1.1 GDS by 5 nm, and ``make base-check-bad`` one cell of the
1.0 DEF by one site:

.. code-block:: text

   FAIL  gds:8/0        9151b83a... where the reference has f3d299f6...
   FAIL  gds:all_layers 1866178c... where the reference has ab3359bd...
   FAIL  base           60 of 62 digests equal the release 1.1 reference
   RELEASE 1.1 CHECK FAILS ON THE MOVED METAL2 SHAPE

   FAIL  6_final.def    027764d8... where the reference has d5418d16...
   FAIL  base           34 of 35 digests equal the release 1.0 reference
   BASE CHECK FAILS ON THE MOVED CELL

Sign-off of release 1.1
=======================

The sign-off settings that both parts share moved to
``signoff/skiff_common.toml`` at the same commit, and the 1.1 synthesis now
reads ``build/rtl-1.1``. ``make synth-1.1`` and ``signoff run
signoff/skiff_baq_1_1.toml`` then ran on the same build, beside the
continuous-integration run below, and took 2,369 s with the synthesis:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 140 s
   PASS  frozen       11 of 11 items passed, 211 s
   PASS  drc          3 of 3 items passed, 2332 s
   SIGNOFF PASS skiff_baq: 30 passed; not applicable: lock, rebuilt, levels, faults
   setup_slack_ns=0.13377 hold_slack_ns=0.021496 power_mw=104.68

Every check that run 021 passed passed again, with the same slack and
power. The lock has nothing to compare in a clone of the repository alone.

Continuous integration
======================

A clean clone of commit 016fc2f, which adds the second part to ``make
test``, ran ``.ci/run`` with an empty ``HOME`` and passed in 1,153 s
(19 min 13 s), beside the sign-off run above. The two parts ran side by
side:

.. code-block:: text

   SIGNOFF PARTIAL skiff_baq (not signed off): 4 passed; not applicable: lock; ...
   SIGNOFF PARTIAL skiff_baq2 (not signed off): 2 passed; open: bench, coverage; ...
   FAIL  flow/gpl_post.tcl   register  u_core.*u_butterfly*.coef*   both   32   32
   NAME CHECK FAILS ON THE RENAMED BUTTERFLY
   PASS  pad_order    68 pads in the order, sides and names of skiff_baq

The lock check has nothing to compare in a checkout of the repository
alone. The benches took 34.6 s (``skiff_baq``) and 37.4 s (``skiff_baq2``)
of processor time against the allowance of 40 s, with block cycles of
12,260 and 6,628 and mutants caught 29 of 30 and 17 of 20, and 28 of 30
and 18 of 20.

Summary
=======

The table gives the digests of this run against the builds of record.

============================ ===================== =====================
Check                        Reference             Run 023
============================ ===================== =====================
1.1 sources                  27 digests            27 equal
1.0 sources                  27 digests            27 equal
Release 1.0 database         35 digests (run 020)  35 equal
Release 1.1 database         62 digests (run 021)  62 equal
Changed 1.1 GDS              must fail             fails on 2 digests
Changed 1.0 DEF              must fail             fails on 1 digest
Sign-off of release 1.1      SIGNOFF PASS (021)    SIGNOFF PASS, 30 checks
============================ ===================== =====================

The views and the project's layout and netlist checks were not run again
on this build, and neither was ``make release``, because its databases
equal those of run 021, on which they passed.
