====================================================================
034 Antenna stage on run 033's ECO databases; the kit's decks absent
====================================================================

Run 034 carries the ECO databases of run 033 of both parts through the new
antenna stage (``flow/antenna_eco.tcl``, commit be12412) to a final
database and a sealed GDS, and reads them with the project's own layout
checks. It ran in the working tree on run 033's build folder, each flow at
its pinned 8 threads. It is not a clean-clone ``make signoff``: a clean
clone of 26ab2f2 was started and stopped in detailed routing to free the
cores for this run.

The kit's DRC deck folder (``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc``)
is still empty on this machine (run 033), and no package registry that the
machine reaches carries it. So none of these could run: sign-off's
``drc`` and density checks, ``check-kit-drc``, ``check-antenna-strict``,
and the density fill of ``skiff_baq2``, which stands in its final GDS step.
No layout is signed off by this run.

Antennas
========

``scripts/antenna_cumulative.py`` (the ratios of SG13G2 Layout Rules,
section 7.1, from the whole GDS with the macros' own metal and gates) on
run 033's GDS, before the antenna stage:

============== ========================== ============================== =================================
Part           Worst Ant.b (limit 200)    Gates over a limit             ``B_ADDR[4]`` of bank 2
============== ========================== ============================== =================================
``skiff_baq``  196.8                      none (pass), 21 min            (no such macro)
``skiff_baq2`` 200.6                      4 gates of 2 nets (fail)       110.8 (267 in release 1.1)
============== ========================== ============================== =================================

The two nets of ``skiff_baq2`` end at ``A`` of ``hold13849``
(``sg13g2_dlygate4sd3_1``) and ``A`` of ``place10430`` (``sg13g2_buf_1``),
which the flow's check read at 196.72 and 199.31: the cell's own Metal1 pin
(3.86 of ratio on the first) is the difference. The same script reads 74.6
behind ``A_ADDR[4]`` of the kit's ``RM_IHPSG13_2P_512x32_c2_bm_bist`` GDS
alone, where the kit's LEF gives 74.26.

Antenna stage
=============

============== ============================== ====== ========================= =========================
Part           Inputs over 196 (flow + pin)   Diodes Setup / hold after        Setup / hold before
============== ============================== ====== ========================= =========================
``skiff_baq``  1 (196.78)                     1      +0.175 / +0.024 ns        +0.175 / +0.024 ns
``skiff_baq2`` 7 (worst 200.59)               7      +0.141 / +0.041 ns        +0.154 / +0.041 ns
============== ============================== ====== ========================= =========================

Each part needed one round. A first version of the stage gave a diode to
every input over 180 (42 on ``skiff_baq2``, a clock net among them); it
needed two rounds, one rerouted net rose to 329.45 before its own diode,
and setup fell to +0.013 ns. The selection by the pin's share and 196
replaced it.

After the stage
===============

The results of the own checks on the new GDS are in the section below as
they were read; a check not listed there was not run on it.

``scripts/antenna_cumulative.py`` on the sealed final GDS of ``skiff_baq``
after the stage (18 min at 4 threads): pass, 2,110,755 gates, none over a
limit; worst Ant.b 191.2, Ant.d 1.4, Ant.e 9,641, Ant.f 224.7; the highest
SRAM input 190.8 (``A_BIST_ADDR[7]`` of the statistics macro).

The same check on ``skiff_baq2``'s sealed GDS after the stage, before the
part's density fill, which could not run (22 min): pass, 2,358,124 gates,
none over a limit; worst Ant.b 194.4, Ant.d 2.3; the highest SRAM input
193.1 (``A_ADDR[5]`` of bank 2); ``B_ADDR[4]`` of bank 2 110.8.

Not read on the new GDS when this record was written: the platform deck's
windows, the other own
layout checks, the netlist simulations and the whole sign-off run
(``signoff run signoff/skiff_baq.toml`` was running; its ``drc`` cannot
run without the kit's decks).
