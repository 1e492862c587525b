=====================================================
025 skiff_baq2 detailed routing of run 022's layout
=====================================================

Run 025 took the global route of run 022 (layout C, with the RTL of run
022) through the part's new targets for detailed routing and the ECO
rounds, to see whether the part's floorplan routes clean and how long the
stages take at its size. It ran in a work area of its own with 6 threads,
from 13:17, on a machine shared with other runs (load 11 to 18), and was
stopped during the second ECO round to give its cores to run 027. No GDS
was made and no sign-off check read it.

Detailed routing
================

Detailed routing ended with no violation after five optimization passes,
in 50 minutes (532% processor use), with 3.63 m of wire. 29 nets broke the
antenna rules, which the ECO round repairs.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25094.      (pass 0)
   [INFO DRT-0199]   Number of violations = 12811.      (pass 1)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 29 net violations.
   Elapsed time: 49:59.48[h:]min:sec. CPU time: user 15941.06 sys 38.98 (532%).

With the flow's extraction of the routed database the worst setup path was
a BIST compare, from the expected-data register beside ring 1 to the fail
flag of replica 1 across the die, the path that the ECO rounds of
``skiff_baq`` also repair (run 017). The coder's product path read -0.206
ns, not the -1.629 ns of the second global route of run 022.

======================================== =========== ==========================================
Units                                    Slack (ns)  Path
======================================== =========== ==========================================
input_ring to replica_store              -1.025      ring 1 ``expect2_q[0]`` to replica 1
                                                     ``bist_fail``
input_ring to replica_store              -0.664      the same to replica 0 ``bist_fail``
baq_stats to baq_coder                   -0.289      ``prev_count[3]`` to ``sum_total[11]``
baq_coder                                -0.208      ``return_group[4]`` to ``code_bits[21]``
baq_coder                                -0.206      ``product[0][3]`` to ``product[0][21]``
======================================== =========== ==========================================

ECO round
=========

The first ECO round gave 53 weak drivers a buffer, split one clock driver,
added 8 hold buffers, routed 156 nets again and took three antenna rounds
(42, 2 and 1 nets). It took 58 minutes, most of it in four detailed routes.

.. code-block:: text

   [INFO FLW-0970] Routed: setup -1.025 ns (TNS -3.574), hold -0.044 ns (TNS -0.044).
   [INFO FLW-0975] ECO: 91 slew, capacitance and fanout misses and 30 on output pad pins, 1 crowded clock drivers, worst clock slew 107 ps.
   [INFO FLW-0971] ECO: 157 cells changed, 156 nets to route again.
   [INFO FLW-0970] Routed: setup -0.140 ns (TNS -0.315), hold -0.015 ns (TNS -0.015).

After it the worst setup path was the coder's ``sum_total[0]`` to
``sum_triple[25]`` (-0.140 ns). The second round had routed 10 nets again
when it was stopped.

What it decided
===============

Layout C of run 022 routes clean, and the ECO rounds of the base part take
its worst paths to within 0.14 ns in one round. Run 027 therefore keeps
that floorplan. A round took about an hour at this size on a shared
machine.
