===================================
Skiff-BAQ physical design
===================================

1. Die and core
===============

Skiff-BAQ is a pad-ring chip of 2,411 um by 2,411 um in IHP SG13G2. The pad
ring holds 68 pads, and inside it an L-shaped core carries the nine SRAM
macros and the standard cells. The northeast corner of the core is cut out
as a notch that is kept free of rows, cells and signal wiring for the analog
monitor group and its four pads.

The outline is set by the following figures.

======================== =================================== ===================
Item                     Value                               Grid
======================== =================================== ===================
Die                      2,411.00 x 2,411.00 um
Core bounding box        1,708.32 x 1,708.56 um              3,559 sites x 452 rows
Core origin              (350.40, 351.54) um
Notch                    512.64 x 514.08 um, from            1,068 sites x 136 rows
                         (1,546.08, 1,546.02) um
Core area (L)            2,655,229 um2
Placement rows           1,188,583 um2                       after macro halos
======================== =================================== ===================

Each side of the die, from the edge inwards, holds 70 um of seal-ring offset,
a 70 um bond pad, a 180 um I/O cell and a 30 um margin, which gives the
350 um from the die edge to the core. The notch is 30% of the core width and
height, as the analog group needs.

1.1 Derivation
--------------

The core is sized for a utilization of 53% on the routed database, where
utilization is the standard-cell area without fill and decap over the area
of the placement rows. The cell area is taken from the previous build, on
the RTL before the reset change in test mode (runs 007 to 010), in which the clock tree, the repair and
hold buffers, the spares and the macro diodes added 11.4% to the placed
cells. The macros take their area and a 20 um halo, counted only where the
halo lies inside the core, and the rows lose their ends beside them.

============================================== ===============
Step                                           Area (um2)
============================================== ===============
Placed cells (run 007)                         554,807
Tree, repairs, spares and diodes (run 010)     + 63,183
Repair to the slew and capacitance margins     + 12,000
Routed cells to plan for                       630,000
Rows for 53%                                   1,188,700
Macros, halos inside the core, row ends        1,466,650
Core area needed                               2,655,350
============================================== ===============

The repair allowance is an estimate. From run 015 on, repair keeps 25%
inside the slew and capacitance limits, because sign-off extracts the slow
corner at 1.12 times the nominal capacitance. An L-shaped core of side *s*
with a notch of 0.3 *s* has an area of 0.91 *s*\ :sup:`2`, so the core side
is 1,708 um. It is laid on 3,559 sites by 452 rows, and the notch takes
1,068 sites by 136 rows, which is 30.0% of the width and 30.1% of the
height. The die is the core and 350 um on each side, rounded up to 2,411 um,
so the core edge stands 352.3 um from the east edge and 350.9 um from the
north edge of the die.

The placed design must therefore lie between 45.8% and 49.4%, which is the
band of 51% to 55% divided by the growth of 11.4%. The placed design of
run 015 has 556,232 um2 of cells on 1,188,583 um2 of rows, which is 46.8%.

The pad ring does not bind at this size. Below the notch the east side holds
14 pads in 1,226 um, and the longest side, the west with 20 pads, holds them
in 1,771 um, against 81 um a pad.

2. Pads
=======

Every pad is an ``sg13g2_IOPad`` cell named ``u_pad_<port>`` or
``u_pad_<supply>_<side><n>``. The pads of a group are spread evenly over its
span with their origins on whole microns, and every gap is filled with I/O
filler of at least 1 um, so no two pads abut. Bond pads sit outside the I/O
cells. Each chip port is pinned on Metal5 over the pad pin of its cell.

The groups are listed below, west to east on the south and north sides and
south to north on the east and west sides. The pad rows run between the
corner cells, from 320 um to 2,042 um.

====== ===================== ===========================================================
Side   Span (um)             Pads in order
====== ===================== ===========================================================
South  320 to 2,042          ``iovdd_s0``, ``iovss_s0``, ``jtag_tdo``, ``jtag_tdi``,
                             ``jtag_tms``, ``jtag_tck``, ``jtag_trst_n``, ``vdd_s0``,
                             ``clk``, ``vss_s0``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``,
                             ``spi_mosi``, ``spi_miso``, ``vdd_s1``, ``vss_s1``,
                             ``iovss_s1``, ``iovdd_s1``
West   320 to 2,042          ``iovss_w0``, ``iovdd_w0``, ``adc_data_0`` to ``adc_data_5``,
                             ``vss_w0``, ``adc_valid``, ``adc_clk``, ``vdd_w0``,
                             ``adc_data_6`` to ``adc_data_11``, ``iovdd_w1``, ``iovss_w1``
East   320 to 1,512          ``iovss_e0``, ``link_data_0`` to ``link_data_3``,
                             ``link_clk``, ``iovdd_e0``, ``link_valid``,
                             ``link_data_4`` to ``link_data_7``, ``vss_e0``, ``vdd_e0``
East   1,512 to 2,042        ``iovdd_e1``, ``iovss_e1``, ``mon_ref``, ``mon_bias``
North  320 to 1,513          ``iovdd_n0``, ``status_irq``, ``status_busy``,
                             ``status_error``, ``iovss_n0``, ``test_mode``, ``scan_en``,
                             ``vss_n0``, ``vdd_n0``
North  1,513 to 2,042        ``mon_dose``, ``mon_temp``
====== ===================== ===========================================================

The core supply pairs of the north and east sides end their groups at the
notch, so the core ring around the notch is fed from both sides. The second
pair of east I/O supplies stands beside the notch, where it joins the pad
ring's I/O rails, and leaves the span below the notch to the link. Clocks
enter between core supply pads: ``clk`` between ``vdd_s0`` and ``vss_s0``
and ``adc_clk`` between ``vss_w0`` and ``vdd_w0``.

The pinout of all 68 pads, with the pad number around the die, side, port
or supply, pad cell, direction, drive, supply group and bond pad centre, is
``doc/pinout/skiff_baq_pinout.csv``. It is generated from the final database
by ``doc/pinout/generate_pinout.tcl``, and ``make pinout`` fails where the
committed copy differs from a new one.

3. Macros
=========

