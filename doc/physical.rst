===================================
Skiff-BAQ physical design
===================================

1. Die and core
===============

Skiff-BAQ is a pad-ring chip of 2,362 um by 2,362 um in IHP SG13G2. The pad
ring holds 68 pads, and inside it an L-shaped core carries the nine SRAM
macros and the standard cells. The northeast corner of the core is cut out
as a notch that is kept free of rows, cells and signal wiring for the analog
monitor group and its four pads.

The outline is set by the following figures.

======================== =================================== ===================
Item                     Value                               Grid
======================== =================================== ===================
Die                      2,362.00 x 2,362.00 um
Core bounding box        1,660.80 x 1,659.42 um              3,460 sites x 439 rows
Core origin              (350.40, 351.54) um
Notch                    498.24 x 498.96 um, from            1,038 sites x 132 rows
                         (1,512.96, 1,512.00) um
Core area (L)            2,755,966 um2
Placement rows           1,040,444 um2                       after macro halos
======================== =================================== ===================

Each side of the die, from the edge inwards, holds 70 um of seal-ring offset,
a 70 um bond pad, a 180 um I/O cell and a 30 um margin, which gives the
350 um from the die edge to the core. The notch is 30% of the core width and
height, as the analog group needs.

1.1 Derivation
--------------

The core is sized from the first synthesis of the one-butterfly RTL
(run 004) for a utilization of 53%, where utilization is the standard-cell
area without fill and decap over the area of the placement rows. The macros
take their area and a 20 um halo, counted only where the halo lies inside
the core.

============================================== ===============
Step                                           Area (um2)
============================================== ===============
Standard cells after synthesis (30,068 cells)  455,700
Scan replacement, 4,690 registers              + 68,000
Repair buffers and tie cells, 5.3% (run 005)   + 27,800
Cells to place                                 551,500
Rows for 53%                                   1,040,600
Macros, halos inside the core, row ends        1,466,900
Core area needed                               2,507,500
============================================== ===============

An L-shaped core of side *s* with a notch of 0.3 *s* has an area of
0.91 *s*\ :sup:`2`, so the core side is 1,660 um. It is laid on 3,460 sites
by 439 rows. The placed design of run 007 has 554,807 um2 of cells on
1,040,444 um2 of rows, which is 53.3%.

The pad ring does not bind at this size. Below the notch the east side holds
14 pads in 1,192 um, and the longest side, the west with 20 pads, holds them
in 1,722 um, against 81 um a pad.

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

3. Macros
=========

All signal pins of the kit's SRAM macros lie on the south edge of the
master, so R0 turns them south and MX turns them north. Each macro faces a
channel of rows with its pins, and each pair faces one channel. The
placement below is made by the floorplan hook from the core outline and the
macro sizes, and the positions are those of run 007 in die coordinates.

=============== ================================ ====== ======================== ======================
Instance        Master                           Orient Lower left (um)          Pins face
=============== ================================ ====== ======================== ======================
``u_ring1``     RM_IHPSG13_2P_512x32_c2_bm_bist  MX     (350.40, 351.54)         ring channel
``u_ring0``     RM_IHPSG13_2P_512x32_c2_bm_bist  R0     (350.40, 657.72)         ring channel
``u_outbuf``    RM_IHPSG13_2P_256x32_c2_bm_bist  MX     (1,308.00, 351.54)       statistics channel
``u_stats``     RM_IHPSG13_2P_256x32_c2_bm_bist  R0     (1,308.00, 627.48)       statistics channel
``u_bank0``     RM_IHPSG13_2P_512x32_c2_bm_bist  MX     (1,325.28, 805.14)       bar
``u_bank1``     RM_IHPSG13_2P_512x32_c2_bm_bist  R0     (1,325.28, 1,288.98)     bar
``u_twiddle``   RM_IHPSG13_1P_256x64_c2_bm_bist  R0     (420.96, 1,387.26)       butterfly channel
``u_replica1``  RM_IHPSG13_1P_512x64_c2_bm_bist  MX     (420.96, 1,546.02)       replica channel
``u_replica0``  RM_IHPSG13_1P_512x64_c2_bm_bist  R0     (420.96, 1,818.18)       replica channel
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
run 007, are listed below (``scripts/channel_report.tcl``). Gates take the
unit of the first register that they drive.

