==============================================
001 First synthesis and ABC buffering
==============================================

The first synthesis of the full RTL (``BUTTERFLIES`` = 2) used the platform's
ABC area script, which ends in ``buffer -c``. The netlist came out at 88,869
cells, of which almost half were buffers:

.. code-block:: text

      88869  3.3E+06 cells
      33467 2.43E+05   sg13g2_buf_1
       7010 6.36E+04   sg13g2_buf_2
       2717 6.41E+04   sg13g2_buf_8
       2706 3.93E+04   sg13g2_buf_4
       6081 2.98E+05   sg13g2_dfrbpq_1

That count is over the specification's ceiling of 62,000 synthesized cells,
and the flow removes the buffers again at the floorplan anyway. Synthesis now
runs through its own script (``flow/synth.tcl``), whose ABC script maps for
delay and sizes but does not buffer. Fanout is buffered by the resizer after
global placement.

=========================== ============ ============
Figure                      Stock script Own script
=========================== ============ ============
Cells in the netlist        88,869       42,807
Standard cells (no pads,    88,790       42,728
macros)
Standard-cell area (um2)    1,044,000    621,300
Registers                   6,159        6,159
=========================== ============ ============

The cell count is 38% above the planned 31,000. A unit-by-unit synthesis puts
one butterfly at about 9,200 cells, so ``BUTTERFLIES`` = 1 would come to about
33,500 cells, nearer the plan. The RTL still sets 2, and the runs that follow
use it. Synthesis was not timed on its own; timing is read after placement.
