=====================================
Skiff-BAQ range compressor and coder
=====================================

1. Design
=========

Skiff-BAQ range-compresses the echo of one SAR receive channel and codes it
for the downlink. Complex 12-bit samples arrive from the ADC at up to
12 Msample/s. They are cut into 1,024-sample overlap-save blocks, and each
block is transformed, multiplied by a replica spectrum and transformed back.
The 768 valid outputs of each block are coded to 3-bit I and 3-bit Q by a
block-adaptive quantizer (BAQ) and leave over an 8-bit forwarded-clock link.

The chip is one flat level, ``skiff_baq``, in IHP SG13G2 with a 68-pad ring.
It holds about 31,000 standard cells and 9 SRAM macros. The core clock is
115 MHz (period 8.695 ns). A second, pin-compatible part, ``skiff_baq2``,
is built from the same RTL with two butterflies and 11 macros for the full
12 Msample/s (section 10).

The units below are listed in the order of the data flow.

============== ===================== ==================================================
Unit           Module                Function
============== ===================== ==================================================
ADC receiver   ``adc_rx``            DDR capture on ``adc_clk``, 8-entry FIFO into ``clk``
Input ring     ``input_ring``        1,024-sample ring, line and block framing, load
FFT sequencer  ``fft_ctrl``          pass and stage sequence, addresses, bank mapping
Working banks  ``bank_array``        four 256x32 macros with read and write crossbars
Butterfly      ``butterfly``         radix-2 butterfly around the multiplier ``cmul``
Twiddle table  ``twiddle_table``     256x64 macro, two twiddles a word
Replica store  ``replica_store``     two 512x64 macros, two bins a word
BAQ statistics ``baq_stats``         magnitude sums per BAQ block, two lines
BAQ coder      ``baq_coder``         thresholds, 3-bit codes, packing, frame header
Output buffer  ``out_buffer``        256x32 macro between coder and link
Link           ``link_tx``           byte serializer and forwarded clock
Host interface ``spi_slave``,        SPI slave oversampled on ``clk``, registers,
               ``cfg_regs``          table and replica loading
Test access    ``jtag_tap``,         IEEE 1149.1 TAP, March C- engine for all macros
               ``mbist_ctrl``
============== ===================== ==================================================

The sizing parameter ``BUTTERFLIES`` of ``skiff_core`` is 1 or 2. With 2,
two butterflies run each cycle over four 256x32 working banks. With 1, one
butterfly runs over two 512x32 banks, the block takes about twice as long
and the ADC sample rate must be halved. ``skiff_baq`` builds 1 (section 9)
and ``skiff_baq2`` builds 2 (section 10).

2. Sample path
==============

2.1 ADC capture
---------------

The ADC sends I and Q in two's complement on ``adc_data[11:0]`` with a
forwarded clock. I is captured on the falling edge of ``adc_clk`` together
with ``adc_valid``, and Q on the next rising edge. The pair forms one
sample when ``adc_valid`` was high at the falling edge. Samples cross into
``clk`` through an 8-entry FIFO with Gray-coded pointers. The core reads
every entry within four ``clk`` cycles, so the FIFO never fills at the
rated sample rate.

2.2 Lines
---------

A line is the run of samples taken while ``adc_valid`` stays high. The
first sample of a run is marked in the FIFO, so the line start crosses into
``clk`` with the sample itself. After ``rst_n``, after a soft reset and
after ENABLE is set, samples are discarded until ``adc_valid`` has been
seen low and then high. A line is therefore never entered in its middle.
A run is entered if ENABLE is set and no soft reset is under way at the
``clk`` edge at which its first sample leaves the ADC FIFO, and a soft
reset under way at the edge before it, which reads the FIFO, discards the
sample as well. That edge is the fourth rising ``clk`` edge after the
``adc_clk`` rise that follows the one capturing the sample's Q: two edges
of the write pointer's synchronizer, the read into the FIFO's output
register, and the edge at which the ring takes the sample. The count holds
for an ``adc_clk`` rise at least a setup time ahead of a ``clk`` edge, and
a rise closer to the edge may add one edge.

The line length is LINE_BLOCKS blocks (1 to 10), latched at the first
sample of the line together with REPLICA_SELECT. Samples of the run beyond
LINE_BLOCKS x 768 are discarded. If the run ends or a new run starts before
a block is complete, the incomplete block is discarded. A run shorter than
one block is still a line. Line starts taken while ENABLE is set are
numbered from 0 after ``rst_n`` (LINE_COUNT), the soft reset keeps the
number, and the line parity is bit 0 of it.

2.3 Blocks and the ring
-----------------------

