=====================
Skiff-BAQ integration
=====================

1. Device
=========

Skiff-BAQ range-compresses the ADC samples of one SAR receive channel, codes
them with a block-adaptive quantizer and sends them over an 8-bit
forwarded-clock link. The host loads the configuration and tables over SPI,
and a JTAG TAP runs the memory BIST. The chip is one flat level in IHP
SG13G2, 2,411 by 2,411 um with 68 pads, and its core clock ``clk`` runs at
115 MHz (8.695 ns). The northeast corner of the core is left to an analog
monitor group with four pads.

Two parts are built from the same RTL. They are pin-compatible: the same 68
pads and pad cells carry the same names on the same sides in the same
order, and the register map, clocks, modes, scan pins and TAP are the same.
They differ in the butterfly count, the block time, the rated ADC rate, the
die and the identity, as the table below gives.

=================== ======================== ==========================
Item                ``skiff_baq``            ``skiff_baq2``
=================== ======================== ==========================
Butterflies         1                        2
Working banks       two 512x32 macros        four 256x32 macros
SRAM macros         9                        11
Block budget        14,400 cycles            7,200 cycles
Rated ADC rate      6 Msample/s              12 Msample/s
Die                 2,411 x 2,411 um         2,581 x 2,581 um
Status              release 1.2, signed off  release 1.1, signed off
                    (run 032)                (run 032)
=================== ======================== ==========================

Both parts have the same function, so the host rules of this document hold
for both unless a section names one part. Pad coordinates
differ with the die, so each part has its own pinout (section 9). Section
10 gives the figures of ``skiff_baq2`` where they differ from those of
``skiff_baq``.

The pads are shared out as below. The order on each side is given in the
physical design (Skiff-BAQ physical design, section 2), and the ports in
the interface description (Skiff-BAQ interface, section 1).

================= ====================================== ===== ============
Group             Pads                                   Count Side
================= ====================================== ===== ============
ADC               ``adc_clk``, ``adc_valid``,            14    west
                  ``adc_data[11:0]``
Link              ``link_clk``, ``link_valid``,          10    east
                  ``link_data[7:0]``
Clock and reset   ``clk``, ``rst_n``                     2     south
SPI               ``spi_sclk``, ``spi_cs_n``,            4     south
                  ``spi_mosi``, ``spi_miso``
JTAG              ``jtag_tck``, ``jtag_tms``,            5     south
                  ``jtag_tdi``, ``jtag_tdo``,
                  ``jtag_trst_n``
Status            ``status_irq``, ``status_busy``,       3     north
                  ``status_error``
Test              ``test_mode``, ``scan_en``             2     north
Analog monitor    ``mon_dose``, ``mon_temp``,            4     north, east
                  ``mon_ref``, ``mon_bias``
Core supply       ``vdd_*``, ``vss_*``                   10    every side
I/O supply        ``iovdd_*``, ``iovss_*``               14    every side
================= ====================================== ===== ============

2. Supplies
===========

The core runs from VDD and VSS and the pad ring from IOVDD and IOVSS. The
supply pads are listed below. The suffix of each name gives its side
(``s``, ``w``, ``e``, ``n``) and its place on that side.

====== ===================== ======================================================= =====
Net    Pad cell              Pads                                                    Count
====== ===================== ======================================================= =====
VDD    ``sg13g2_IOPadVdd``   ``vdd_s0``, ``vdd_s1``, ``vdd_w0``, ``vdd_e0``,         5
                             ``vdd_n0``
VSS    ``sg13g2_IOPadVss``   ``vss_s0``, ``vss_s1``, ``vss_w0``, ``vss_e0``,         5
                             ``vss_n0``
IOVDD  ``sg13g2_IOPadIOVdd`` ``iovdd_s0``, ``iovdd_s1``, ``iovdd_w0``,               7
                             ``iovdd_w1``, ``iovdd_e0``, ``iovdd_e1``,
                             ``iovdd_n0``
IOVSS  ``sg13g2_IOPadIOVss`` ``iovss_s0``, ``iovss_s1``, ``iovss_w0``,               7
                             ``iovss_w1``, ``iovss_e0``, ``iovss_e1``,
                             ``iovss_n0``
====== ===================== ======================================================= =====

The ten core supply pads feed a core ring that follows the L-shaped core
and a mesh of TopMetal1 and TopMetal2 straps (Skiff-BAQ physical design,
section 5). The core supply pairs of the north and east sides stand next to
the analog corner, so the ring around it is fed from both sides. The I/O
supply pads join the pad ring's own rails, and the pair ``iovdd_e1`` and
``iovss_e1`` stands beside the analog corner.

Sign-off reads the three corners below, with the supplies and temperatures
of the kit's libraries.

========= ======= ======= ===========
Corner    VDD     IOVDD   Temperature
========= ======= ======= ===========
slow      1.08 V  3.0 V   125 C
typical   1.20 V  3.3 V   25 C
fast      1.32 V  3.6 V   -40 C
========= ======= ======= ===========

The power and IR drop below were measured by the whole sign-off run on the
final layout of release 1.2 (run 032). The power is read over the butterfly passes of a
steady-state block of the testbench's workload run (block 2 of the first
line, 100.3 us), with the ADC at the rated 6 Msample/s.

================== ============== ========== =====
Figure             Value          Limit      Run
================== ============== ========== =====
Workload power     104.27 mW      none       032
IR drop            0.49% (5.9 mV) 1.6%       032
================== ============== ========== =====

The figures of ``skiff_baq2`` are given in section 10.2.

3. Board timing
===============

3.1 Pads and clocks
-------------------

