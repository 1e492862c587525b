=====================
Skiff-BAQ interface
=====================

1. Ports
========

Every digital port has its own pad. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. The pads of each interface are listed
below.

================== ====== ===== ====================================================
Port               Dir    Edge  Function
================== ====== ===== ====================================================
``clk``            in     S     core clock, 115 MHz
``rst_n``          in     S     chip reset, active low
``adc_clk``        in     W     ADC forwarded clock, up to 12 MHz
``adc_data[11:0]`` in     W     I on the falling edge, Q on the next rising edge;
                                scan inputs on bits 7:0 in shift mode
``adc_valid``      in     W     sample qualifier, taken on the falling edge
``link_clk``       out    E     forwarded clock, ``clk`` divided by 4
``link_data[7:0]`` out    E     link bytes, one frame of 632 bytes a block;
                                scan outputs in shift mode
``link_valid``     out    E     byte qualifier
``spi_sclk``       in     S     SPI clock, mode 0
``spi_cs_n``       in     S     SPI chip select, active low
``spi_mosi``       in     S     SPI data in
``spi_miso``       out    S     SPI data out
``jtag_tck``       in     S     test clock, up to 10 MHz
``jtag_tms``       in     S     test mode select
``jtag_tdi``       in     S     test data in
``jtag_tdo``       out    S     test data out, changes on the falling edge of TCK
``jtag_trst_n``    in     S     test reset, active low
``status_irq``     out    N     interrupt, see IRQ_ENABLE
``status_busy``    out    N     the BUSY bit of STATUS
``status_error``   out    N     REFUSED or OVERRUN set in STATUS
``test_mode``      in     N     test mode; low in operation
``scan_en``        in     N     scan shift enable; low in operation
``mon_dose``,      analog N, E  analog group at the northeast corner; the core does
``mon_temp``,                   not use them
``mon_ref``,
``mon_bias``
================== ====== ===== ====================================================

The status outputs and ``spi_miso`` come from registers beside their pads.
They are read asynchronously by the host, which sees every change within one
core period of its register.

Each processed block sends one frame on the link: a header word, a
configuration word with the THRESHOLD fractions and the FFT halvings that
the block was processed with, and for each of its twelve BAQ blocks a scale
word with the sum ``S`` of its thresholds followed by 12 code words. The
158 words are sent most significant byte first while ``link_valid`` stays
high (specification, sections 4.3 and 5).

2. Configuration registers
==========================

The registers are 32 bits wide and are reached over SPI (specification,
section 6.1). Reserved bits read as zero and ignore writes. Reads of an
undefined address return zero, and writes to it are ignored. The register
map is as follows.

======= ================ ====== ============== =========================================
Address Name             Access Reset          Fields
======= ================ ====== ============== =========================================
0x00    ID               RO     by part        part identifier (section 3.1)
0x01    CONTROL          RW     0x0000_0000    [0] ENABLE, [1] REPLICA_SELECT,
                                               [2] SOFT_RESET (write 1, reads 0)
0x02    LINE_BLOCKS      RW     0x0000_000A    [3:0] blocks per line, 1 to 10
0x03    FFT_SCALE        RW     0x0000_03FF    [9:0] FORWARD, [25:16] INVERSE
0x04    THRESHOLD        RW     0x008C_5428    [7:0] F1, [15:8] F2, [23:16] F3
0x05    STATUS           RO/W1C 0x0000_0000    [0] BUSY, [1] BIST_RUNNING (read only);
                                               [8] REFUSED, [9] OVERRUN, [10] LINE_DONE
                                               (sticky, write 1 to clear)
0x06    OVERRUN_COUNT    RO     0x0000_0000    [15:0] dropped blocks, saturating;
                                               any write clears it
0x07    TABLE_ADDR       RW     0x0000_0000    [9:0] WORD, [13:12] TARGET
0x08    TABLE_DATA       WO     n/a            two writes per table word
0x09    IRQ_ENABLE       RW     0x0000_0000    [0] ERROR, [1] LINE_DONE
0x0A    LINE_COUNT       RO     0x0000_0000    [15:0] lines started since ``rst_n``
0x0B    BLOCK_CYCLES     RO     0x0000_0000    [15:0] cycles of the last processed block
0x0C    LOAD_CYCLES      RO     0x0000_0000    [15:0] load phase of the last block
0x0D    FORWARD_CYCLES   RO     0x0000_0000    [15:0] forward phase of the last block
0x0E    MULTIPLY_CYCLES  RO     0x0000_0000    [15:0] multiply phase of the last block
0x0F    INVERSE_CYCLES   RO     0x0000_0000    [15:0] inverse phase of the last block
0x10    CODING_CYCLES    RO     0x0000_0000    [15:0] coding phase of the last block
0x11    PASS_LATENCY     RO     0x0000_0000    [7:0] forward, [15:8] multiply, [23:16] inverse
======= ================ ====== ============== =========================================

