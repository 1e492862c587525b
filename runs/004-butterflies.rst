==============================================
004 Cell counts for one and two butterflies
==============================================

The sizing parameter ``BUTTERFLIES`` was set from the cell counts of the
first synthesis. The full RTL was synthesized twice with the flow's own
synthesis script (``flow/synth.tcl``, the same settings as run 001), once
for each value, from the same sources with only the instantiation of
``skiff_core`` changed.

.. code-block:: text

   BUTTERFLIES = 2
      42807 2.87E+06 cells
       6081 2.98E+05   sg13g2_dfrbpq_1
   BUTTERFLIES = 1
      30145 2.62E+06 cells
       4736 2.32E+05   sg13g2_dfrbpq_1

The counts include the 68 pad cells and the macros (11 and 9). Without them
they are the figures below.

============================ ============= =============
Figure                       2 butterflies 1 butterfly
============================ ============= =============
Standard cells               42,728        30,068
Distance from 31,000 cells   11,728        932
Registers                    6,159         4,810
Macros                       11            9
Block cycles (estimate)      6,660         12,300
Rated ADC sample rate        12 Msample/s  6 Msample/s
============================ ============= =============

One butterfly lies nearer the planned 31,000 cells, so ``skiff_baq`` now
builds the core with one. The block then takes about 12,300 cycles, and the
specification's throughput figure for two butterflies (7,200 cycles a block)
no longer applies. The locked goal on the block cycles is written for two
butterflies and is listed as pending until it is reissued.

A plain Yosys synthesis with its default ABC script, which maps for area,
gave 35,000 and 24,500 standard cells. The flow's script maps for delay and
gives about 1.2 times the cells; it is the synthesis that the chip is built
from, so its counts decide.

Not checked in this run: timing of either netlist, and the one-butterfly
datapath in simulation, which the testbench covers next.