All signal pins of the kit's SRAM macros lie on the south edge of the
master, so R0 turns them south and MX turns them north. Each macro faces a
channel of rows with its pins, and each pair faces one channel. The
placement below is made by the floorplan hook from the core outline and the
macro sizes, and the positions are those of run 015 in die coordinates.

=============== ================================ ====== ======================== ======================
Instance        Master                           Orient Lower left (um)          Pins face
=============== ================================ ====== ======================== ======================
``u_ring1``     RM_IHPSG13_2P_512x32_c2_bm_bist  MX     (350.40, 351.54)         ring channel
``u_ring0``     RM_IHPSG13_2P_512x32_c2_bm_bist  R0     (350.40, 657.72)         ring channel
``u_outbuf``    RM_IHPSG13_2P_256x32_c2_bm_bist  MX     (1,355.52, 351.54)       statistics channel
``u_stats``     RM_IHPSG13_2P_256x32_c2_bm_bist  R0     (1,355.52, 627.48)       statistics channel
``u_bank0``     RM_IHPSG13_2P_512x32_c2_bm_bist  MX     (1,372.80, 805.14)       bar
``u_bank1``     RM_IHPSG13_2P_512x32_c2_bm_bist  R0     (1,372.80, 1,323.00)     bar
``u_twiddle``   RM_IHPSG13_1P_256x64_c2_bm_bist  R0     (468.48, 1,436.40)       butterfly channel
``u_replica1``  RM_IHPSG13_1P_512x64_c2_bm_bist  MX     (468.48, 1,595.16)       replica channel
``u_replica0``  RM_IHPSG13_1P_512x64_c2_bm_bist  R0     (468.48, 1,867.32)       replica channel
=============== ================================ ====== ======================== ======================

The ring column stands at the southwest, next to the ADC pads. The statistics
pair stands at the southeast below the link pads, and the two working banks
stand above it against the east edge, up to the notch. The replica stack and
the twiddle table hang from the north edge west of the notch. Rows are cut
20 um around every macro, and a placement blockage covers the same halo.

Macros block Metal1 to Metal4, and Metal5 runs east to west, so a bus crosses
a macro row only on Metal5. Buses that run north to south take the 80 um bus
gap between the replica stack and the banks, or the west side of the stack.

4. Channels
===========

The channels between facing macros, and what the placer put in them in
run 015, are listed below (``scripts/channel_report.tcl``). Gates take the
unit of the first register that they drive.

================= ========= ============ ========== ============================
Channel           Height    Rows (um2)   Density    Main units
================= ========= ============ ========== ============================
Ring              50 um     28,503       51.4%      input_ring 99%
Statistics        100 um    66,417       50.0%      out_buffer 40%,
                                                    baq_stats 39%, link_tx 11%
Bar               261 um    173,607      47.8%      baq_coder 51%,
                                                    bank_array 36%
Butterfly         518 um    407,648      57.8%      butterfly 37%, fft_ctrl 15%,
                                                    cfg_regs 7%
Replica           40 um     29,653       49.8%      replica_store 99%
Bus gap           80 um     127,868      46.7%      butterfly 52%, baq_coder 27%
================= ========= ============ ========== ============================

The ring, statistics and replica channels hold the read and write registers
of their macros at about 50%, and the rest of each unit is placed beside
them. The bar takes the height that is left between the statistics pair and
the notch, 261 um.

The butterfly (138,300 um2 of cells) does not fit the bar, which would need
about 400 um for it. The placer put it in the channel below the twiddle
table, at the west end of the bar, next to the twiddle read registers and
the FFT sequencer. The coder, which reads both banks through both ports
while coding, took the bar. Run 006 showed that the replica and twiddle
buses need the bus gap: with 40 um of halo there alone, global routing left
an overflow of 607, and with the 80 um gap of run 007 it left 52.

4.1 Coefficient select
----------------------

The butterfly's coefficient register takes one of four words (the low or
high half of the twiddle word or of the replica word), selected from the
phase, stage and tap registers of ``fft_ctrl``. Left to itself, the placer
put this mux in the replica channel, beside the replica read registers, so
its select ran north past the twiddle and replica macros and its output ran
back south to the coefficient registers. Those macros block Metal2 to
Metal4, so the routed nets were long, and the paths missed setup by 0.69 ns
at sign-off (runs 010 and 012).

After global placement the hook ``flow/gpl_post.tcl`` therefore moves every
gate in the fan-in of the coefficient registers that the ``fft_ctrl``
registers reach onto the registers that it feeds, and detailed placement
settles it there. In run 015 this moved 275 gates onto 32 registers, by
289 um on average. The replica words still cross the macros once, from the
read registers and the replica word mux in the replica channel, on nets that
the resizer buffers.

5. Power grid
=============

The core is fed from five VDD and five VSS pads through a core ring that
follows the L, and a mesh of TopMetal1 and TopMetal2 straps. The grid is
drawn by ``flow/pdn.tcl`` as follows.

=================== =========== ======== ========= ============================
Part                Layer       Width    Pitch     Notes
=================== =========== ======== ========= ============================
Core ring           TopMetal1,  10 um    5 um gap  VSS 4.5 um from the core,
                    TopMetal2                      VDD outside it
Straps              TopMetal1   6 um     75.6 um   vertical, VDD and VSS
                                                   31.8 um apart
Straps              TopMetal2   6 um     75.6 um   horizontal
Followpins          Metal1      0.44 um  3.78 um   every row edge
Macro grid          Metal5      3 um     40 um     over each macro, to VDD!,
                                                   VDDARRAY! and VSS! on Metal4
=================== =========== ======== ========= ============================

The ring is built by the flow around the core's bounding box and then cut
back to the L. Straps and ring lines that entered the notch end on two new
ring lines along its edges, and the TopMetal1 to TopMetal2 vias are added
again where shapes of one net cross. The flow's grid generator also puts a
TopMetal1 to TopMetal2 via array wherever the two top metals of a core
supply pad's own pins overlap, in the pad cell and in its bond pad. Each
of those cells joins the two layers with its own TopVia2 array, and the
added arrays lie off its pitch, which broke the kit's rules TV2.a and TV2.b
in the core supply pads and their bond pads of release 1.2 (DR-43). ``flow/pdn_post.tcl``,
which runs after the flow's last grid pass, removes every grid via that
lies within a TopMetal1 pin and a TopMetal2 pin of one pad or bond pad
cell (25 in each part), and keeps the vias on which the ring's straps end
on the pads' pins. TopMetal2 lines wider than 5 um keep
5 um from any line that runs beside them for over 50 um (the kit's rule
TM2.bR). The project's check measures this on the database: 116 TopMetal2
shapes in run 015, none closer. Static IR drop from the supply pads was
0.61% on VDD and 0.35% on VSS at sign-off of the previous layout (run 013).