CONTROL
    Setting ENABLE starts processing at the next line start. Only a change
    of ENABLE from 0 to 1 sets it, and a write of 1 while it is set changes
    REPLICA_SELECT alone. Clearing it lets the block in flight finish and
    its frame leave, and no new block is taken. Writing SOFT_RESET with 1 starts the soft reset
    (specification, section 7.2). A CONTROL write that sets ENABLE while
    BIST runs, or in the cycle in which an MBIST start is taken, is refused
    as a whole (specification, section 6.2).

LINE_BLOCKS
    A write of 0 or of 11 to 15 is refused.

FFT_SCALE
    Bit ``s`` of FORWARD halves the results of the forward stage with stage
    bit ``s``, and bit ``s`` of INVERSE those of the inverse stage.

THRESHOLD
    ``F_i / 64`` is the fraction of the mean component magnitude at which
    threshold ``i`` lies (specification, section 4.2). The reset values
    (40, 84, 140) place the thresholds of an 8-level quantizer for a
    Gaussian signal.

STATUS
    BUSY is the state of ``status_busy``. REFUSED is set by every refused
    write or MBIST start, OVERRUN by every dropped block, and LINE_DONE
    when the last block of a line has been coded. ``status_error`` is
    REFUSED or OVERRUN. Writing 1 to a sticky bit clears it, and an event
    in the same cycle as the clearing write leaves the bit set. A line that
    ends early, or whose last block is dropped, does not set LINE_DONE.
    BUSY, and so ``status_busy``, stays low during a BIST run, which
    BIST_RUNNING reports.

OVERRUN_COUNT
    Any write clears the count. An overrun in the cycle of a clearing write
    leaves the count at 1.

TABLE_ADDR and TABLE_DATA
    TARGET selects the twiddle table (0), replica 0 (1) or replica 1 (2).
    A write of TABLE_ADDR also sets the next TABLE_DATA write to be the low
    half. The first TABLE_DATA write gives bits 31:0 of the 64-bit word,
    and the second gives bits 63:32 and writes the word to WORD of TARGET.
    WORD is taken modulo the table size, and then increments, modulo 256
    for the twiddle table and 512 for a replica. A word is taken or refused
    at its second write, and every TABLE_DATA write moves to the other
    half, a refused one too. A refused word (specification, section 6.2) is
    not written, WORD stays and REFUSED is set. A word for TARGET 3 is
    ignored without setting REFUSED. Words can be streamed as a burst of
    TABLE_DATA writes in one SPI frame. TABLE_DATA reads as zero, and a
    read does not change which half the next write gives.

IRQ_ENABLE
    ``status_irq`` is high while ERROR is set and REFUSED or OVERRUN is
    set, or while LINE_DONE is set in both registers.

LINE_COUNT and BLOCK_CYCLES
    LINE_COUNT counts line starts taken while ENABLE is set. BLOCK_CYCLES
    holds the cycles from the start of the last block's load to its last
    coded word.

Phase counters
    The phase registers hold the cycles that the last processed block spent
    in each phase. A phase runs from its first request to the first request
    of the next phase, so its turnaround is counted in it, and the coding
    phase ends with the last coded word. PASS_LATENCY holds, for the first
    stage of each pass of the last block, the cycles from the first read
    request to the first write request of the butterfly pipeline. Each
    field of PASS_LATENCY reads 12.

3. Test access registers
========================

The instruction register is 4 bits wide and captures ``4'b0101``. After
reset it holds IDCODE. Unlisted codes select BYPASS. The instructions are
these.

======= =============== ====== ==============================================
Code    Instruction     Length Data register
======= =============== ====== ==============================================
0x1     IDCODE          32     see section 3.1
0x8     MBIST_CTRL      12     [10:0] macro select, [11] START
0x9     MBIST_STATUS    16     [10:0] FAIL, [11] DONE, [12] RUNNING,
                               [13] REFUSED, [15:14] zero
0xF     BYPASS          1      zero
======= =============== ====== ==============================================