================= ========= ============ ========== ============================
Channel           Height    Rows (um2)   Density    Main units
================= ========= ============ ========== ============================
Ring              50 um     28,503       52.0%      input_ring 98%
Statistics        100 um    66,417       52.1%      out_buffer, baq_stats,
                                                    baq_coder
Bar               227 um    150,287      50.2%      baq_coder 48%,
                                                    bank_array 40%
Butterfly         470 um    368,046      58.8%      butterfly 33%, fft_ctrl 14%,
                                                    adc_rx 8%
Replica           40 um     29,653       49.7%      replica_store 91%
Bus gap           80 um     121,979      47.7%      butterfly 53%, baq_coder 33%
================= ========= ============ ========== ============================

The ring, statistics and replica channels hold the read and write registers
of their macros at about 53%, and the rest of each unit is placed beside
them. The bar takes the height that is left between the statistics pair and
the notch, 227 um.

The butterfly (146,900 um2 of cells) does not fit the bar, which would need
about 400 um for it at 53%. The placer put it in the channel below the
twiddle table, at the west end of the bar, next to the twiddle and replica
read registers and the FFT sequencer. The coder, which reads both banks
through both ports while coding, took the bar. Run 006 showed that the
replica and twiddle buses need the bus gap: with 40 um of halo there alone,
global routing left an overflow of 607, and with the 80 um gap of run 007 it
left 52.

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
again where shapes of one net cross. TopMetal2 lines wider than 5 um keep
5 um from any line that runs beside them for over 50 um (the kit's rule
TM2.bR). The project's check measures this on the database: 114 TopMetal2
shapes in run 007, none closer. Static IR drop has not been analyzed yet.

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

The clock tree has not been built yet. It will have at most 8 sinks on a
leaf, the kit's fanout limit, and the macro clock pins will lead their
registers by about 0.5 ns to cover the macros' hold at the fast corner.
Placement is timed with ideal clocks.

The constraints are one file for each mode (``constraints/func.sdc``,
``shift.sdc`` and ``bist.sdc``), arranged by clock and interface, with the
5% derates, the uncertainties, 10 pF on every output and ``sg13g2_buf_4`` on
every input. In the functional and BIST modes the clock muxes pass
``adc_clk``, and the CLK to SCD checks of the scan cells are disabled
because the timer keeps them whatever SCE holds. In shift mode ``clk`` runs
at 40 ns, the muxes pass ``clk``, and the scan pins take half a period of
input and output delay.

7. Scan
=======

Scan is inserted by the flow. After synthesis every register but those of the
TAP and the first stage of each synchronizer is replaced by its scan twin
(4,690 registers, 120 kept out). After global placement the registers are
cut into eight bands of equal count from south to north, and each band is
walked west to east in 40 um columns. Chain *n* starts at ``adc_data[n]``
and ends at a mux in front of ``link_data[n]`` that the flow adds, selected
by ``test_mode`` and ``scan_en``. Run 007 has eight chains of 586 or 587
registers.

8. Results
==========

The placed design of run 007, at 8.695 ns with the slow and fast corners
loaded and ideal clocks, gives the figures below.

================================== ==========
Figure                             Run 007
================================== ==========
Setup WNS, slow corner             +0.838 ns
Setup TNS                          0.000 ns
Hold WNS, fast corner, no repair   -0.641 ns
Standard cells                     34,036
Cell area                          554,807 um2
Utilization                        53.3%
Global routing overflow            52
================================== ==========

Hold is not repaired before the clock tree, since the macro clock lead
serves the worst hold endpoints, which are macro data inputs. The design
has not been routed, so there is no DRC figure.

9. Checks
=========

``make check-floorplan`` holds the placed database and the flow settings to
the plan. It fails when any item fails, and when the database or a settings
file cannot be read. The items are these:

- an L-shaped core with a notch of at least 30% of its width and height
- no row and no cell in the notch
- utilization between 51% and 55%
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