6. Clocks
=========

Four clocks are defined in each mode, as the specification sets them. The
physical plan of each is given below.

============ ========================= =============================================
Clock        Source pad                Path in the core
============ ========================= =============================================
``clk``      south, between            tree root at the pad; three clock gates
             ``vdd_s0`` and ``vss_s0``  (butterfly, coder, BIST engine)
``adc_clk``  west, between             ``clock_mux`` cells ``u_rise_mux`` and
             ``vss_w0`` and ``vdd_w0``  ``u_fall_mux`` (after the inversion)
``jtag_tck`` south                     TAP only
``link_clk`` east, between             register in ``link_tx`` to the pad
             ``link_data_3`` and
             ``link_valid``
============ ========================= =============================================

6.1 Clock tree
--------------

The trees are built after placement by the flow's tree builder, with the
hooks ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``. Leaves drive at most 8
sinks, the Liberty fanout limit, within a cluster of 60 um, on
``sg13g2_buf_4``, and the root of ``clk`` is an ``sg13g2_buf_16`` with a
buffer every 100 um. The three clock gates (``sg13g2_slgcp_1``, test enable
on ``scan_en``) are kept, and each drives a tree of its own. The ``adc_clk``
tree starts behind the clock muxes, and ``jtag_tck`` has a tree of 97 sinks.

The SRAM clock pins are taken off the clock net before the tree is built, so
that the builder does not balance them with the registers. Afterwards each
macro's clock pins are driven by one ``sg13g2_buf_8`` beside them, fed from
the tree net whose arrival puts them about 0.5 ns ahead of the register
mean at the slow corner. The choice is made again for a macro that misses by
more than 0.1 ns. This lead covers the macro inputs' hold (up to 0.95 ns at
the slow corner and 0.64 ns at the fast corner) without hold buffers on the
address and data buses. The read paths, which start at the macro clock, gain
the same time on the capture side.

The specification limits clock slew to 150 ps at the typical corner. The
flow loads only the slow and fast corners, and the slew at the slow corner is
never below the typical one, so after the tree is built the hook holds every
register clock pin to 150 ps at the slow corner (``flow/clock_slew.tcl``). A
leaf buffer whose sinks miss is sized up. A register that the builder left
on a branch net, whose driver also feeds leaf buffers, is moved onto a
sibling leaf with room within 60 um, or onto a new ``sg13g2_buf_4`` leaf
beside it. In the layout of run 012 two ring registers hung on such a
branch, 280 um from its ``sg13g2_buf_16``, and saw 165 ps at the typical
corner (run 013). The ECO stage applies the same rule on the extracted
database.

The tree of run 015 gives the figures below at the slow corner with
placement parasitics. Run 008 is the tree of the previous build.

================================= ============ ============
Figure                            Run 008      Run 015
================================= ============ ============
Registers on the ``clk`` tree     4,456        4,456
Mean register clock arrival       2.860 ns     2.846 ns
SRAM clock lead                   0.35 to      0.43 to
                                  0.54 ns      0.54 ns
Clock buffers, dummy loads        1,002 and    1,009 and
                                  337          334
Worst register clock slew         not read     144 ps
Sinks over 150 ps, mended         not read     2, on 2 new
                                               leaves
Hold buffers after the tree       343          413
================================= ============ ============

The BIST engine's registers are early because the
tree builder drives the three gates from the root, and hold repair covers
the paths into them.

The forwarded ``link_clk`` leaves ``link_tx`` from a register on the same
leaf level as the ``link_data`` registers. The data bits pass the scan-out
gating and mux as well, so the hook sizes up the cells on each data path to
its pad. In run 015 ``link_clk`` reaches its pad at 4.11 ns and the data
follow by 0.34 to 0.60 ns (run 008: 3.78 ns, 0.19 to 0.65 ns, against
1.2 ns before sizing).

6.2 Constraints
---------------

The constraints are one file for each mode (``constraints/func.sdc``,
``shift.sdc`` and ``bist.sdc``), arranged by clock and interface, with the
5% derates, the uncertainties, 10 pF on every output and ``sg13g2_buf_4`` on
every input. In the functional and BIST modes the clock muxes pass
``adc_clk``, and the CLK to SCD checks of the scan cells are disabled
because the timer keeps them whatever SCE holds. In shift mode ``clk`` runs
at 40 ns, the muxes pass ``clk``, and the scan pins take half a period of
input and output delay.

From the clock tree on, the flow reads ``constraints/flow.sdc``. It is the
functional constraints with ``test_mode`` and ``scan_en`` left free, so that
the shift paths, the clock muxes and the scan-out muxes are timed and
repaired together with the functional paths. It adds these exceptions:

================================== ============================================
Constraint                         Reason
================================== ============================================
``test_mode``, ``scan_en``: max    the tester changes them with ``clk`` stopped
delay 40 ns, no hold check         or a shift period ahead of the next edge
``adc_clk`` into ``clk`` through   the ADC pins reach ``clk`` registers only
the ADC pads: false path           in shift and capture, timed against ``clk``
ADC pins: min input delay 0 ns     shift hold against ``clk``, as in the shift
against ``clk``                    constraints
``link_data``: min output delay    shift hold of the chain ends, as in the
0 ns against ``clk``               shift constraints
================================== ============================================

Sign-off reads only the three mode files.

7. Scan
=======

Scan is inserted by the flow. After synthesis every register but those of the
TAP and the first stage of each synchronizer is replaced by its scan twin
(4,690 registers, 120 kept out). After global placement the registers are
cut into eight bands of equal count from south to north, and each band is
walked west to east in 40 um columns. Chain *n* starts at ``adc_data[n]``
and ends at a mux in front of ``link_data[n]`` that the flow adds, selected
by ``test_mode`` and ``scan_en``. Run 015 has eight chains of 586 or 587
registers.

8. Spare cells
==============