Every digital input has an ``sg13g2_IOPadIn`` pad and every output an
``sg13g2_IOPadOut16mA`` pad. The constraints drive each input from an
``sg13g2_buf_4``, load each output with 10 pF and derate every delay by
0.95 and 1.05. The 10 pF lies above the output pads' Liberty capacitance
limit (0.66 to 2.63 pF), although their delay tables reach it, so sign-off
holds the output pad pins to their delay tables. Every budget in this
section is taken at the pins.

The clocks are the following.

============ ============================ ====================== ===================================
Clock        Period                       Uncertainty, setup     Source
                                          and hold
============ ============================ ====================== ===================================
``clk``      8.695 ns (115 MHz), 40.0 ns  0.261 ns and 0.05 ns   board
             in scan shift                (1.2 ns setup in
                                          shift)
``adc_clk``  83.33 ns or more             2.5 ns and 0.05 ns     ADC, forwarded with the samples
``jtag_tck`` 100 ns or more               3.0 ns and 0.05 ns     probe, may stop between accesses
``link_clk`` 34.78 ns (``clk`` / 4),      1.044 ns and 0.05 ns   output, forwarded with the link
             160 ns in scan shift         (4.8 ns setup in
                                          shift)
============ ============================ ====================== ===================================

``adc_clk`` and ``jtag_tck`` are asynchronous to ``clk``.

3.2 ADC interface
-----------------

The ADC sends I and Q in two's complement on ``adc_data[11:0]`` with its
forwarded clock ``adc_clk``. I and ``adc_valid`` are captured on the falling
edge of ``adc_clk`` and Q on the next rising edge, so each edge captures
what the edge before it launched. The interface is timed for the ADC's
fastest forwarded clock of 12 MHz (83.33 ns), although one butterfly
sustains only 6 Msample/s (``adc_clk`` up to 6 MHz). The budgets below hold
for both edges of ``adc_clk`` and count from the edge that launches the
data.

=========================================================== ==========
Parameter                                                   Value
=========================================================== ==========
``adc_clk`` period                                          83.33 ns
                                                            or more
``adc_data`` and ``adc_valid`` valid after the launching    16.0 ns
edge, at the latest
``adc_data`` and ``adc_valid`` changed after the launching  2.0 ns
edge, at the earliest
Setup uncertainty of ``adc_clk``                            2.5 ns
Hold uncertainty of ``adc_clk``                             0.05 ns
=========================================================== ==========

The constraints take ``adc_clk`` with a duty cycle of 50%, so each half
period lasts 41.67 ns at 12 MHz. The data are then stable at the pins from
25.7 ns before each capturing edge to 2.0 ns after it, and the chip's setup
check keeps 2.5 ns of that window for clock uncertainty. Because the budget
counts from the launching edge, a slower ``adc_clk`` only widens the
window. Samples faster than 6 Msample/s make blocks overrun the ring
(section 5).

3.3 Output link
---------------

The link sends one byte per ``link_clk`` period on ``link_data[7:0]`` with
``link_valid``. ``link_clk`` is ``clk`` divided by 4, high for two core
cycles and low for two, and it runs whenever the chip is out of reset.
``link_data`` and ``link_valid`` change only at the core edge one cycle
after ``link_clk`` rises, and the receiver samples them on the rising edge
of ``link_clk``. ``link_data`` is zero while ``link_valid`` is low. The
margins at the rising edge of ``link_clk`` are these.

================================================ ========= =========================================
Figure                                           Value     Origin
================================================ ========= =========================================
Setup, nominal                                   26.1 ns   three core cycles, before pad and board
                                                           effects
Hold, nominal                                    8.7 ns    one core cycle, before pad and board
                                                           effects
Setup at the pins, held by sign-off              15.0 ns   maximum output delay
Hold at the pins, held by sign-off               0.0 ns    minimum output delay
Setup uncertainty of ``link_clk``                1.044 ns
================================================ ========= =========================================

The receiver's setup time and the board skew between ``link_clk`` and the
data lines must fit in 15.0 ns. A receiver that needs hold time relies on
the nominal 8.7 ns less the skew between the ``link_clk`` and data pads,
which the constraints bound only at 0.0 ns.

3.4 SPI
-------

