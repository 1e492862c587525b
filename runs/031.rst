=============================================================
031 make signoff of both parts from a clean clone (release)
=============================================================

Run 031 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit f592fd7 on a build folder that started empty, begun at 21:48. It
built release 1.1 of ``skiff_baq`` (``signoff-1``) and ``skiff_baq2``
(``signoff-2``) side by side, each flow at 8 threads, on a machine shared
with runs 029 and 030 and a CI check. At 23:40, before either sign-off
started, the clone was moved to commit 00a1758, which only empties
``signoff/pending`` (run 029 had found its three density rows stale). No
input of a flow stage differs between the two commits. Both parts passed
their sign-off with ``signoff/pending`` empty, and every own script of
each part passed. This run is also the closing build of ``skiff_baq2``.

skiff_baq, release 1.1
======================

The release 1.0 base was rebuilt from synthesis on the sources derived
from ``rtl/`` and matched its reference digests, and the metal-only change
matched the digests of release 1.1. ``flow/spares.tcl``, which now reads
``SPARE_SHARE``, placed the same spare groups.

.. code-block:: text

   PASS  base           35 of 35 digests equal the release 1.0 reference
   PASS  base           62 of 62 digests equal the release 1.1 reference
   VIEWS PASS
   SIGNOFF PASS skiff_baq: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The sign-off read setup +0.134 ns, hold +0.021 ns and 104.68 mW, the
figures of runs 021 and 026. The layout checks (utilization 53.02%, decap
90.4%, spares 2.09% within 141.8 um, pads, TM2, and the XOR of 32 layers
against release 1.0 with none differing) and the scan, MBIST and reset
simulations on the final netlist passed. ``runs/signoff.csv`` kept its
rows of ``skiff_baq``.

skiff_baq2
==========

The part gave the final database and netlist of run 029 byte for byte, and
the same timing, spares and clock figures. Its GDS differs in byte order
only where the fill step lists its shapes. The fill step took 5 min 6 s and
gave the density table of run 029.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2682 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS skiff_baq2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

With ``--record`` the sign-off wrote the part's 24 figures to
``runs/signoff.csv``: among them setup +0.19087 ns, hold +0.040174 ns,
139.713 mW, 859,521 um2 of cells, a die of 6,661,560 um2 and 42,934 cells
at synthesis. The timing of each mode and corner is listed below (ns).

========= ================= ============ ============
Mode      Corner            Setup        Hold
========= ================= ============ ============
func      slow              +0.191       +0.053
func      typical           +3.467       +0.054
func      fast              +5.297       +0.040
shift     slow              +1.325       +0.053
shift     typical           +4.358       +0.054
shift     fast              +5.834       +0.040
bist      slow              +0.191       +0.053
bist      typical           +3.467       +0.054
bist      fast              +5.297       +0.040
========= ================= ============ ============

The static IR drop is 0.72% on VDD and 0.45% on VSS. The own checks gave
utilization 53.39%, decap 90.4%, spares 2.38% (121 groups, farthest cell
123.9 um from a group), pads, TM2 and floorplan (20 of 20) passing, a
register clock slew of 149.4, 98.3 and 72.0 ps at slow, typical and fast
in each mode, 8 scan chains of 761 and 762 at 25 MHz, a stuck bit in each
of the 11 macros setting its own FAIL bit, and the four-state reset. The
views passed their check.

Time, digest and CI
===================

``make signoff`` ended with status 0 at 01:27, after 3 h 38 min 28 s. The
two flows overlapped for most of it at 8 threads each, on a machine that
also ran the end of run 029 and a CI check, so the 15 cores were
oversubscribed for about two hours.

``make views-digest-2`` then wrote ``release/skiff_baq2-1.0.sha256`` from
this build: 18 files (every view, the scan description, the pinout and the
final database as ODB and DEF) and the versions of OpenROAD (26Q2), Yosys
(0.69+post), KLayout (0.30.8) and ``signoff`` (1.6d). ``make
views-digest-check-2`` passed on it, and ``make
views-digest-check-2-bad`` failed on the changed LEF alone, as it must.

A clean checkout of commit c5aaa33 passed ``.ci/run`` in 16 min 42 s during
this run. The commits after it change documents, records and the digest
file only.

Release bars
============

``make release`` then ran the release bars of both parts on the same
build, side by side, and ended with status 0 after 28 min 44 s:

.. code-block:: text

   SIGNOFF PASS skiff_baq: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS skiff_baq2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The part's record check read its figures back from the row that the
sign-off had just written. A clean checkout of commit 562c33a, the last of
the records before these bars, passed ``.ci/run`` in 25 min 53 s while they
ran.

Against the README
==================

Every figure of the README's table of ``skiff_baq2``, taken from run 029,
was read again here and is equal. The figures of release 1.1 in
``runs/signoff.csv`` are equal to this run's.