Spare-cell groups are added before the clock tree by ``flow/spares.tcl``,
after scan stitching, so that no spare is on a chain. Groups stand on a
square grid of 200 um over the core, which leaves no point more than
141 um from a group. A grid point in the notch is dropped, and one on a
macro or its halo moves to the nearest row. Any cell still more than 120 um
from a group gets a group of its own. Each group is laid out centred on its
site. Once the groups are legalized, the reach is measured again from the
group centres as placed, and a cell beyond 135 um gets a further group. The
15 um left to the limit of 150 um is for the cells that the tree and the
repairs add later.

Each group takes 2.3% of the placed cell area over the number of groups,
so that the share stays above 2% once the tree and the repairs have added
their cells. A group is filled from the list below in turn, up to its
share.

======== ============================ =============================================
Count    Inputs                       Cells
======== ============================ =============================================
1        tied low, own tie cell       ``sg13g2_dfrbp_1``
1 each   tied low                     ``nand2_2``, ``nor2_2``, ``inv_4``, ``buf_4``,
                                      ``mux2_1``, ``a21oi_2``, ``xor2_1``
to fill  tied low                     ``o21ai_1``, ``nand3_1``, ``and2_2`` and on
3 or 4   outputs on eight inputs      ``sg13g2_tielo``
======== ============================ =============================================

The gates, their tie cells and tie nets are dont_touch. The flop and its tie
cell are not, because the tree builder stops on a dont_touch register. No
spare output is connected.

In the previous build the groups were laid out from their sites to the east,
so their centres stood about 18 um east of the sites, and legalization left
one cell 151.0 um from the nearest group centre (run 010). Run 015 placed 93
groups (21 of them beyond the grid) with 12,993 um2 of cells, and no cell
was beyond 135 um after legalization. After the tree the farthest cell, a
hold buffer, stands 139.6 um from a group centre.

9. Decap, fill and seal ring
============================

Decap is placed by ``flow/decap.tcl`` just before detailed routing, so that
the router sees its Metal1. Each gap between cells takes ``sg13g2_decap_8``
and ``sg13g2_decap_4`` first, and what is left below four sites takes
``sg13g2_fill_2`` and ``sg13g2_fill_1``. No decap is placed after routing,
because there it breaks the Metal1 spacing rule M1.b. The ECO stage takes
decap and fill out before it places a cell or a diode, and puts them back
before it routes again. In run 015 decap fills 90.7% of the free row space
(514,506 um2 of 567,397 um2 after the ECO).

Metal fill, front-end fill and the seal ring are added to the top cell of
the streamed GDS by ``flow/fill_seal.py``, so that the GDS holds no cell that
the database lacks. The seal ring is the kit's PCell, drawn for the die, and
its shapes are copied into the top cell. Fill stays 10 um inside the seal
ring. The pad cells, bond pads and macros carry their own metal up to their
outlines, so fill keeps from those outlines by the same space that it keeps
from drawn metal. The macros hold no Metal5, so Metal5 fill goes over them.
The patterns are these:

============================ ================ ========= ================================
Layers                       Shape            Pitch     Space kept
============================ ================ ========= ================================
Metal1, Metal4, Metal5       4 x 4 um         5.2 um    1 um to drawn metal
Metal2, Metal3               4.5 x 4.5 um,    5 um,     0.6 um to drawn metal and
                             then 1.2 x 1.2   1.7 um    to the large squares
TopMetal1, TopMetal2         8 x 8 um         11 um     3 um to drawn metal
Activ                        3.4 x 3.4 um     5 x 7 um  1.2 um to every cell outline
GatPoly                      two 4.2 x 1.1    5 x 7 um  1.2 um to every cell outline
                             um bars across
                             the Activ, one
                             4.2 x 1.4 um bar
                             above it
============================ ================ ========= ================================

The bars across the Activ square overhang it by 0.4 um at each end, against
the 0.18 um that the rule GFil.j asks. The previous pattern, with one bar
above the Activ square alone, left GatPoly at 11.97% against the global
minimum of 15%, and Metal2 at 31.3% against 35% (run 013). With the present
patterns the layout of run 012 reads 16.59% on GatPoly and 36.36% on Metal2,
and the kit's decks find no marker on it (run 014). On the layout of run 015
the 800 um window over the twiddle and replica macros held 23.1% of Metal3
against the minimum of 25%, because the macros fill much of it. Metal3 then
took the denser pattern of Metal2, which raises that window to 27.0% and
the lowest window of the die to 26.0% (run 017).

9.1 Antennas
------------

The flow repairs antennas after global routing with the kit's diode
``sg13g2_antennanp`` (``flow/grt_post.tcl``, a margin of 30%), and the
routed database is checked by the flow and by sign-off. That check reads
each SRAM input's gate area from the macro's LEF but not the macro's own
wire behind it: on the global routes of run 033 it read 52.96 on Metal2
for ``A_ADDR[4]`` of bank 0, the routed metal alone, where the kit's LEF
gives that input an internal cumulative ratio (ANTENNAMAXAREACAR) of 74.3.
The macros' own share reaches 81.5 on the address inputs, 41% of the limit
of 200. The flow therefore reads a run-time copy of each SRAM LEF, written
into ``build/sram_lef`` by ``scripts/sram_lef.py``, in which each input has
one gate area, that of its smallest entry, scaled by (200 - internal
ratio) / 200 and kept at 0.05 times or more. The routed metal over the
scaled area then reaches 200 where the routed metal and the macro's own
wire together do, and the repair and every later check count the macro's
share. Every macro input that logic drives also gets a diode beside it
before global routing (``flow/grt_pre.tcl``, 1,319 in the base).

