==============================================
016 ECO round 2 on the sign-off parasitics
==============================================

Run 016 ran the second ECO round (``make eco-signoff``) on the ECO database
of run 015, with the SPEF of each corner from the sign-off timing checks of
run 015 (``build/signoff-timing-015``) and a setup margin of 0.05 ns.

The first attempt stopped in the clock slew step:

.. code-block:: text

   [INFO FLW-0975] ECO: 86 slew, capacitance and fanout misses, 0 crowded clock drivers, worst clock slew 155 ps.
   Error: eco.tcl, 159 invalid command name "NULL"

The tree stage had already named its new leaves ``clkbuf_slew_0`` and
``clkbuf_slew_1``, and the ECO asked for the same names again, so the
database returned no instance. New leaves now take the first free index
(``flow/clock_slew.tcl``). The second attempt ran through:

.. code-block:: text

   [INFO FLW-0970] Routed: setup -0.621 ns (TNS -0.854), hold -0.005 ns (TNS -0.009).
   [INFO FLW-0956] Clock slew over 150 ps at the slow corner: 1 sinks, 0 leaves sized up, 0 sinks moved to a leaf, 1 leaves added.
   [INFO RSZ-0036] Found 51 capacitance violations.
   [INFO RSZ-0038] Inserted 23 buffers in 77 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0971] ECO: 42 cells changed, 70 nets to route again.
   [INFO FLW-0973] ECO: 8 nets break the antenna rules, round 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0970] After the ECO: setup 0.076 ns (TNS 0.000), hold 0.001 ns (TNS 0.000).
   PASS  utilization    52.29% (38810 cells, 621510 um2 of cells on 1188583 um2 of rows)

Read with the sign-off parasitics, the ECO database of run 015 gave the
same slack as the sign-off checks. After the repair of slew and
capacitance, which buffered the long nets of the BIST compare paths, one
setup endpoint was left, and one cell sized up repaired it. The clock slew step moved
one sink, which the sign-off extraction put at 155 ps at the slow corner,
onto a new leaf. At the typical corner sign-off had read 125.6 ps there.

The figures after the ECO come from the flow's own extraction, which read
run 015 0.7 ns better than sign-off on setup. This database has not been
taken to a GDS, and the sign-off checks have not read it: that is the next
step (``make gds ECO_STAGE=5_4_eco``, then the sign-off timing and DRC
checks).

============================== ================ ================
Figure                         Before, sign-off After, flow
                               parasitics       extraction
============================== ================ ================
Setup WNS, slow (ns)           -0.621           +0.076
Setup TNS (ns)                 -0.854           0.000
Hold WNS, fast (ns)            -0.005           +0.001
Router violations              0                0
Antenna nets                   0                0
Cell area (um2)                621,185          621,510
Utilization                    52.3%            52.3%
============================== ================ ================
