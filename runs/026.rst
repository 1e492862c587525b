=====================================================
026 Release builds rebuilt after the shared RTL edits
=====================================================

Run 026 rebuilt both releases of ``skiff_baq`` from a clean clone of commit
440bbc4, the last commit of this pass that changes an input of the release
builds (the ring check of ``input_ring`` and the pass register of
``skiff_core``), into an empty build folder, with ``make base-check eco-check`` at 8 threads under
``nice``, beside the layout runs of ``skiff_baq2``. It started at 14:03 and
ended with exit 0 after 2 h 13 min.

``scripts/release_sources.sh`` derived the release 1.1 and 1.0 sources by
reversing the regenerated ``eco/skiff_baq2.patch`` and then
``eco/release-1.1.patch``, and both sets matched their digests. The 1.0
base was built from synthesis to GDS, checked, and carried the metal-only
change of release 1.1.

.. code-block:: text

   release_sources: release 1.1 sources written to .../build/rtl-1.1
   release_sources: release 1.0 sources written to .../build/rtl-1.0
   [INFO FLW-0970] Routed: setup 0.134 ns (TNS 0.000), hold 0.021 ns (TNS 0.000).
   PASS  base           35 of 35 digests equal the release 1.0 reference
   PASS  base           62 of 62 digests equal the release 1.1 reference

Both releases are therefore unchanged by the edits to shared files, and the
sources of release 1.1 keep the old ring check. The later commits of the
pass change shared check scripts, the part's flow files, make targets that
the release builds do not run, and documents, none of them an input of
either build. The sign-off of release
1.1 was not run again, because its inputs are byte-equal to those of run
023, which gave SIGNOFF PASS.