The flow's check also divides by the gate area of a cell input's LEF
entry and counts the routed metal from Via1 up, while the GDS holds the
Metal1 of the cell's own pin too. That pin adds its area over the gate
area to the ratio: up to 5.3 on an input of the kit's cells (``SET_B`` of
``sg13g2_sdfbbp_1``), 7.5 on ``SH`` of the bus holder ``sg13g2_sighold``
and 3.9 on ``A`` of ``sg13g2_dlygate4sd3_1``. On the
last ECO round of run 033 of ``skiff_baq2`` the flow's check read 196.72
for ``A`` of a ``sg13g2_dlygate4sd3_1``, and its GDS read 200.6 for that
gate (196.72 + 3.86). The flow's repair takes no margin once the nets are
routed in detail: ``repair_antennas -ratio_margin`` finds no net under the
limit there. An antenna stage therefore follows the last ECO round
(``flow/antenna_eco.tcl``, ``make antenna-eco`` and ``antenna-eco-2``). It
reads each input's cumulative ratios without a diode from the flow's
check, adds the share of the cell's own pin, which it reads from the cell
LEF, and gives each net with an input over 196 (the limit less 2%) a
diode beside that input. The net is routed again, and the stage repeats
until no input is over, three rounds at most, or fails. Its result is the
flow's routed result.

The kit's antenna deck counts a diode or a driver anywhere on a net as
protection at every metal layer. ``make check-antenna-strict`` runs a copy
of it, written at run time, that counts a layer's metal as protected only
where a diode of more than 0.16 um2 joins the gate through that layer and
those below it, with the metal and gates inside the macros and pad cells
(``scripts/antenna_strict.py``). A cumulative ratio up to 220 stands, as
the sign-off tool's notes on this kit allow for that copy (``signoff help
closing``, section ihp-sg13g2), and any higher one fails the check.

``make check-antenna-cumulative`` computes the ratios of the kit's layout
rules, section 7.1 (SG13G2 Layout Rules), on the whole final GDS by its own
means, without the kit's deck (``scripts/antenna_cumulative.py``). For each
layer in the order of manufacture it forms the nets that the layers up to
it make, with the metal and gates inside the macros and pad cells, and it
sums for each gate the ratios of its nets layer by layer, as in the rules'
Figure 7.1. A layer's ratio does not count against the limits without a
diode (Ant.b 200, Ant.d 20) where a diffusion of more than 0.16 um2 joins
the net by that layer and those below; every layer counts against the
limits with a diode (Ant.e, Ant.f), and Ant.a and Ant.c are judged on the
poly and contact nets. The limit is the rule's 200, with no allowance. The
check also prints the ratios behind every SRAM input that the final
database names (``scripts/macro_pin_probes.tcl``). On the kit's GDS of
``RM_IHPSG13_2P_512x32_c2_bm_bist`` alone it reads 74.6 behind
``A_ADDR[4]``, where the kit's LEF gives 74.26 (ANTENNAMAXAREACAR).

10. Results
===========

The figures below follow release 1.2, the RTL of the base-layer revision,
from placement to the final database (run 032). Setup is read at the slow
corner and hold at the fast corner, at 8.695 ns with the flow constraints
from the clock tree on. Placement used ideal clocks, and the tree and
global route the parasitics estimated from placement and from the global
routes. From detailed routing on, the flow's extraction is read with the
capacitance at 1.12 times nominal at the slow corner and 0.88 times at the
fast corner, which are the corners that sign-off extracts.

================================ ========== ========== ========== ========== ========== ========== ==========
Figure                           Placed     Clock tree Global     Routed     ECO 1      ECO 3      ECO 5
                                                       route
================================ ========== ========== ========== ========== ========== ========== ==========
Setup WNS (ns)                   +0.058     +0.093     +0.050     -1.274     +0.210     +0.174     +0.175
Setup TNS (ns)                   0.000      0.000      0.000      -1.421     0.000      0.000      0.000
Hold WNS (ns)                    -0.641     +0.019                +0.021     +0.024     +0.024     +0.024
Router violations                                                 0          0          0          0
Cell area (um2)                                                                                    632,048
Utilization                                                                                        53.2%
================================ ========== ========== ========== ========== ========== ========== ==========

The global route repaired hold with 145 buffers and left no overflow. The
estimate of global routing gives long nets about half the capacitance that
the extraction finds, so the routed database missed setup, on two
endpoints, by 1.274 ns. The first ECO round gave a buffer to each of the
65 weak drivers over a slew, capacitance or fanout limit, split a crowded
clock driver and repaired timing on the extraction. The third to fifth
rounds repair setup to a margin of 0.15 ns, and the fifth found nothing to
repair. A round whose only misses are the output pad pins, which sign-off
holds to their tables, leaves the database as it is.

The whole sign-off of run 032 read the figures below on the final
database. The DRC check, densities included, LVS, the IR drop, the clock
checks and every timing check passed.

==================================== ==================
Figure                               Sign-off, run 032
==================================== ==================
Setup WNS, slow (ns)                 +0.175
Hold WNS, fast (ns)                  +0.024
Clock slew, typical (ps)             111.1
Clock latency, slow (ns)             2.530
Workload power (mW)                  104.27
IR drop                              0.49% (5.9 mV)
Wire length (m)                      2.49
Slew and capacitance misses          0
==================================== ==================

Release 1.1 read +0.134 ns of setup and 104.68 mW on the release 1.0
layout (run 021). The builds before the RTL freeze (runs 007 to 015)
missed setup at sign-off by 0.60 to 0.69 ns, because their ECO repaired
on the nominal extraction and sign-off reads the slow corner at 1.12 times
that capacitance.

11. Checks
==========

``make check-floorplan`` holds the placed database and the flow settings to
the plan. It fails when any item fails, and when the database or a settings
file cannot be read. The items are these:

- an L-shaped core with a notch of at least 30% of its width and height
- no row and no cell in the notch
- utilization of the placed design between 45.8% and 49.4% (section 1.1)
- 68 pads named ``u_pad_*``, with the supply pads of each side, the
  interface sides, the core supply pads next to the notch and the order on
  each side as the flow lists it
- nine macros of the planned masters, each R0 or MX, each facing rows with
  its pins, each pair facing one channel, each in its region
- signal layers Metal2 to Metal5 in the flow settings, ports on Metal5 or
  below, supplies on Metal1, Metal5, TopMetal1 and TopMetal2
- TopMetal2 spacing by TM2.bR
- eight scan chains from ``adc_data`` to ``link_data`` that cover every scan
  register once and differ in length by one at most

The final layout is held to the remaining targets by the scripts below, each
run by its own make target. Each fails when its limit is missed and when its
input cannot be read, and ``make layout-checks`` runs them all.

============================== ==================================== ==========================================
Target                         Script                               Limit
============================== ==================================== ==========================================
``check-utilization``          ``scripts/check_utilization.tcl``    cells over rows within 51% to 55%
``check-decap``                ``scripts/check_decap.tcl``          decap in at least 80% of the free row
                                                                    space