Block ``k`` of a line (``k`` from 0) covers the line samples
``768k - 256`` to ``768k + 767``. Samples before the line start are zero,
so each line begins with 256 zero samples in place of the overlap. Block
``k`` is ready when line sample ``768k + 767`` has been written to the ring.

The ring holds 1,024 samples in two 512x32 macros (``ring0`` holds even ring
positions, ``ring1`` odd). A ring word holds one sample as
``{8'h00, I[11:0], Q[11:0]}``. A ready block is loaded into the working
banks at two samples a cycle, oldest first, while new samples keep arriving.
The load must start within a few cycles of the block becoming ready,
because the next sample overwrites the block's oldest one.

A block that becomes ready while the previous block is still being processed
(loaded, transformed or coded) is dropped. OVERRUN is set, OVERRUN_COUNT is
incremented, and the line goes on with its next block. A dropped block sends
no frame.

2.4 Working format
------------------

Bank words hold one complex value as ``{re[15:0], im[15:0]}`` in two's
complement. A loaded sample becomes ``re = I * 4`` and ``im = Q * 4``
(sign-extended), which leaves two bits of headroom above the 12-bit sample.

Word ``n`` (10 bits) lies in bank ``{parity(n), n[9]}`` at row ``n[8:1]``,
where ``parity(n)`` is the exclusive OR of the ten bits of ``n``. With one
butterfly, word ``n`` lies in bank ``parity(n)`` at row ``n[9:1]``.

3. Block processing
===================

3.1 Sequence
------------

A block is loaded, run through the forward transform, multiplied in place by
the selected replica spectrum, run through the inverse transform and coded.
FFT_SCALE and THRESHOLD are latched when the load starts, so a
configuration write during a block takes effect at the next block. A write
taken at an edge before the one that starts the load applies to that block,
and a write taken at that edge or later to the next block.

The forward transform is a decimation-in-frequency FFT with natural order in
and bit-reversed order out. Its stages are taken in the order of the stage
bit ``s`` = 9, 8, ..., 0. The inverse transform is a decimation-in-time FFT
with bit-reversed order in and natural order out, with stage bits
``s`` = 0, 1, ..., 9. A stage pairs word ``n`` (bit ``s`` clear) with word
``n + 2^s`` and uses the twiddle exponent

    e(n, s) = (n mod 2^s) * 2^(9-s)

With two butterflies, the two butterflies of a cycle differ in bit ``t``,
where ``t = 9`` for ``s < 9`` and ``t = 0`` for ``s = 9``. The four words
then lie in four different banks.

3.2 Arithmetic
--------------

Twiddles and replica coefficients are 16-bit two's complement numbers with
14 fraction bits (1.0 is 16,384). Twiddle ``e`` is
``W(e) = round(16384 * exp(-j * 2 * pi * e / 1024))`` as loaded by the host,
and the inverse transform uses its conjugate. The host may load any 16-bit
values, and the arithmetic below holds for them. Every result is rounded and
saturated in the same way. For a wide integer ``x`` and a shift ``h``:

    r(x, h) = saturate16(floor((x + 2^(h-1)) / 2^h))   for h > 0
    r(x, 0) = saturate16(x)

where ``saturate16`` limits to -32,768 and 32,767. Complex products are
exact (``(ar*br - ai*bi) + j(ar*bi + ai*br)``), and rounding applies to the
real and imaginary parts separately. With ``f`` the FFT_SCALE bit of the
stage (FORWARD for the forward transform, INVERSE for the inverse), a
butterfly on words ``a`` (lower index) and ``b`` computes:

============ ============================================ ============================================
Pass         Lower word result                            Upper word result
============ ============================================ ============================================
Forward      ``r(a + b, f)``                              ``r((a - b) * W(e), 14 + f)``
Multiply     ``r(a * H, 14)``                             (one word per multiply)
Inverse      ``r(a * 2^14 + b * conj(W(e)), 14 + f)``     ``r(a * 2^14 - b * conj(W(e)), 14 + f)``
============ ============================================ ============================================

In the multiply pass, position ``n`` is multiplied by the replica
coefficient ``H`` stored for it. Replica word ``w`` holds the coefficient for
position ``2w`` in bits 31:0 and for position ``2w + 1`` in bits 63:32, each
as ``{re[15:0], im[15:0]}``.
Because the forward transform leaves position ``n`` holding frequency bin
``bitreverse10(n)``, the host stores the coefficient of bin
``bitreverse10(n)`` for position ``n``. Twiddle word ``w`` holds ``W(2w)`` in
bits 31:0 and ``W(2w + 1)`` in bits 63:32, each as ``{re[15:0], im[15:0]}``.

3.3 Schedule
------------

The schedule below holds the 7,200-cycle block budget with two butterflies.
A stage starts only after the previous stage's last write (the turnaround).
The butterfly pipeline has 12 cycles from read address to write in every
pass, which is the bound that PASS_LATENCY reports against.

================================================ ==========
Phase                                            Cycles
================================================ ==========
Load, 1,024 words at 2 a cycle                   512
Forward transform, 10 stages of 256 cycles       2,560
Replica multiply, 1,024 bins at 2 a cycle        512
Inverse transform, 10 stages of 256 cycles       2,560
Turnarounds, 22 of about 12 cycles               264
Coding, 768 words at 4 a cycle, with flush       about 250
Total                                            about 6,660
================================================ ==========

A block brings 768 new samples, which take 7,360 core cycles at
12 Msample/s, so the engine is idle for about 700 cycles of each block
period. With one butterfly each stage takes 512 cycles and the multiply
1,024, so a block takes about 12,300 cycles, and the sample rate is halved
(section 9). BLOCK_CYCLES reports the cycles from the start of the load to the
last coded word of the last block.

4. Block-adaptive quantizer
===========================

4.1 Statistics
--------------

Outputs 256 to 1023 of a block are valid. They form twelve BAQ blocks of 64
samples, and BAQ block ``j`` of block ``k`` has the line index
``b = 12k + j`` (0 to 119). The magnitude of an output sample is
``|re| + |im|``. Magnitudes are summed per BAQ block into the ``stats``
macro at entry ``{line parity, b[6:0]}`` while the last inverse stage writes
its results. Each sum is an unsigned 24-bit number.

For each line parity a count of BAQ blocks written is kept. It is cleared
when a line of that parity starts, by ``rst_n``, by the soft reset and,
from release 1.1, while a BIST run owns the statistics macro. It grows by
12 when a block of the line has been summed, as long as no earlier block of
the line was dropped, so it always counts a run of valid entries from the
line start. A block belongs to the line whose samples it holds. A line of
the same parity that starts while the block is in flight takes the count
over, and the block does not count for it. Each block uses the count of the other parity as it
stood when its load started, so a line that starts while the previous
line's last block is still in flight does not change that block's coding.
That copy, the previous-line count, is cleared with the counts.

A BIST run that selects the statistics macro overwrites every sum. In
release 1.1 the counts of both parities and the previous-line count are
held at zero while the BIST enable register of the macro's port A wrapper
is set, which is exactly the time that BIST owns the macro. The first line
after such a run is then coded from its own sums only, as after ``rst_n``.
A run that leaves the statistics macro out keeps the counts. Release 1.0
keeps the counts through every run, so on a 1.0 part the host must follow
a run that selects the statistics macro by a soft reset.

The statistics loop is one cycle long: a registered read of the entry, a
24-bit add into the write-data register, and a forwarding path from that
register back into the adder. Because the macro reads at one edge, the read
register loads at the next, the sum loads the write-data register at the
third and the macro writes at the fourth, an update must not read an entry
that is written at the same edge or later. Updates of one entry therefore
come in runs of four on consecutive cycles, where each update after the
first takes the running sum from the write-data register. An update that
does not forward comes at least four cycles after the previous update of
its entry, so no entry is updated again two or three cycles after an
update.

4.2 Thresholds and codes
------------------------

When the last inverse stage is complete, each BAQ block is coded from its
sum ``S_cur`` and, where it exists, the previous line's sum ``S_prev`` of
the same index ``b``. The previous sum exists when ``b`` is below the count
of the other parity. Then

    S = S_cur + S_prev, otherwise S = 2 * S_cur

    T_i = floor(S * F_i / 2^14)   for i = 1, 2, 3

where ``F_i`` are the THRESHOLD fields. ``S / 256`` is the mean magnitude of
one component, so ``F_i / 64`` is the fraction of that mean. Each component
``x`` of a sample gets a 3-bit code ``{sign, m}``, where the sign is 1 for
``x < 0`` and, with ``|x|`` taken as a 17-bit number, the magnitude
index is as follows.

::

    m = 3 if |x| >= T_3, else 2 if |x| >= T_2, else 1 if |x| >= T_1, else 0

A sample's code is ``{code(re), code(im)}``, six bits.

4.3 Frames
----------

Each processed block sends one frame of 632 bytes, written into the output
buffer as 158 32-bit words with the first byte in bits 31:24. The frame
holds a header word, a configuration word and, for each of the twelve BAQ
blocks in order, a scale word followed by the codes of the block's 64
samples in 12 code words. Four samples make three bytes: their codes,
first sample first, are concatenated into 24 bits and sent most significant
byte first.

The words of a frame are as follows.

==================== ============== ==============================================
Word                 Name           Content
==================== ============== ==============================================
0                    header         ``{8'hA5, line[7:0], block[3:0], 3'b000,
                                    replica, P[7:0]}``
1                    configuration  ``{F1[7:0], F2[7:0], F3[7:0], HF[3:0],
                                    HI[3:0]}``
2 + 13j              scale          ``{j[3:0], 4'b0000, S[23:0]}``
3 + 13j to 14 + 13j  codes          samples 64j to 64j + 63 of the valid outputs
==================== ============== ==============================================

The index ``j`` of a BAQ block runs from 0 to 11. In the header, ``line`` is
the line number, ``block`` the block index, ``replica`` the replica select
and ``P`` the number of the block's BAQ blocks coded with a previous sum
(0 or 12). ``F1`` to ``F3`` are the THRESHOLD fields and ``HF`` and ``HI``
the numbers of set bits in FORWARD and INVERSE of FFT_SCALE, all as latched
when the block's load started, so they are the values that the block was
processed and coded with. ``S`` is the sum of section 4.2 from which the
BAQ block's thresholds were computed.

A receiver computes each BAQ block's thresholds exactly from these words
as ``T_i = floor(S * F_i / 2^14)``, whatever configuration writes or resets
came between frames. The scaling stages of a block divide its outputs by
``2^(HF + HI)``, so a receiver can bring BAQ blocks processed with different
FFT_SCALE settings to one level. The frame does not show a replica that the
host loaded again, or a stage that saturated, so the host keeps its own
record of replica loads. Where FFT_SCALE changed between two lines, ``S`` of
the second line mixes the two settings through the previous sum, so it
sets the thresholds exactly but is not a clean measure of that block's own
level.

The coder writes the header when the frame starts, the configuration word
in the next cycle, and each scale word in the cycle in which the first
group of four samples of its BAQ block is coded. That cycle writes no code
word, because four groups make only three code words, so the buffer's write
port never takes two words in one cycle. A read of a group is issued only
while the buffer has at least 12 free words. At most eight groups lie
between a read and its buffer write, and they give at most seven words (six
code words and one scale word). The buffer never holds more than one frame
in operation, because a frame leaves in 2,528 cycles and frames are at
least a block time apart (section 3.3). The space gate and the stall are a
safeguard that normal operation does not reach.

5. Output link
==============

The link sends bytes on ``link_data[7:0]`` with ``link_valid`` and the
forwarded clock ``link_clk``, which runs at a quarter of ``clk`` whenever the
chip is out of reset. ``link_clk`` runs on through the soft reset. ``link_clk`` is high for two core cycles and low for
two. Data and ``link_valid`` change only at the core edge one cycle after
``link_clk`` rises, so the receiver samples them on the rising edge of
``link_clk`` with 26.1 ns of setup and 8.7 ns of hold before pad and board
effects. Bytes of the buffer are sent back to back. While ``link_valid`` is
low, ``link_data`` is zero. A frame takes 2,528 core cycles. ``link_valid``
stays high from the first byte of a frame to its last, because the coder
writes words faster than the link sends them, and it falls between frames,
which lie a block time apart. A frame whose ``link_valid`` falls before its
632nd byte was cut by a reset and is incomplete.

6. Host interface
=================

6.1 SPI
-------

The SPI slave samples ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` through
two-stage synchronizers on ``clk``. It uses mode 0 (SCLK low at rest, MOSI
sampled on the rising edge), most significant bit first. The SCLK high and
low times must each be at least four ``clk`` periods (SCLK up to
14.3 MHz), and ``spi_cs_n`` must be high for at least four ``clk`` periods
between frames. ``spi_cs_n`` falls at least four ``clk`` periods before the
first SCLK rise, and rises no earlier than the last SCLK fall. A rise of
SCLK in the cycle in which the frame start is seen is lost.

A frame starts when ``spi_cs_n`` falls. The first byte is the command
``{write, address[6:0]}``, where write is 1 for a write. Each following
32-bit word is a write of that register, or a read of it, so a frame can
carry a burst to one address. A partial word at the end of a frame is
discarded. MOSI is ignored during the data words of a read. A read returns
the register as it stands before the fourth rising ``clk`` edge after the
SCLK rise of the command's last bit (in a burst, of the previous word's
last bit), the edge at which a write would be taken. ``spi_miso`` is zero
outside the data words of a read, and zero from the third rising ``clk``
edge after ``spi_cs_n`` rises. It changes
at the fourth to sixth rising ``clk`` edge after each rising edge at the
``spi_sclk`` pin (pad delays not counted) and holds until the next, so the
host samples it on the rising edge. The first data bit is
presented after the eighth rising edge.

6.2 Registers and refusals
--------------------------

The register map is given in the interface description. A write that the
chip refuses leaves its target unchanged and sets REFUSED. Requests that can
meet on one resource have these outcomes.

======================================================= ==============================================
Case                                                    Outcome
======================================================= ==============================================
Twiddle write while busy                                refused
Replica write to the replica of the running line or of  refused
the block in flight, or to the one REPLICA_SELECT
names, while busy
Replica write to the other replica while busy           accepted, used from the next line
MBIST start while busy                                  refused; REFUSED in STATUS and in MBIST_STATUS;
                                                        host writes in the start's decision cycle are
                                                        taken as though no start had come
MBIST start and a write that sets ENABLE, ENABLE clear  see the table below; exactly one is taken
Table or replica write, or ENABLE set, while BIST runs  refused; a BIST run leaves every macro's
                                                        contents undefined, so tables are loaded again
Statistics counts during a BIST run                     cleared while the run owns the statistics
                                                        macro (release 1.1); kept by a run without it
Ring overrun                                            block dropped, OVERRUN set, count incremented
Output buffer full                                      the coder stalls
Output buffer write port                                header, configuration, scale and code words
                                                        in frame order, one a cycle; a scale word takes
                                                        the free slot of its BAQ block's first group
Statistics update to an entry in flight                 runs of four, forwarded from the write-data
                                                        register; no repeat at distance 2 or 3
Configuration write during a block                      FFT_SCALE and THRESHOLD at the next block,
                                                        LINE_BLOCKS and REPLICA_SELECT at the next line
======================================================= ==============================================

The chip is busy while ENABLE is set, while a block is in flight (from the
load to its last coded word) and while the link has bytes to send.

A line's replica stays in use until its last block has been coded. A
write to it is refused at every edge from the line's start up to that
block's last coded word, including the edge that starts the load of the
block, whatever REPLICA_SELECT names by then.

An MBIST start is decided in one ``clk`` cycle, the decision cycle ``D``,
which is the cycle after the start request has passed its synchronizer
(section 8.2). The state of the chip during ``D`` decides, so a host write
taken at the edge that ends ``D - 1`` already counts. The start is taken if
ENABLE is clear, no block is in flight, the link is idle and BIST is not
running, and RUNNING is set at the edge that ends ``D``. Otherwise it is
refused, which sets REFUSED in MBIST_STATUS and, one cycle later, REFUSED
in STATUS, and leaves a run in progress unchanged.

A start that is taken refuses, from ``D`` on, the same host writes as a
BIST run: table and replica writes and CONTROL writes that set ENABLE. It
refuses them up to the cycle that ends with the edge setting DONE. Every
other write, such as a CONTROL write that changes REPLICA_SELECT or asks
for a soft reset, a THRESHOLD or FFT_SCALE write or a write that clears
ENABLE, is taken as usual. A start that is refused refuses nothing.

An SPI write is taken at the fourth rising ``clk`` edge after the rise of
``spi_sclk`` for the last bit of its word (pad delays not counted). With the
chip otherwise idle and ENABLE clear, a write that sets ENABLE meets a start
as follows. The cycle named is the one whose ending edge would take the
write, and both REFUSED bits are clear before it. REFUSED in STATUS is
cleared by the host (write 1 to clear), and REFUSED in MBIST_STATUS by the
next start that is taken.

============== ================ ========= ==================== ======================
Write in cycle Taken            RUNNING   REFUSED in STATUS    REFUSED in MBIST_STATUS
============== ================ ========= ==================== ======================
``D - 1``      the write        0         1 (the start)        1
``D``          the start        1         1 (the write)        0
``D + 1``      the start        1         1 (the write)        0
============== ================ ========= ==================== ======================

A table or replica write meets the start in the same way, except that a
write taken at the end of ``D - 1`` leaves the chip idle, so the start is
taken as well. Such a write reaches its macro at the edge that hands the
macro ports to BIST, before the run's first access, and the run overwrites
it. A write that clears ENABLE at the
end of ``D - 1`` lets the start be taken, and one at the end of ``D`` is
taken while the start is refused. While a block is in flight or the link is
busy, the start is refused whatever the host writes, and the host's writes
in ``D - 1``, ``D`` and ``D + 1`` have the outcomes of the first table of
this section.

7. Clocks and resets
====================

7.1 Clocks
----------

Four clocks are defined, each named after its port.

============ ============= ============================= ==================================
Clock        Period (ns)   Source                        Domain
============ ============= ============================= ==================================
``clk``      8.695         pad ``clk``                   every register but those below
``adc_clk``  83.33 or more pad ``adc_clk``               ADC capture and FIFO write side
``jtag_tck`` 100 or more   pad ``jtag_tck``              TAP and its data registers
``link_clk`` 34.78         ``clk`` divided by 4          forwarded on the port ``link_clk``
============ ============= ============================= ==================================

The ADC interface is timed for the fastest forwarded clock of 12 MHz
(``adc_clk`` at 83.33 ns with 2.5 ns of setup uncertainty), which is
tighter than the 6 MHz that one butterfly sustains (section 9).
``adc_clk`` and ``jtag_tck`` are asynchronous to ``clk``. In scan shift, the
registers of the ``adc_clk`` domain take ``clk`` through test multiplexers,
and the falling-edge capture registers take it after their inversion, so
that every scanned register shifts on the rising edge of ``clk``.

7.2 Resets
----------

Three resets are defined. ``rst_n`` and ``jtag_trst_n`` are asynchronous in
assertion. ``rst_n`` is released synchronously in the ``clk`` and ADC
domains, and the TAP leaves reset at once when either rises. The soft reset is
a synchronous clear in ``clk``, timed as ordinary logic, so it can never
disturb a macro access in flight.

=============== ===================================================== ==============================
Reset           Clears                                                Release
=============== ===================================================== ==============================
``rst_n``       core and ADC domains, all configuration, the TAP and  ``clk`` domain after 2 ``clk``
                its data registers, the MBIST engine                  edges; ADC domain on its second
                                                                      ``adc_clk`` edge; TAP at once
``jtag_trst_n`` the TAP and its data registers only                   TAP at once
soft reset      datapath, sequencer, line state, statistics counts,   4 ``clk`` cycles after the
                output buffer and link; not the configuration,        write of SOFT_RESET
                STATUS, OVERRUN_COUNT, the phase registers
                (BLOCK_CYCLES to PASS_LATENCY), the tables, the ADC
                FIFO pointers, the TAP or the MBIST engine
=============== ===================================================== ==============================

The minimum lengths are these. ``rst_n`` must be low for at least four
``clk`` periods while ``clk`` runs. Because assertion is asynchronous,
neither ``adc_clk`` nor ``jtag_tck`` needs to run, and ``adc_clk`` may be
stopped through the reset and start after it. ``jtag_trst_n`` must be low
for at least 50 ns. The soft reset lasts exactly four ``clk`` cycles.

No port accepts a transfer while the logic behind it is in reset. The SPI
input synchronizers run through reset. A frame whose ``spi_cs_n`` falls
before the first rising ``clk`` edge after ``rst_n`` rises is ignored up to
the next falling edge of ``spi_cs_n``, and a frame whose ``spi_cs_n`` falls
after that edge is taken. Such a frame is received whole after the
``clk`` domain has left reset. The ADC domain leaves reset on its second rising
``adc_clk`` edge after ``rst_n`` rises. ADC samples are discarded until the
ADC domain has left reset and a line start has been seen. The TAP stays in
Test-Logic-Reset while either reset is low.

During the soft reset the core keeps reading the ADC FIFO and discards the
samples, so both FIFO pointers stay consistent. Table contents are undefined
after power-up and after a BIST run. They are kept through ``rst_n`` and the
soft reset only in the sense that no reset writes them.

7.3 Modes
---------

Three modes are defined.

======== =============== ========== ============================================
Mode     ``test_mode``   ``clk``    Use
======== =============== ========== ============================================
func     0               115 MHz    normal operation
shift    1 (scan_en 1)   25 MHz     scan shift on 8 chains, ``adc_data[7:0]`` in,
                                    ``link_data[7:0]`` out
bist     0               115 MHz    March C- on the macros, started from the TAP
======== =============== ========== ============================================

8. Test
=======

8.1 Test access port
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It samples
TDI and TMS on the rising edge of TCK and changes TDO on the falling edge.
The probe must launch TDI and TMS on the falling edge and sample TDO on the
next falling edge. The TAP has no boundary-scan register, so EXTEST and
SAMPLE/PRELOAD are not offered. The instructions and data registers are
listed in the interface description.

8.2 Memory BIST
---------------

``mbist_ctrl`` runs March C- on every selected macro in parallel through the
macros' BIST ports. Each run has two passes of
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}`` over
512 addresses. The first pass uses a solid background through port A, and
the second a checkerboard background (bit ``i`` of the word at address ``a``
is ``i[0] ^ a[0]`` for the value 0) through port B of each two-port macro
and the single port of the others. A macro with 256 words takes part only at
addresses below 256.

The engine starts on a rising edge of the MBIST start bit seen after its own
reset, and only when the chip is not busy. Done, running, refused and one
fail bit for each macro are read through the TAP. The cycle that ends with
the fourth edge of the start part below is the decision cycle of section
6.2. The count below holds for a TCK rise at least a setup time ahead of a
``clk`` edge, and a rise closer to the edge may add one edge. ``jtag_trst_n``
clears START, so a START pulse shorter than one ``clk`` period may or may
not be taken, and a TAP reset after the start has been taken does not stop
the run. A soft reset neither stops nor disturbs a run, because the engine
and the macro ports in BIST mode are reset only by ``rst_n``. A start
decided during a soft reset is decided on the busy state of section 6.2.
A block that the soft reset ends still counts as in flight in a ``D`` that
ends with the first edge of the soft reset, the edge after the one that
takes the write of SOFT_RESET, at which the sequencer clears. In a ``D``
that ends with a later edge it no longer counts.

MBIST_CTRL is loaded at the rising TCK edge that leaves Update-DR, and the
run is counted from that edge.

``jtag_trst_n`` also clears SELECT. The host writes SELECT before it sets
START, and each select bit has its own synchronizer beside that of START.
The run's macro mask is the SELECT that those synchronizers took at the
same edge as the start, held at the third edge of the start part together
with the start request. A run that is taken therefore tests the macros
that SELECT named with START, whenever a TAP reset comes.

A run that selects the statistics macro also clears the statistics counts
(section 4.1, release 1.1). On ``skiff_baq`` select bits 4 and 5 have no
macro. On ``skiff_baq2`` they select the working banks ``bank2`` and
``bank3``, so a run covers all 11 macros.

The length of a run is fixed and does not depend on the selected macros. It
is made up of the parts below, counted in rising ``clk`` edges from the TCK
rise that leaves Update-DR and sets START.

=========== ====== ============================================================
Part        Edges  Content
=========== ====== ============================================================
Start       4      two synchronizer stages, the start request, and the edge
                   that takes the start and sets RUNNING
Lead-in     2      fail flags cleared, macro ports handed to BIST
Accesses    10,240 2 passes x 10 operations x 512 addresses
Tail        4      the last read passes the port's request register, the
                   macro, the read register and the compare
Exit        2      macro ports handed back; FAIL loaded from the wrappers'
                   flags at the first of the two edges
Done        1      DONE set, RUNNING cleared
=========== ====== ============================================================

A run therefore lasts exactly 10,249 ``clk`` cycles from the edge that takes
the start to the edge that sets DONE (2 + 10,240 + 4 + 2 + 1), and DONE is set
on the 10,253rd rising ``clk`` edge after the TCK rise that leaves
Update-DR. FAIL stands from two edges before DONE rises and while DONE is
set, and each status bit crosses into TCK through its own two register
stages, so a capture of MBIST_STATUS that shows DONE shows the final FAIL
bits.

8.3 Scan
--------

Every register of the ``clk`` and ``adc_clk`` domains is scanned, except
the first stage of every synchronizer and the spare cells. The TAP is not
scanned, so that test control never depends on the chains. The eight chains
are inserted by the flow and balanced by length. In shift, ``jtag_trst_n``
is held low, so the TAP stays in Test-Logic-Reset.

9. Size
=======

``skiff_baq`` builds the core with one butterfly. The first synthesis of the
full RTL in the flow gave the standard-cell counts below (run 004), and one
butterfly lies nearer the planned 31,000 cells.

============= =============== ======== ====================
BUTTERFLIES   Standard cells  Macros   Block cycles (about)
============= =============== ======== ====================
1             30,068          9        12,300
2             42,728          11       6,660
============= =============== ======== ====================

With one butterfly the block time doubles, so the block budget of
``skiff_baq`` is 14,400 cycles, twice the 7,200 cycles of two butterflies.
The rated ADC sample rate is 6 Msample/s (``adc_clk`` up to 6 MHz), at which
a block brings 768 samples in 14,720 core cycles.

9.1 RTL freeze
--------------

The RTL is frozen from run 017 on. The last change before freeze removed
the constant top sum bit of each carry-save tree in ``cmul`` from its
registers, which the sign-off RTL check called for. The frozen RTL measures
as follows in the layout of run 017.

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Standard cells at synthesis     29,831 cells, 454,110 um2
Cells on the routed database    622,978 um2, 52.4% of 1,188,583 um2 of rows
Core                            L of 1,708.32 x 1,708.56 um, with a notch
                                of 512.64 x 514.08 um at its northeast
                                corner
Die                             2,411 x 2,411 um
Macros                          9 SRAM macros, 68 pads
=============================== ===========================================

After freeze an RTL change needs a reason from a report, a review or a
failing test, and it is named in the record of the run that carries it.

Two changes were made after freeze, both for findings of the reading of
the plan's second review (design review rows DR-17 to DR-19). The frame
gained its configuration and scale words (section 4.3), because the codes
alone do not carry the amplitude of a BAQ block, and a configuration write
or a reset changed their meaning unseen. An MBIST start now refuses host
writes only once it is taken (section 6.2), because a refused start also
refused the host's CONTROL and replica writes. The cell count after these
changes is given in section 9.2.

9.2 Size after the changes
--------------------------

The two changes after freeze add the configuration and scale word paths of
the coder and two 24-bit sum registers. Synthesis of the changed RTL (run
019) gives the figures below against those of the freeze.

=============================== ==================== ====================
Figure                          Freeze (run 017)     Changed RTL (run 019)
=============================== ==================== ====================
Standard cells at synthesis     29,831               30,242
Standard-cell area (um2)        454,110              459,433
=============================== ==================== ====================

The die, core and notch of the freeze are kept.

10. Parts
=========

Two parts are built from the one RTL. ``skiff_baq`` builds the core with
one butterfly and ``skiff_baq2`` with two. They are pin-compatible: the same
68 pads and pad cells carry the same names on the same sides in the same
order, and the register map, clocks, modes, scan pins and TAP are the same.
``skiff_baq2`` has the function of ``skiff_baq``, including the statistics
clear after a BIST run, and differs only in block time and identity. The parts compare as follows.

=================== ======================== ===============================
Item                ``skiff_baq``            ``skiff_baq2``
=================== ======================== ===============================
Top module          ``skiff_baq``            ``skiff_baq2``
``BUTTERFLIES``     1                        2
Working banks       two 512x32 macros        four 256x32 macros
SRAM macros         9                        11
Stage               512 cycles               256 cycles
Block budget        14,400 cycles            7,200 cycles
Rated ADC rate      6 Msample/s (6 MHz)      12 Msample/s (12 MHz)
IDCODE              0x25B4_0001 (1.1, 1.2)   0x15B4_2001
SPI ID register     0x5B40_0001              0x5B42_0001
Cells at synthesis  30,569 (run 032)         43,363 (run 032)
Die                 2,411 x 2,411 um         2,581 x 2,581 um (run 027)
=================== ======================== ===============================

The cell counts are the flow's synthesis reports less the pads and macros.
The plan's estimate for two butterflies was 43,000.

The core hierarchy under both tops is the same (``u_core`` and below). The
second butterfly stands in the generate block ``g_second``
(``u_core.g_second.u_butterfly1``) and the four banks in ``g_banks``.

10.1 Block schedule
-------------------

``skiff_baq2`` runs the schedule of section 3.3, with a stage of 256
cycles, the multiply in 512 cycles and the coding at four words a cycle,
about 6,660 cycles a block. A block brings 768 samples in 7,360 core cycles
at 12 Msample/s, and the block budget of 7,200 cycles leaves the margin for
the turnaround at the line start. The workload run of the testbench feeds
the ADC at 12 MHz and reports a BLOCK_CYCLES of 6,628 (run 022).

With two butterflies the pass and scale that ``fft_ctrl`` decodes from its
phase and stage are registered once in ``skiff_core`` before they reach
both butterflies, because the decode and the butterfly's adder chain made
one path across the bar. The decode changes only when the pipeline has
drained, and the first read of a stage comes one cycle later, so the
schedule is unchanged. The RTL assertion ``pass_register_current`` holds
the register equal to the decode in every cycle within 11 cycles of a read.
With one butterfly the decode is wired as before.

10.2 Identity
-------------

IDCODE carries the version in bits 31:28 and the part number in bits
27:12, and the SPI ID register carries the part number in bits 31:16. The
part number of ``skiff_baq`` is 0x5B40 and that of ``skiff_baq2`` is
0x5B42. Every release of ``skiff_baq2`` is version 1, and releases 1.1
and 1.2 of ``skiff_baq`` are version 2: the base-layer revision keeps the
identity of the releases before it. The values are
the parameters ``IDCODE`` and ``CHIP_ID`` of ``skiff_core``, which pass to
``jtag_tap`` and ``cfg_regs`` and default to the values of ``skiff_baq``.
Version 1 of ``skiff_baq`` (release 1.0) needs a soft reset after a BIST
run that selects the statistics macro, and version 1 of ``skiff_baq2`` does
not, so software names a part and release by the part number and the
version together.

10.3 Ring check
---------------

The RTL check ``ring_read_first`` of ``input_ring`` asserts in both parts
that every word of a block is read before a new sample overwrites it. It
clears its record of the load in flight on the soft reset, as the sequencer
does.