The SPI slave samples ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` on
``clk`` through two-stage synchronizers. It uses mode 0 (SCLK low at rest,
MOSI sampled on the rising edge), most significant bit first. The limits
below follow from the oversampling and are counted in ``clk`` periods.

=============================================== ============================================
Parameter                                       Value
=============================================== ============================================
SCLK high time                                  at least 4 ``clk`` periods (34.8 ns)
SCLK low time                                   at least 4 ``clk`` periods (34.8 ns)
SCLK frequency                                  up to 14.3 MHz
``spi_cs_n`` high between frames                at least 4 ``clk`` periods
``spi_cs_n`` fall to the first SCLK rise        at least 4 ``clk`` periods
Last SCLK fall to the ``spi_cs_n`` rise         at least 0
``spi_miso`` change                             at the 4th to 6th rising ``clk`` edge after
                                                a rising edge at the ``spi_sclk`` pin
First data bit of a read                        after the 8th rising SCLK edge of the frame
Path from an SPI input pin to its synchronizer  at most 8.695 ns, no hold check
Path from the ``spi_miso`` register to its pin  at most 8.695 ns, no hold check
=============================================== ============================================

The host samples ``spi_miso`` on the rising edge of SCLK. At the fastest
SCLK, eight ``clk`` periods from one rising edge to the next, ``spi_miso``
reaches its pin within seven periods of the rising edge that moved it. It
is therefore settled one ``clk`` period before the next rising edge, less
the input pad delay of ``spi_sclk``, and it holds for more than three
periods after that edge. ``spi_miso`` is zero outside the data words of a
read, and zero from the third rising ``clk`` edge after ``spi_cs_n`` rises.

3.5 Status outputs
------------------

``status_irq``, ``status_busy`` and ``status_error`` come from registers
beside their pads, as does ``spi_miso``. The host reads them asynchronously
and must synchronize them. The path from each register to its pin is
bounded to one core period (8.695 ns), without the clock tree and without a
hold check. The bound is set for two reasons. The host sees every change of a
status bit at the pin within one core period of its register. For
``spi_miso`` the bound is the one ``clk`` period that is left before the
next rising SCLK edge at the fastest SCLK (section 3.4).

3.6 JTAG
--------

The TAP samples TDI and TMS on the rising edge of TCK and changes TDO on
the falling edge. The probe must launch TDI and TMS on the falling edge and
sample TDO on the next falling edge. A probe that samples TDO on the rising
edge is not supported, because the TDO budget runs from one falling edge to
the next. TCK runs at up to 10 MHz and may be stopped between accesses. The
budgets below count from the falling edge of TCK.

=============================================================== ==========
Parameter                                                       Value
=============================================================== ==========
TCK period                                                      100 ns or
                                                                more
``jtag_tdi`` and ``jtag_tms`` valid after the falling edge, at  40.0 ns
the latest
``jtag_tdi`` and ``jtag_tms`` changed after the falling edge,   0.0 ns
at the earliest
Probe setup and board delay of ``jtag_tdo`` before the next     45.0 ns
falling edge, at most
``jtag_tdo`` hold after the next falling edge                   0.0 ns
Setup uncertainty of TCK                                        3.0 ns
=============================================================== ==========

The TAP has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not
offered and the board's interconnect cannot be tested through it.

3.7 Resets and test pins
------------------------

``rst_n``, ``jtag_trst_n`` and the SPI inputs are asynchronous. Their paths
from the pin to the first register are bounded to one core period
(8.695 ns) and take no hold check. ``test_mode`` and ``scan_en`` are low in
operation. The tester changes them with ``clk`` stopped or a shift period
(40 ns) ahead of the next ``clk`` edge.

4. Resets and start-up
======================

4.1 Resets
----------

Three resets are defined. ``rst_n`` and ``jtag_trst_n`` assert
asynchronously. ``rst_n`` is released synchronously in the ``clk`` and ADC
domains, and the TAP leaves reset at once when either rises. The soft
reset is a synchronous clear in ``clk``, started by a register write. Their
minimum lengths and releases are these.

=============== ===================================== ============================================
Reset           Minimum length                        Release
=============== ===================================== ============================================
``rst_n``       4 ``clk`` periods with ``clk``        ``clk`` domain after 2 ``clk`` edges, ADC
                running. ``adc_clk`` and              domain on its second rising ``adc_clk``
                ``jtag_tck`` need not run.            edge, TAP at once
``jtag_trst_n`` 50 ns                                 TAP at once
Soft reset      exactly 4 ``clk`` cycles from the     after the 4 cycles, with no wait needed
                write of CONTROL.SOFT_RESET, timed    by the host
                by the chip
=============== ===================================== ============================================

``rst_n`` clears the core and ADC domains, the configuration, the TAP and
the MBIST engine. ``jtag_trst_n`` clears only the TAP and its data
registers. The TAP stays in Test-Logic-Reset while either reset is low, so
a board that holds ``jtag_trst_n`` high still gets a known TAP from
``rst_n``. The soft reset clears the datapath, the sequencer, the line
state, the statistics counts, the output buffer and the link. It keeps the
configuration, STATUS, OVERRUN_COUNT, the phase registers (BLOCK_CYCLES to
PASS_LATENCY), the tables, the ADC FIFO pointers, the TAP and the MBIST
engine.

The resets are sequenced as follows.

- ``adc_clk`` may be stopped through ``rst_n`` and start after it.
- A frame whose ``spi_cs_n`` falls before the first rising ``clk`` edge
  after ``rst_n`` rises is ignored up to the next falling edge of
  ``spi_cs_n``, and a frame whose ``spi_cs_n`` falls after that edge is
  taken. The SPI input synchronizers run through reset, so such a frame is
  received whole after the ``clk`` domain has left reset.
- ADC samples are discarded until the ADC domain has left reset and
  ``adc_valid`` has been seen low and then high, so a line is never entered
  in its middle.
- No reset writes the macros. Their contents are undefined after power-up
  and after a BIST run.
- In scan shift ``rst_n`` is held high, because test mode bypasses both
  reset synchronizers.

4.2 Start-up
------------

After power-up the macros hold random data, so the host loads the tables
before the first line. The order below brings the chip into operation.

1. Hold ``rst_n`` low for at least four ``clk`` periods with ``clk``
   running. ``adc_clk`` and ``jtag_tck`` may be stopped. Keep
   ``test_mode`` and ``scan_en`` low.
2. Optionally read ID over SPI and IDCODE over the TAP, and tell the part
   and release from them (section 8.6).
3. Optionally run the memory BIST through the TAP (section 8). A BIST run
   leaves every macro's contents undefined, so it comes before the loads.
4. Write TABLE_ADDR with TARGET 0 and WORD 0, then 256 table words (512
   TABLE_DATA writes) of twiddles. One SPI frame can carry them all.
5. Load replica 0, and replica 1 if it is used, in the same way (TARGET 1
   or 2, 512 words each).
6. Write LINE_BLOCKS, FFT_SCALE, THRESHOLD and IRQ_ENABLE, then CONTROL with
   ENABLE and the wanted REPLICA_SELECT.
7. Start the ADC. The first line begins at the next rise of ``adc_valid``.

At SCLK of 14.3 MHz, loading the twiddle table and one replica takes about
3.5 ms.

5. Operation
============

A second replica can be loaded while lines run, into the replica that
neither the running line, the block in flight nor REPLICA_SELECT names.
Setting REPLICA_SELECT afterwards takes it into use from the next line.
A write to the replica of the running line is refused until the line's
last block has been coded, even after REPLICA_SELECT has moved away from
it (specification, section 6.2). Every other table write while the chip is busy is refused with REFUSED
set. To avoid refusals, the host clears ENABLE and waits for
``status_busy`` to fall before it writes a table. The chip is busy while
ENABLE is set, while a block is in flight and while the link has bytes to
send. FFT_SCALE and THRESHOLD take effect at the next block load, and
LINE_BLOCKS and REPLICA_SELECT at the next line.

Each processed block sends one frame of 158 32-bit words (632 bytes), which
takes 2,528 core cycles (about 22.0 us) on the link. The frame starts with
the header word and a configuration word. The configuration word holds the
THRESHOLD fractions F1 to F3 and the forward and inverse FFT halvings that
were latched when the block's load started. Each of the 12 BAQ blocks
follows as one scale word, which holds the 24-bit sum S that set its
thresholds, and its 12 code words. A receiver can therefore restore the
level of every BAQ block from the frame alone. The format is given in the
specification (Skiff-BAQ range compressor and coder, section 4.3).

``status_error`` reports refused requests and ring overruns. An overrun
means that a block became ready while the previous one was still being
processed, which happens when the ADC runs faster than the rated rate,
6 Msample/s on ``skiff_baq`` and 12 Msample/s on ``skiff_baq2``. At that
rate a block brings its 768 samples in 14,720 and 7,360 core cycles, and
the block budgets are 14,400 and 7,200 cycles. The worst block of the
workload run took 12,260 cycles on ``skiff_baq`` (run 020), and section
10.1 gives the figures of both parts. A
dropped block sends no frame. OVERRUN_COUNT gives the number of dropped
blocks, and each frame header carries its line number and block index, so
the receiver sees the gap.

The soft reset (CONTROL.SOFT_RESET) clears the datapath and the link in
four cycles and keeps configuration and tables. The same write also sets
ENABLE and REPLICA_SELECT, so the host writes them with the values it
wants. Processing resumes at the next line start.

6. Analog corner
================

The northeast corner of the core is a notch of 512.64 by 514.08 um, from
(1,546.08, 1,546.02) um in die coordinates, kept free of rows, cells and
signal wiring for the analog monitor group. Its four pads are
``sg13g2_IOPadAnalog`` cells that stand beside the notch, as listed below.
The spans are measured along the side from the die's southwest corner, and
the pads of a span are spread evenly over it.

============ ====== ================== ===========================================
Pad          Side   Span               Order in the span
============ ====== ================== ===========================================
``mon_dose`` north  1,513 to 2,042 um  first of two
``mon_temp`` north  1,513 to 2,042 um  second of two
``mon_ref``  east   1,512 to 2,042 um  third of four, after ``iovdd_e1`` and
                                       ``iovss_e1``
``mon_bias`` east   1,512 to 2,042 um  fourth of four
============ ====== ================== ===========================================

The digital core neither drives nor reads these pads. Their pad pins lead
only into the reserved corner, and the constraints give them neither board
drive nor load.

7. Scan
=======

The scan description is the STIL file ``build/views/skiff_baq_scan.stil``,
which ``make scan-description`` writes from the final database. Every
register of the ``clk`` and ``adc_clk`` domains is on one of eight chains,
except the first stage of each synchronizer and the spare cells. The TAP is
not scanned, so test control never depends on the chains. In shift the
``adc_clk`` registers take ``clk`` through test multiplexers, and every
scanned register shifts on the rising edge of ``clk``.

The test setup is as follows.

==================== ==========================================================
Pin                  State in scan shift
==================== ==========================================================
``test_mode``        high
``scan_en``          high
``rst_n``            high
``jtag_trst_n``      low, which holds the TAP in Test-Logic-Reset
``clk``              25 MHz (40 ns)
``adc_data[7:0]``    scan in, chain *n* on ``adc_data[n]``, driven half a
                     period ahead of the rising ``clk`` edge
``link_data[7:0]``   scan out, chain *n* on ``link_data[n]``, strobed half a
                     period after the rising ``clk`` edge
==================== ==========================================================

The description declares the test and scan pins with their directions.
For each chain its ScanStructures entry gives the scan input and output,
ScanLength and the ScanCells by netlist instance name, in shift order from
scan-in to scan-out. A ``!`` before a cell marks an inversion on the path
into that cell, and ScanInversion gives the inversion from scan-in to
scan-out. The waveform table ``shift`` has a period of 40 ns, in which
``clk`` falls at 0 ns and rises at 20 ns, inputs change at 0 ns and outputs
are strobed at 10 ns. The macro ``test_setup`` sets the pins above, and the
procedure ``load_unload`` gives one ``clk`` pulse for each shift. A bit
applied to a scan input appears on its scan output after ScanLength pulses.
``make sim-scan`` reads the description and checks the final netlist
against it, cell by cell.

The chains of the final layout of release 1.2 (run 032) are listed below
from the scan description. They hold 4,749 scan registers.

======== ==================== =================== ======
Chain    Scan-in              Scan-out            Length
======== ==================== =================== ======
chain0   ``adc_data[0]``      ``link_data[0]``       593
chain1   ``adc_data[1]``      ``link_data[1]``       594
chain2   ``adc_data[2]``      ``link_data[2]``       593
chain3   ``adc_data[3]``      ``link_data[3]``       594
chain4   ``adc_data[4]``      ``link_data[4]``       594
chain5   ``adc_data[5]``      ``link_data[5]``       593
chain6   ``adc_data[6]``      ``link_data[6]``       594
chain7   ``adc_data[7]``      ``link_data[7]``       594
======== ==================== =================== ======

On the final netlist of run 032 the eight chains shifted a 0011 pattern and
a walking one through every described cell at 25 MHz. The chains of
``skiff_baq2`` are given in section 10.5.

8. Memory BIST
==============

8.1 Test access port
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``4'b0101`` at Capture-IR and holds IDCODE after reset and in
Test-Logic-Reset. Instructions and data registers are shifted least
significant bit first. The instruction codes are these.

============== ================ ========================
Code           Instruction      Data register length
============== ================ ========================
0x1            IDCODE           32
0x8            MBIST_CTRL       12
0x9            MBIST_STATUS     16
0xF            BYPASS           1
every other    BYPASS           1
============== ================ ========================

The data registers hold the fields below.

============== ======= ============================================================
Register       Bits    Field
============== ======= ============================================================
IDCODE         [31:28] version (section 8.6)
               [27:12] part, 0x5B40 on ``skiff_baq``, 0x5B42 on ``skiff_baq2``
               [11:1]  manufacturer, 0x000
               [0]     1
MBIST_CTRL     [10:0]  SELECT, one bit a macro (section 8.2)
               [11]    START
MBIST_STATUS   [10:0]  FAIL, one bit a macro, valid once DONE is set
               [11]    DONE
               [12]    RUNNING
               [13]    REFUSED
               [15:14] zero
BYPASS         [0]     captures 0
============== ======= ============================================================

MBIST_CTRL is loaded at the rising TCK edge that leaves Update-DR, and the
run is counted from that edge. It is cleared by either reset and in
Test-Logic-Reset. MBIST_STATUS is captured at Capture-DR and ignores what
is shifted in. Its bits cross from ``clk`` into the TCK domain through two
register stages, so a capture shows the engine as it stood a few TCK
periods earlier.

8.2 Macro select
----------------

Bit *n* of SELECT chooses the macro below, and bit *n* of FAIL reports it.
On ``skiff_baq`` bits 4 and 5 have no macro and their FAIL bits read zero,
and the working banks are 512x32 macros. On ``skiff_baq2`` bits 2 to 5
select the four working banks, each an ``RM_IHPSG13_2P_256x32_c2_bm_bist``
named ``u_core.u_bank_array.g_banks.u_bank<n-2>.u_macro`` (section 10.6).

=== =============================================== ===================================
Bit Macro instance                                  Macro
=== =============================================== ===================================
0   ``u_core.u_input_ring.u_ring0.u_macro``         ``RM_IHPSG13_2P_512x32_c2_bm_bist``
1   ``u_core.u_input_ring.u_ring1.u_macro``         ``RM_IHPSG13_2P_512x32_c2_bm_bist``
2   ``u_core.u_bank_array.g_banks.u_bank0.u_macro`` ``RM_IHPSG13_2P_512x32_c2_bm_bist``
3   ``u_core.u_bank_array.g_banks.u_bank1.u_macro`` ``RM_IHPSG13_2P_512x32_c2_bm_bist``
4   none
5   none
6   ``u_core.u_replica_store.u_replica0.u_macro``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
7   ``u_core.u_replica_store.u_replica1.u_macro``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
8   ``u_core.u_twiddle_table.u_twiddle.u_macro``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``
9   ``u_core.u_baq_stats.u_stats.u_macro``          ``RM_IHPSG13_2P_256x32_c2_bm_bist``
10  ``u_core.u_out_buffer.u_outbuf.u_macro``        ``RM_IHPSG13_2P_256x32_c2_bm_bist``
=== =============================================== ===================================

8.3 Procedure
-------------

The engine runs March C- on every selected macro in parallel, in two passes
over 512 addresses (Skiff-BAQ range compressor and coder, section 8.2). It
runs in the bist mode, with ``test_mode`` and ``scan_en`` low and ``clk``
at 115 MHz. A run goes as follows.

1. Clear ENABLE and wait for ``status_busy`` to fall. A start while the
   chip is busy is refused.
2. Shift the instruction MBIST_CTRL (0x8). Shift MBIST_CTRL with the wanted
   SELECT and START at 0, through Update-DR.
3. Shift MBIST_CTRL again with the same SELECT and START at 1. The rising
   TCK edge that leaves Update-DR in this scan loads MBIST_CTRL and starts
   the run.
4. Wait for the run. Its length is fixed and does not depend on the
   selected macros.
5. Shift the instruction MBIST_STATUS (0x9) and scan its 16 bits. Repeat
   the scan until DONE is set, then read RUNNING, REFUSED and FAIL. The
   first capture that shows DONE shows the final FAIL bits.

The engine starts only on a rising edge of START that it sees after its
own reset, which is why START is written low first. Writing SELECT in step
2 lets the engine take the mask with the start: a run that is taken tests
the macros that SELECT named with START, even when a TAP reset follows the
start (specification, section 8.2). The run length is made up of the parts
below, counted in rising ``clk`` edges from the TCK edge that leaves
Update-DR.

=========== ====== ============================================================
Part        Edges  Content
=========== ====== ============================================================
Start       4      two synchronizer stages, the start request, and the edge
                   that takes the start and sets RUNNING
Lead-in     2      fail flags cleared, macro ports handed to BIST
Accesses    10,240 2 passes x 10 operations x 512 addresses
Tail        4      the last read passes to the compare
Exit        2      macro ports handed back; FAIL loaded at the first edge
Done        1      DONE set, RUNNING cleared
=========== ====== ============================================================

A run lasts exactly 10,249 ``clk`` cycles from the edge that takes the
start to the edge that sets DONE. DONE rises on the 10,253rd rising ``clk``
edge after the TCK edge that leaves Update-DR, which is 89.15 us at
115 MHz.

While the BIST runs, BUSY and ``status_busy`` stay low and BIST_RUNNING in
STATUS is set. A table or replica write, or a CONTROL write that sets
ENABLE, is then refused with REFUSED set. A host write that meets an MBIST
start is refused only if that start is taken or the BIST is already
running. The outcome in each cycle is given in the specification
(Skiff-BAQ range compressor and coder, section 6.2).

8.4 Result
----------

The values of MBIST_STATUS mean the following.

======================= ========================================================
MBIST_STATUS            Meaning
======================= ========================================================
0x0000                  no run since reset
0x1000                  run in progress
0x0800                  run complete, every selected macro passed (the expected
                        result)
0x0800 and FAIL bit *n* the macro of bit *n* read back wrong data
REFUSED (bit 13) set    the last start was refused because the chip was busy.
                        REFUSED is set in STATUS as well, and DONE and FAIL
                        keep the result of the run before.
======================= ========================================================

DONE, REFUSED and the FAIL bits are cleared by the next start that is
taken. On the final netlist of release 1.2 a run with all 11 select bits
set passed, and a stuck bit planted in each of the 9 macros in turn set
that macro's FAIL bit alone (``make sim-mbist``, run 032).

8.5 After a run
---------------

A BIST run leaves the contents of every macro undefined. The twiddle table
and each replica in use must be loaded again (section 4.2, steps 4 and 5)
before ENABLE is set.

From release 1.1 of ``skiff_baq`` on, and on every release of
``skiff_baq2``, a run that selects the statistics macro (bit 9) clears the
statistics counts and the previous-line count, so the first line after the
run is coded from its own sums only, as after ``rst_n``. A run without bit
9 keeps the counts, and the next line is coded against the sums of the
line before the run.

On release 1.0 of ``skiff_baq`` the counts survive every run, while the
sums they point to in the statistics macro do not. A run after lines have
been processed must then be followed by a soft reset (CONTROL with
SOFT_RESET and ENABLE at 0), or the first line after the run takes the
previous line's sums from the overwritten macro. Software may issue the
soft reset on every part.

8.6 Parts and releases
----------------------

Software tells the parts and releases apart by the IDCODE part number and
version together. The version alone does not serve, because version 1 of
``skiff_baq`` (release 1.0) needs the soft reset after a BIST run and
version 1 of ``skiff_baq2`` does not. The SPI ID register gives the part
but no version. The values are listed below.

================== ============== =========== ==================================
Part and release   IDCODE         SPI ID      Soft reset after a BIST run
================== ============== =========== ==================================
skiff_baq 1.0      0x15B4_0001    0x5B40_0001 needed
skiff_baq 1.1      0x25B4_0001    0x5B40_0001 not needed
skiff_baq 1.2      0x25B4_0001    0x5B40_0001 not needed
skiff_baq2 1.0     0x15B4_2001    0x5B42_0001 not needed
skiff_baq2 1.1     0x15B4_2001    0x5B42_0001 not needed
================== ============== =========== ==================================

Release 1.2 of ``skiff_baq`` and release 1.1 of ``skiff_baq2`` are
base-layer revisions of the same function. They keep the IDCODE and SPI
ID of the releases before them, so software cannot tell a revision from
the release before it by either register.

An IDCODE with an unlisted part number or version belongs to a later part
or release, whose notes give its rules.

9. Hand-off views
=================

9.1 skiff_baq
-------------

The views of the final database of release 1.2 are listed below, each with
its file. ``make views`` writes them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - View
     - File in ``build/views/``
     - Target
     - Basis and limits
   * - Layout with pad ring, seal ring and fill
     - ``skiff_baq.gds``
     - ``views``
     - Macros are the kit's own layouts
   * - Abstract
     - ``skiff_baq.lef``
     - ``views``
     - Signal pins are Metal5 strips at each pad cell's outer edge, where
       the flow pins the ports. Supply pins are the TopMetal2 bond pads
   * - Netlists
     - ``skiff_baq.v`` (no supplies, no physical-only cells),
       ``skiff_baq_pg.v`` (supplies and every instance)
     - ``views``
     - Macros and pads are black boxes
   * - Timing models, functional mode
     - ``skiff_baq_slow_1p08V_125C.lib``, ``skiff_baq_typ_1p20V_25C.lib``,
       ``skiff_baq_fast_1p32V_m40C.lib``
     - ``views``
     - Written one corner a session from ``skiff_baq_func_model.sdc``
       (``func.sdc`` without the board's drive and load). SRAM timing is
       the kit's abstract Liberty, whose fast view is at -55 C. The
       analog pads carry no arcs, and ``link_clk`` has no usable arc, so
       the link is timed from ``clk``
   * - Parasitics
     - ``skiff_baq_<corner>.spef``
     - ``views``
     - Typical is the nominal extraction. Slow and fast scale capacitance
       by 1.12 and 0.88. No parasitics inside the macros
   * - Constraints as signed off
     - ``skiff_baq_func.sdc``, ``skiff_baq_shift.sdc``,
       ``skiff_baq_bist.sdc``
     - ``views``
     - Copies of the constraints of each mode
   * - Scan description
     - ``skiff_baq_scan.stil``
     - ``scan-description``
     - Section 7
   * - Pinout
     - ``skiff_baq_pinout.csv``
     - ``pinout``
     - Committed as ``doc/pinout/skiff_baq_pinout.csv``; the target fails
       where the committed copy differs

``make views-check`` holds the views to each other. It checks that every
file is present and not empty, and that the LEF, each Liberty file, the
netlist and the pinout give the same ports with the same directions and
widths. The supply pads of the pinout are compared with the LEF's power
pins and the netlist with supplies. ``make signoff`` builds the views and
runs the check.

9.2 skiff_baq2
--------------

``make views-2`` writes the views of ``skiff_baq2`` into
``build/skiff_baq2/views/`` with the scripts, corners and modes of section
9.1. The files carry the part's name in place of ``skiff_baq``
(``skiff_baq2.lef``, ``skiff_baq2_typ_1p20V_25C.lib`` and so on), and the
bases and limits of the table above hold for them. The target reads the
final database and GDS named by ``FINAL_ODB_2`` and ``FINAL_GDS_2``, which
default to the part's flow results, and it writes every view again on each
call. It also writes the scan description (``make scan-description-2``,
section 10.5) and the pinout (``make pinout-2``, section 10.3).

``make views-check-2`` holds the part's views to each other in the same
way as ``make views-check``. ``make views-check-2-bad`` must see it fail on
a copy of the LEF without its first pin and on a copy of the typical
Liberty file with its first input turned into an output.

The views written from the final databases of runs 027 and 032 passed the check.
The session that writes each timing model reports the worst slack of the
functional mode on the views' own parasitics, which agrees with the
sign-off of run 027 as listed below (ns).

========= ================= ================= =================
Corner    Model session,    Sign-off, setup   Model session,
          setup             (run 027)         hold
========= ================= ================= =================
slow      +0.164            +0.163            +0.029
typical   +3.491            +3.491            +0.059
fast      +5.300            +5.300            +0.024
========= ================= ================= =================

The hold slacks equal those of the sign-off. The slow setup slack differs
by less than 1 ps. The model sessions read the views' own extraction of the
final database and the sign-off reads its own parasitics, and the two were
not compared.

Each release of the part carries a digest file,
``release/skiff_baq2-1.1.sha256`` for release 1.1, which ``make
views-digest-2`` writes from the signed-off build once the views pass their
check. It holds the
SHA-256 of every view above, of the scan description and pinout and of the
final database as ODB and DEF, and the versions of OpenROAD, Yosys, KLayout
and ``signoff`` as each prints them. ``make views-digest-check-2`` compares
a build with the digest and fails on any file or tool that differs, is
missing or is not listed. ``make views-digest-check-2-bad`` must see it
fail on a copy of the LEF with one pin direction changed, and on that file
alone. Note that each SPEF carries the time at which it was written, so
views written again give new SPEF digests. The digest of release 1.1 was
written from the build of run 032, and that of release 1.0,
``release/skiff_baq2-1.0.sha256``, from the build of run 031. ``make
views-digest`` and ``make views-digest-check`` do the same for
``skiff_baq`` with ``release/skiff_baq-1.2.sha256``.


10. skiff_baq2
==============

``skiff_baq2`` carries two butterflies and four 256x32 working banks, and
it processes a block in about half the cycles of ``skiff_baq`` at the same
115 MHz core clock. Its pads, ports, registers, modes and host rules are
those of ``skiff_baq``, so the sections above hold for it except where
this section gives its own values. Release 1.1 of the part is signed off
by run 032. Its power, IR, scan and BIST figures come from that run. Its
board timing figures (section 10.4) and the model session figures of
section 9.2 are those of its first full pass (run 027), on the layout of
release 1.0, and were not read again on the layout of release 1.1.

The part is told apart from ``skiff_baq`` by its part number 0x5B42. It
reads IDCODE 0x15B4_2001 and SPI ID 0x5B42_0001 in every release, version
1, and needs no soft reset after a BIST run (section 8.6).

10.1 Throughput
---------------

The second butterfly halves the stage and the multiply, so the rated ADC
rate doubles. The figures of both parts are listed below. The worst block
is the largest BLOCK_CYCLES of the testbench's workload run on the RTL,
with the ADC at the part's rated rate (Skiff-BAQ verification, section 4,
run 032).

=================================== ==================== ====================
Figure                              ``skiff_baq``        ``skiff_baq2``
=================================== ==================== ====================
Rated ADC rate                      6 Msample/s          12 Msample/s
``adc_clk``                         up to 6 MHz          up to 12 MHz
768 samples at the rated rate       14,720 cycles        7,360 cycles
Block budget                        14,400 cycles        7,200 cycles
Worst block (run 032)               12,260 cycles        6,628 cycles
                                    (106.6 us)           (57.6 us)
Margin to the budget                2,140 cycles         572 cycles
=================================== ==================== ====================

The budget of ``skiff_baq2`` lies 160 cycles under the time in which a
block arrives, which leaves the turnaround at the line start (Skiff-BAQ
range compressor and coder, section 10.1). On this part the ADC interface
of section 3.2 is used up to its full 12 MHz, and only samples faster than
12 Msample/s make blocks overrun the ring (section 5).

10.2 Power and supplies
-----------------------

The supply pads are those of ``skiff_baq``. The part's pinout lists five
VDD, five VSS, seven IOVDD and seven IOVSS pads with the names, cells and
sides of section 2. The core ring and mesh are drawn by the same script
over the larger core.

The whole sign-off of run 032 read the power and static IR drop below
on the part's final layout, at the typical corner in the functional mode,
over the butterfly passes of block 2 of the first line of the workload run
(51.3 us) with the ADC at 12 Msample/s.

================== =================== ========== =====
Figure             Value               Limit      Run
================== =================== ========== =====
Workload power     139.7 mW            none       032
IR drop, VDD       0.69% (8.3 mV)      1.6%       032
IR drop, VSS       0.47% (5.6 mV)      1.6%       032
================== =================== ========== =====

10.3 Pinout
-----------

The pinout is ``doc/pinout/skiff_baq2_pinout.csv``, which ``make
pinout-2`` writes from the part's floorplan database. The target fails
where the committed copy differs from a new one, or where a pad's number,
side, name, instance, cell, direction, drive or supply differs from the
pinout of ``skiff_baq``, or where a bond-pad centre does not stand 105 um
inside the 2,581 um die. Every bond-pad centre differs from that of
``skiff_baq``, because the die is 170 um larger. The final database of run
032 gives the same pinout as the floorplan.

10.4 Board timing
-----------------

The part is held to the port budgets of section 3 by the same
constraints. The worst slack of each interface is listed below, read from
the timing reports of the whole sign-off run of run 027 over its three
corners in the functional mode, which the bist mode equals. Each figure is
the worst path that starts or ends at a port of the interface, with the
corner at which it occurs.

================================ ================================ ================ ================
Ports                            Budget at the pins (section 3)   Setup slack      Hold slack
================================ ================================ ================ ================
``adc_data``, ``adc_valid``      valid 16.0 ns and changed 2.0 ns +18.015 ns, slow +2.195 ns, fast
                                 after the launching edge
``link_data``, ``link_valid``    15.0 ns setup and 0.0 ns hold at +9.099 ns, slow  +7.500 ns, slow
                                 ``link_clk``
``jtag_tdi``, ``jtag_tms``       valid 40.0 ns after the falling  +5.639 ns, slow  not listed
                                 TCK edge
``jtag_tdo``                     45.0 ns to the next falling      +44.756 ns, slow +2.217 ns, fast
                                 edge, 0.0 ns hold
``spi_sclk``, ``spi_cs_n``,      8.695 ns to the synchronizer     +7.361 ns, slow  no hold check
``spi_mosi``
``rst_n``                        8.695 ns to the first register   +5.776 ns, slow  no hold check
``status_irq``,                  8.695 ns from the register       +1.461 ns, slow  no hold check
``status_busy``,
``status_error``, ``spi_miso``
================================ ================================ ================ ================

The reports keep the worst path of each endpoint. At the TDI and TMS
registers that path starts at another register, so the hold slack of
``jtag_tdi`` and ``jtag_tms`` is not listed, and neither is any path from
``jtag_trst_n``. The ``rst_n`` figure is the recovery check at the TAP
registers. The least margin at the pins is that of ``status_irq``. In scan
shift (40 ns) the scan inputs on ``adc_data`` hold by +0.205 ns at the fast
corner and the scan outputs on ``link_data`` meet their 20.0 ns budget by
+9.463 ns at the slow corner.

10.5 Scan
---------

The scan description is ``build/skiff_baq2/views/skiff_baq2_scan.stil``,
which ``make scan-description-2`` writes from the final database. Its
form, test setup, pins and waveform table are those of section 7. The
chains of the final layout of release 1.1 (run 032) are listed below from
the description. They hold 6,102 scan registers, against 4,749 on
``skiff_baq``.

======== ==================== =================== ======
Chain    Scan-in              Scan-out            Length
======== ==================== =================== ======
chain0   ``adc_data[0]``      ``link_data[0]``       762
chain1   ``adc_data[1]``      ``link_data[1]``       763
chain2   ``adc_data[2]``      ``link_data[2]``       763
chain3   ``adc_data[3]``      ``link_data[3]``       763
chain4   ``adc_data[4]``      ``link_data[4]``       762
chain5   ``adc_data[5]``      ``link_data[5]``       763
chain6   ``adc_data[6]``      ``link_data[6]``       763
chain7   ``adc_data[7]``      ``link_data[7]``       763
======== ==================== =================== ======

On the final netlist of run 032 the eight chains shifted a 0011 pattern and
a walking one through every described cell at 25 MHz (``make
sim-scan-2``). A scan load of the longest chain takes 763 ``clk`` cycles,
30.52 us at 25 MHz, against 594 cycles (23.76 us) on ``skiff_baq``.

10.6 Memory BIST
----------------

The TAP, instructions and procedure of section 8 hold unchanged, and every
select bit has a macro. The macros and the stuck bits that the netlist
check plants in each, one at a time, are listed below.

=== =============================================== =================================== ===== ======================
Bit Macro instance                                  Macro                               Words Stuck bit planted
                                                                                              (word, bit, value)
=== =============================================== =================================== ===== ======================
0   ``u_core.u_input_ring.u_ring0.u_macro``         ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 512   0, 0, 1
1   ``u_core.u_input_ring.u_ring1.u_macro``         ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 512   511, 31, 0
2   ``u_core.u_bank_array.g_banks.u_bank0.u_macro`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256   165, 17, 1
3   ``u_core.u_bank_array.g_banks.u_bank1.u_macro`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256   255, 6, 0
4   ``u_core.u_bank_array.g_banks.u_bank2.u_macro`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256   0, 31, 1
5   ``u_core.u_bank_array.g_banks.u_bank3.u_macro`` ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256   128, 0, 0
6   ``u_core.u_replica_store.u_replica0.u_macro``   ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 512   256, 63, 1
7   ``u_core.u_replica_store.u_replica1.u_macro``   ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 512   255, 0, 0
8   ``u_core.u_twiddle_table.u_twiddle.u_macro``    ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 256   90, 37, 1
9   ``u_core.u_baq_stats.u_stats.u_macro``          ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256   255, 31, 0
10  ``u_core.u_out_buffer.u_outbuf.u_macro``        ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 256   0, 1, 1
=== =============================================== =================================== ===== ======================

The engine sweeps 512 addresses in every March element. A 256-word macro
takes part at addresses 0 to 255 only and is idle above them, so the
stuck bits of the four banks lie at words 0 to 255, and the run length is
that of ``skiff_baq``. DONE rises on the 10,253rd rising ``clk`` edge
after the TCK edge that leaves Update-DR on both parts, a limit that the
testbench checks and that held on both in run 032 (Skiff-BAQ verification,
sections 3 and 4). That is 89.15 us at 115 MHz, and 410.1 us if the tester runs
``clk`` at the 25 MHz of scan shift. On the final netlist of run 032 a run
with every select bit set passed, and a stuck bit in each of the 11 macros
set that macro's FAIL bit alone (``make sim-mbist-2``, at 115 MHz only).