``check-spares``               ``scripts/check_spares.tcl``         used spare gates named and left out, no
                                                                    group emptied, unused spares at least 2%
                                                                    of the cell area, every cell within
                                                                    150 um of a group's unused cells, every
                                                                    unused spare input tied
``check-pads``                 ``scripts/check_pads.tcl``           68 pads, interface sides, order as listed
``check-tm2``                  ``scripts/check_tm2.py``             TM2.bR on TopMetal2 of the final GDS
``check-kit-drc``              ``scripts/kit_drc_clips.py``         no marker of the kit's ``ihp-sg13g2.drc``
                                                                    or ``sg13g2_maximal.drc`` from the
                                                                    flow's shapes, on a window around each
                                                                    core supply pad, the first pad of each
                                                                    other master and each corner cell
``check-antenna-strict``       ``scripts/antenna_strict.py``        no cumulative antenna ratio over 220 in
                                                                    the strict copy of the kit's antenna deck
``check-antenna-cumulative``   ``scripts/antenna_cumulative.py``    no gate over a limit of the SG13G2 Layout
                                                                    Rules, section 7.1, by the project's own
                                                                    computation (section 9.1)
============================== ==================================== ==========================================

Sign-off reads the kit's pad cells as black boxes and leaves the extra rules
out of a release of this size, so ``check-kit-drc`` runs both of the kit's
decks on windows of the final GDS. Each window is cut 10 um larger than the
part that is judged, and a marker within 1 um of the cut's edge is the
cut's own. Each window is also cut with the kit's pad, bond pad, filler and
corner cells alone, and a marker that this copy gives with the same rule at
the same place belongs to those cells (Pad.fR, Pad.d1R and Pad.kR, between
the kit's bond pad and its I/O cells); it is printed and not counted.

``make check-spares-bad`` empties group 07 of the final database and is
seen to fail. ``make check-kit-drc-bad`` adds one TopVia2 0.5 um beside a
bond pad via of the first core supply pad and fails on TV2.b, and ``make
check-antenna-strict-bad`` fails on a gate with a long Metal2 wire and no
diode and passes the same gate with a diode joined on Metal1 (the
generators are in ``tests/cases/layout``). ``make
check-antenna-cumulative-bad`` holds the cumulative check to the same two
gates, 621.6 against 200 and a pass, and runs in ``make test``.

``make check-platform-drc`` and ``check-platform-drc-2`` run the copy of
the kit's maximal deck that the flow's platform holds
(``$FLOW_HOME/platforms/ihp-sg13g2/drc/sg13g2_maximal.lydrc``) on the same
windows, with its density rules off, since a window is smaller than a
density window. They stand in for ``check-kit-drc`` where the kit's decks
cannot be read, and are not a part of ``make signoff``. ``make
check-platform-drc-bad`` fails on the added TopVia2 with TV2.b. The layout checks and the netlist simulations read the
flow's final database, which is release 1.2.

The SDC sets no slew limit on clock paths, so no clock slew script is run.
Clock-pin slew is judged by sign-off. ``make signoff`` builds the GDS, runs
the sign-off command and these scripts, and then the simulations on the
final netlist (``sim-scan``, ``sim-mbist``, ``sim-reset``). It fails if any
of them fails or is missing.

12. Earlier releases
====================

Release 1.2 is laid out from synthesis on the sources in ``rtl/``.
Release 1.0 was laid out from its own sources, and release 1.1 is a
metal-only change of ten spare gates and 33 nets on the release 1.0
layout. Their steps stay in the tree outside the build (``mk/eco.mk``,
``eco/``, ``scripts/release_sources.sh``, ``scripts/check_base.py``,
``scripts/check_xor.py`` and ``signoff/skiff_baq_1_1.toml``) and run with
the Makefile of commit 6b0e85e, whose physical description gives the
change in full.


13. Two-butterfly part skiff_baq2
=================================

``skiff_baq2`` is the same chip built with two butterflies, four 256x32
working banks and 11 macros, in the pad ring, pad order and constraints of
``skiff_baq``. Its flow settings are ``flow/skiff_baq2/config.mk``, which
takes the settings of ``skiff_baq`` and changes the names, the outline,
the floorplan, placement, clock tree and global route hooks, the count of
coefficient registers (64) and the thread count (8). The figures of this
section come from run 022 unless another run is named.

13.1 Die and core
-----------------

The outline is set by the following figures.

======================== =================================== ===================
Item                     Value                               Grid
======================== =================================== ===================
Die                      2,581.00 x 2,581.00 um
Core bounding box        1,880.16 x 1,878.66 um              3,917 sites x 497 rows
Core origin              (350.40, 351.54) um
Notch                    564.48 x 567.00 um, from            1,176 sites x 150 rows
                         (1,666.08, 1,663.20) um
Core area (L)            3,212,121 um2
Placement rows           1,609,915 um2                       after macro halos
======================== =================================== ===================

The notch is the first whole count of sites and rows at or over 30% of
the core width and height (30.02% and 30.18%). Run 022 had 1,175 sites by
149 rows, 29.997% and 29.98%, which the part's floorplan check failed, so
run 027 and later use the figures above. The core edge stands 350.44 um
from the east edge and 350.80 um from the north edge of the die.

13.2 Derivation
---------------

The core is sized, as in section 1.1, for 53% of routed cells over the
placement rows. The cell area at the floorplan, with scan twins and tie
cells, is scaled by the growth that ``skiff_baq`` showed from the floorplan
to placement and from placement to the routed database in run 019.

============================================== ============= =============
Step                                           skiff_baq     skiff_baq2
============================================== ============= =============
Standard cells at synthesis                    30,242        43,230
Cell area at synthesis (um2)                   459,451       627,400
Cell area at the floorplan (um2)               534,363       723,630
Placed cells (um2), x 1.0551                   563,781       763,470
Routed cells (um2), x 1.1179                   630,225       853,450
Rows for 53% (um2)                             1,189,104     1,610,270
Rows built (um2)                               1,188,583     1,612,310
Macros, halos inside the core, row ends (um2)  1,466,646     1,602,215
Core area (um2)                                2,655,229     3,214,525
============================================== ============= =============

The ``skiff_baq`` column is run 019, whose synthesis read the release 1.0
sources. Cell areas are read from each stage's database. The macros with
their halos inside the core and the row ends are those of the arrangement
in section 13.3. The core side *s* of the L then follows from
0.91 *s*\ :sup:`2`, which gives 1,879.5 um, laid on 3,917 sites by 497 rows.
The planned routed cells come to 52.9% of the rows built. The placed design
must therefore lie between 45.6% and 49.2%, the band of 51% to 55% divided
by the growth of 11.8%. Run 022 placed 769,785 um2 of cells, which is 47.7%.

Run 027 took the part through to a routed database with the notch of
section 13.1 and the RTL of the pass register. Its figures against the plan
are listed below.

============================================== ============= =============
Step                                           Plan          Run 027
============================================== ============= =============
Standard cells at synthesis                    43,230        42,890
Cell area at synthesis (um2)                   627,400       625,364
Placed cells (um2)                             763,470       765,867
Routed cells (um2)                             853,450       856,968
Growth from placement to routing               1.1179        1.1189
Rows built (um2)                               1,612,310     1,609,915
Utilization, routed                            52.9%         53.23%
============================================== ============= =============

The outline of sections 13.1 and 13.2, a die of 2,581 um by 2,581 um with
an L-shaped core of 1,880.16 um by 1,878.66 um and a notch of 564.48 um by
567.00 um, is the outline of the part at its RTL freeze. It holds the
routed cells of run 027 at 53.23%, within the 51% to 55% band around the
53% target, so no new outline is derived.

13.3 Macros
-----------

Only four macros can face the butterfly bar at this width, and the four
banks take those places. The twiddle table therefore leaves the replica
stack and stands on the statistics pair, facing a channel of its own under
the back of bank 2. The placement below is made by
``flow/skiff_baq2/floorplan.tcl`` from the core outline and the macro sizes,
in die coordinates.

=============== ================================ ====== ======================== ======================
Instance        Master                           Orient Lower left (um)          Pins face
=============== ================================ ====== ======================== ======================
``u_ring1``     RM_IHPSG13_2P_512x32_c2_bm_bist  MX     (350.40, 351.54)         ring channel
``u_ring0``     RM_IHPSG13_2P_512x32_c2_bm_bist  R0     (350.40, 657.72)         ring channel
``u_bank0``     RM_IHPSG13_2P_256x32_c2_bm_bist  MX     (350.40, 918.54)         bar, west half
``u_bank1``     RM_IHPSG13_2P_256x32_c2_bm_bist  R0     (350.40, 1,587.60)       bar, west half
``u_replica1``  RM_IHPSG13_1P_512x64_c2_bm_bist  MX     (350.40, 1,765.26)       replica channel
``u_replica0``  RM_IHPSG13_1P_512x64_c2_bm_bist  R0     (350.40, 2,037.42)       replica channel
``u_outbuf``    RM_IHPSG13_2P_256x32_c2_bm_bist  MX     (1,527.36, 351.54)       statistics channel
``u_stats``     RM_IHPSG13_2P_256x32_c2_bm_bist  R0     (1,527.36, 627.48)       statistics channel
``u_twiddle``   RM_IHPSG13_1P_256x64_c2_bm_bist  MX     (1,445.76, 805.14)       twiddle channel
``u_bank2``     RM_IHPSG13_2P_256x32_c2_bm_bist  MX     (1,527.36, 1,001.70)     bar, east half
``u_bank3``     RM_IHPSG13_2P_256x32_c2_bm_bist  R0     (1,527.36, 1,527.12)     bar, east half
=============== ================================ ====== ======================== ======================

The west column holds the ring pair next to the ADC pads, banks 0 and 1
and the replica pair against the north edge. The east column holds the
statistics pair below the link pads, the twiddle table and banks 2 and 3,
bank 3 directly under the notch. The banks are the four corners of an H
whose bar is the butterfly channel, and the spine of rows between the two
columns joins the halves of the bar. Rows are cut 20 um around every macro,
as in ``skiff_baq``.

13.4 Butterfly channel and bus gaps
-----------------------------------

The bar is sized for both butterflies and the four banks' port and
crossbar registers at the density that the butterfly channel of
``skiff_baq`` held, 57.1% in run 019. Their placed areas are estimated from
synthesis with the growth of the same units in run 019 (1.149 for the
butterfly, 1.331 for the bank array).

==================================== =============
Item                                 Area (um2)
==================================== =============
Butterfly 0                          143,690
Butterfly 1                          144,140
Bank array with its four ports       88,860
Rows needed at 57.1%                 659,690
Rows needed for each half            329,845
==================================== =============

Each half of the bar is given the rows of its bank column (722.8 um wide
with the halo) and half the spine over the height of the west half. The
west half, 492.1 um high, has 462,513 um2, and the east half, 348.4 um high
under the notch, has 358,686 um2. The floorplan hook stops with an error
when either half holds less than 329,845 um2.

Macros block Metal1 to Metal4, so the buses that run north to south need
gaps of rows between the macros. In ``skiff_baq`` the replica and twiddle
words (128 bits to one butterfly) crossed 40 um of halo alone with an
overflow of 607 after global routing (run 006), and an 80 um bus gap
beside the halos brought it to 52 (run 007). In ``skiff_baq2`` the bus
widths double at the bank crossbar (four read and four write words of
32 bits) and at the second butterfly, which takes the same coefficient
words. Every gap that such buses cross is therefore at least 160 um of
rows. The gaps of the floorplan are listed below.

======================== ========== ============================================
Gap                      Width (um) Buses
======================== ========== ============================================
Spine                    434.1      crossbar between the two bank columns,
                                    twiddle words north to the bar
North, beside the notch  511.7      replica words from the replica channel
                                    down to the spine
======================== ========== ============================================

The twiddle words leave their channel at its west end, which opens into the
spine, on the horizontal layers. That mouth, 40 um of rows shared with the
twiddle read registers, was the last place to overflow in global routing
(run 022). In the first placement of run 027, with the notch of section
13.1, it kept 4 overflows after all 30 extra iterations, on the twiddle
words and coefficient registers of the second butterfly, the write data of
replica 0 and a coder clock net. The channel's rows are therefore capped at
20% for global placement, about twice the twiddle read registers, like the
north rows below. With the cap, global routing of run 027 converged after
6 extra iterations with no overflow. The floorplan hook stops with an error
when the spine is narrower than 160 um.

The rows north of the spine, which are left open for the replica buses,
took most of the second butterfly in the first placement of run 022, and
the coder took the east half of the bar. Global placement may therefore
fill them to 10% only, by a partial placement blockage that the floorplan
hook places and the hook after global placement
(``flow/skiff_baq2/gpl_post.tcl``) removes, because the detailed placer
takes a partial blockage for a full one. With that cap the bar held 57.8%
of cells after placement, and 99.2% and 91.5% of the two butterflies' cell
area (run 022).

13.5 Pads
---------

``flow/pad_ring.tcl`` serves the larger die unchanged, because it takes the
pad rows from the die size and the notch from the core polygon. The rows
run from 320 um to 2,261 um, and the east side below the notch holds its
14 pads in 1,347 um, against 81 um a pad. The pinout of the part is
``doc/pinout/skiff_baq2_pinout.csv``, generated by
``doc/pinout/generate_pinout.tcl`` from the part's floorplan database.
``make pinout-2`` fails where the committed copy differs from a new one,
or where a pad's number, side, name, instance, cell, direction, drive or
supply differs from ``skiff_baq``'s pinout, or where a bond pad centre does
not stand 105 um inside the part's own die. Every bond pad centre differs
from ``skiff_baq``'s, as the die is 170 um larger.

13.6 Clock tree
---------------

The part keeps the register tree of ``skiff_baq`` (section 6.1) and feeds
the macro clock pins in a hook of its own (``flow/skiff_baq2/cts_post.tcl``),
which then runs the shared hook for the link balance, the slew check and
the repair. The shared hook hangs each macro on the tree net whose arrival
leaves it 0.5 ns ahead of the register mean, searched within 600 um. In
run 022 the east column had no ungated net with a fitting arrival within
that reach, because only leaves and gated butterfly nets run there. Bank 2
was hung on the level-1 trunk (``clknet_1_1_1_clk_core_regs``, 520 um away)
and led by 1.44 ns, and bank 3 on a late leaf
(``clknet_leaf_156_clk_core_regs``, 3.298 ns) and trailed by 0.47 ns. The
hook moves its target by each miss, and its last round measures without
choosing again, so neither was corrected. The wide lead cost hold buffers
at bank 2's inputs, 680 after the tree against 372 in ``skiff_baq``.

The part's hook gives every macro a chain of its own. It lists the
ungated nets of the register tree with fewer than eight loads as taps,
and builds from the tap a chain of ``sg13g2_buf_2`` delay steps and
``sg13g2_buf_8`` segments of at most 250 um to a buffer beside the clock
pins. The tap, the steps and the segments come from a delay model, which
each round corrects by each macro's measured miss. Before that it moves
every register that stands more than 100 um down a branch net to a leaf,
because such a register read 197 ps of clock slew after global routing in
a trial where its placement estimate had been under 100 ps. Clock nets are
routed with the default rule (``flow/skiff_baq2/grt_pre.tcl``), because a
trial stopped on GRT-0183 while the global router routed the antenna
repair of a tree whose non-default rules it had begun to drop.

13.7 Floorplan trials
---------------------

A wider twiddle channel (80 um, 10 um from the statistics channel and 30 um
from the east half of the bar) with a cap on its rows, and the butterflies
held to boxes by cells moved after global placement, failed global routing
with an overflow of 27,953 at the north edge of the bar, where the moved
cells of the second butterfly stood in a band 40 um deep. Three places of
its own for the coder failed at placement, with -4.07 to -8.40 ns on its
product path, and the tool's regions made global placement diverge (run
028). Run 027 therefore keeps the arrangement of sections 13.3 and 13.4,
which routed clean in run 025. The coder's product path, which read
-1.629 ns in a second global route of run 022, read -0.206 ns after
detailed routing there.

