==============================================
018 Rebuild from the committed files
==============================================

Run 018 rebuilt the chip from a clean clone of commit 27f7f74 with
``make gds``, 8 threads, in a build folder of its own, to see that the
committed flow reproduces the closed layout of run 017 without the mixed
ECO history of that run. Up to detailed routing the logs equal those of
run 017:

.. code-block:: text

   [INFO FLW-0970] Routed: setup -2.475 ns (TNS -17.462), hold -0.030 ns (TNS -0.061).
   [INFO FLW-0975] ECO: 120 slew, capacitance and fanout misses, 1 crowded clock drivers, worst clock slew 195 ps.
   [INFO FLW-0976] ECO: 31 weak drivers given a buffer.
   [INFO FLW-0971] ECO: 119 cells changed, 110 nets to route again.
   [INFO FLW-0970] After the ECO: setup 0.184 ns (TNS 0.000), hold 0.023 ns (TNS 0.000).
   [INFO FLW-0976] ECO: 4 weak drivers given a buffer.
   [INFO FLW-0970] After the ECO: setup 0.184 ns (TNS 0.000), hold 0.023 ns (TNS 0.000).
   [INFO FLW-0975] ECO: 30 slew, capacitance and fanout misses, 0 crowded clock drivers, worst clock slew 140 ps.
   [INFO FLW-0971] ECO: 0 cells changed, 0 nets to route again.

With the driver buffering in the first round, the first two ECO rounds
closed timing and every internal slew and capacitance limit, and rounds 3
to 5 changed nothing. The 30 misses that remain counted are the output
pads, which sign-off holds to their tables. Because the count includes
them, each of those rounds still removed the fill and ran the detailed
router once, about 8 minutes each.

The sign-off command's timing, electrical, clock and routing checks on the
GDS of this run:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 29 s
   PASS  electrical   28 of 28 items passed, 29 s
   PASS  clocks       30 of 30 items passed, 51 s
   PASS  routing      6 of 6 items passed, 347 s
   figures: wire_length_um=2.4425e+06 period_ns=8.695 setup_slack_ns=0.18378 hold_slack_ns=0.022682
   PASS  utilization    52.52% (38842 cells, 624282 um2 of cells on 1188583 um2 of rows)

================================ ============== ==============
Figure                           Run 017        Run 018
================================ ============== ==============
Setup WNS at sign-off (ns)       +0.223         +0.184
Hold WNS at sign-off (ns)        +0.022         +0.023
Electrical misses                0              0
Utilization, routed              52.44%         52.52%
================================ ============== ==============

Not run on this layout: DRC, LVS, IR drop, the logic checks, the netlist
simulations and the other layout checks. The closed layout of record stays
that of run 017, whose figures are in ``runs/signoff.csv``.

The kit's antenna deck in its stricter form, which counts only diodes
(see the closing notes of the sign-off command), was started on the GDS of
run 017 and stopped at its time limit of 90 minutes in rule Ant.i without a
result. It is not run.
