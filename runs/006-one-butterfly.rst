==============================================
006 One butterfly, core resized
==============================================

The RTL now builds the core with one butterfly, so the working banks are two
512x32 macros and the chip has nine macros. The first synthesis of it (run
004) gave 30,068 standard cells and 455,700 um2 of cells. The core was sized again
from that figure (Skiff-BAQ physical design, section 1.1): a bounding box of 1,660.80 um by 1,659.42 um with a notch of 498.24 um
by 498.96 um, and a die of 2,362 um. The banks moved to the east edge below
the notch, above the statistics pair, with the butterfly bar between them.

.. code-block:: text

   [INFO FLW-0915] Channels: ring 50.0, statistics 100.0, bar 227.0, twiddle 468.4, replica 40.0 um.
   [INFO FLW-0920] Scan replacement: 4690 registers replaced, 120 kept out of the chains.
   [INFO FLW-0921] Tie cells: 646 for constant inputs.
   worst slack max 0.058
   tns max 0.000
   PASS  utilization            53.48% (34213 cells, 556476 um2 of cells on 1040524 um2 of rows)

The project's check first failed two items on this run, both faults of the
check: it took the I/O supply pads beside the notch for the core supply
pair, and it did not follow the resizer's buffers back from the scan mux
select. Both were mended, and it then passed all sixteen items. A copy of
the database with the twiddle table turned R180, an inverter moved into the
notch and one SCD pin cut failed three items (notch, orientation,
scan_chains), and a missing database failed the input item.

Global routing of the placement, with ten congestion iterations, left
overflow on the vertical layers:

.. code-block:: text

   Metal2          424267        101229           23.86%             0 /  2 / 143
   Metal4          428737         34768            8.11%             0 /  1 / 456
   Total          1897942        355776           18.75%             3 /  3 / 607

Of the 601 overflowing cells, 594 are vertical and nearly all lie in the die
window from (700, 1300) to (1400, 1500) um, under the twiddle table and in the
40 um of halo between the replica stack and the upper bank. That is the only
way south for the replica and twiddle buses, since the macros block Metal2
to Metal4. The next run leaves an 80 um bus gap there.

=========================== ==========
Figure                      Run 006
=========================== ==========
Setup WNS, slow (ns)        +0.058
Setup TNS (ns)              0.000
Hold WNS, fast, ideal (ns)  -0.624
Global routing overflow     607
Standard cells              34,213
Cell area (um2)             556,476
Utilization                 53.5%
Scan chains                 8 of 586 or 587
=========================== ==========

Detailed routing was not run, so there is no DRC figure.