13.8 Spare cells
----------------

The part places its spare groups with the shared script on the shared
200 um grid, and sets their share to 2.75% of the placed cell area
(``SPARE_SHARE`` in ``flow/skiff_baq2/config.mk``) in place of the 2.3% of
``skiff_baq``. In run 027 the cells grew by 9.7% from placement to the
final database, through the tree, the hold repair and the ECO rounds, so
the groups of 2.3% (2.21% as built, 16,905 um2) fell to 1.97% of 856,968
um2. A share of 2.75% builds 2.67% (20,417 um2 of 765,867 um2 in run 029)
and leaves about 2.35% at the end with the same growth. The 121 groups and
their reach are unchanged.

13.9 Density fill
-----------------

The shared fill of section 9 is drawn first. On the 2,581 um die it left
Metal2 at 23.4% and Metal4 at 21.4% in the 800 um windows over the east
bank column and the notch, under the minimum of 25%, because fill keeps
out of the macros and Metal4 takes only the sparse pattern, and Metal3 at
77.0% in the northeast window, over the maximum of 75%, where the dense
pattern fills the empty notch beside the pad ring (run 027).

``flow/skiff_baq2/fill_density.py`` then reads every density rule of the
kit's density deck, with its window size and step and the values of the
kit's rule files, and measures each window as the deck builds it, macro
metal included. A window under its minimum takes fill cut from its free
area by a 0.42 um mesh at a pitch of 5.42 um, which keeps 1.0 um of width
and 0.42 um of space, and a window over its maximum has its earlier fill
replaced by 4 um squares, one to a mesh cell. Every window of every layer
must end 1.5 points inside its rule, or the step stops without writing a
GDS. The filler width and space of 1.0 and 0.42 um are those that the
kit's full deck checks (MFil.a1 and MFil.b), and the shared fill's 1.2 um
squares at 0.5 um spaces keep them too. The kit's rule files give 2.0 and
0.6 um under the same names (DR-40). The step is a stage of the part's GDS target and
writes its table of the worst windows to ``6_fill_density.rpt``. On the GDS
of run 027 it took 5 min 43 s at 8 threads, and the kit's density deck
then found no marker. In run 029 it took 6 min 11 s, the worst windows
read 29.94% on Metal2, 61.18% on Metal3 and 36.49% on Metal4, and the
sign-off DRC found no marker.