MBIST_CTRL is updated at Update-DR. A run starts on a rising edge of START
that the engine sees after its own reset, if the chip is not busy and BIST
is not running. Else it is refused, REFUSED is set in MBIST_STATUS and
STATUS, and no host write is refused for it. REFUSED in MBIST_STATUS clears
at the next start that is taken. MBIST_STATUS is
captured at Capture-DR. FAIL bits are valid once DONE is set and are
cleared at the next start. Bits of the macro select and of FAIL follow this
order: ``ring0``, ``ring1``, ``bank0`` to ``bank3``, ``replica0``,
``replica1``, ``twiddle``, ``stats``, ``outbuf``. Bits 4 and 5 depend on
the part (section 4).

3.1 Identity
------------

The two parts, ``skiff_baq`` and ``skiff_baq2``, share this interface and
differ in identity. IDCODE holds the version in bits 31:28, the part number
in bits 27:12, the manufacturer 0x000 in bits 11:1 and 1 in bit 0. The SPI
ID register holds the part number in bits 31:16 and 0x0001 in bits 15:0.
The part number and the version together name a part and release, as the
table below gives.

================== ============ ======= ============== ==============
Part and release   Part number  Version IDCODE         ID register
================== ============ ======= ============== ==============
skiff_baq 1.0      0x5B40       1       0x15B4_0001    0x5B40_0001
skiff_baq 1.1      0x5B40       2       0x25B4_0001    0x5B40_0001
skiff_baq 1.2      0x5B40       2       0x25B4_0001    0x5B40_0001
skiff_baq2 1.0     0x5B42       1       0x15B4_2001    0x5B42_0001
skiff_baq2 1.1     0x5B42       1       0x15B4_2001    0x5B42_0001
================== ============ ======= ============== ==============

The version is not unique across parts. Release 1.0 of ``skiff_baq`` needs
a soft reset after a BIST run that selects the statistics macro, and
``skiff_baq2`` does not, although both are version 1. Release 1.2 of
``skiff_baq`` and release 1.1 of ``skiff_baq2`` are base-layer revisions
that keep the identity of the releases before them, so neither register
tells a revision from the release before it.


4. Parts
========

Both parts are built from ``skiff_core`` with the parameter
``BUTTERFLIES``, which is 1 in the top ``skiff_baq`` and 2 in the top
``skiff_baq2`` (Skiff-BAQ range compressor and coder, section 10). Each top
also sets the identity parameters ``IDCODE`` and ``CHIP_ID``. The ports,
the register map, the TAP instructions and the frame are the same on both
parts. The values that differ are listed below, each under the
``BUTTERFLIES`` count it holds for, with the unit or parameter it is read
from.

=============================== ======================= ======================= ===============================
Item                            ``BUTTERFLIES`` = 1     ``BUTTERFLIES`` = 2     Read from
                                (``skiff_baq``)         (``skiff_baq2``)
=============================== ======================= ======================= ===============================
IDCODE                          0x25B4_0001             0x15B4_2001             ``IDCODE`` of the top
                                (releases 1.1 and 1.2)  (releases 1.0 and 1.1)
ID register                     0x5B40_0001             0x5B42_0001             ``CHIP_ID`` of the top
Working banks                   two 512x32 macros       four 256x32 macros      ``bank_array``, two banks a
                                                                                butterfly
MBIST_CTRL select and           no macro, FAIL reads    ``bank2`` and ``bank3`` ``bank_array`` (``g_banks``)
MBIST_STATUS FAIL, bits 4 and 5 zero
Stage of the forward and        512 cycles              256 cycles              ``fft_ctrl``
inverse passes
FORWARD_CYCLES and              5,120 to 5,280          2,560 to 2,720          ``fft_ctrl``, 10 stages and
INVERSE_CYCLES                                                                  their turnarounds
MULTIPLY_CYCLES                 1,024 to 1,040, one     512 to 528, two bins    ``fft_ctrl``
                                bin a cycle             a cycle
BLOCK_CYCLES at the rated rate  at most 14,400          at most 7,200           block budget (specification,
                                                                                section 10)
Rated ADC rate                  6 Msample/s             12 Msample/s            specification, section 10
                                (``adc_clk`` up to      (``adc_clk`` up to
                                6 MHz)                  12 MHz)
=============================== ======================= ======================= ===============================

LOAD_CYCLES, CODING_CYCLES, PASS_LATENCY, the table sizes of TABLE_ADDR and
the MBIST run length are the same on both parts. The ranges of the phase
registers are those that the testbench checks (Skiff-BAQ verification,
section 3). With two butterflies ``skiff_core`` registers the pass and scale
once before they reach both butterflies. This changes no cycle count,
because the first read of a stage comes one cycle after the decode changes.
