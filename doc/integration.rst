=================
Integration notes
=================

1. Start-up
===========

After power-up the macros hold random data, so the host must load the tables
before the first line. The order below brings the chip into operation.

1. Hold ``rst_n`` low for at least four ``clk`` periods with ``clk``
   running. ``adc_clk`` and ``jtag_tck`` may be stopped. Keep
   ``test_mode`` and ``scan_en`` low.
2. Optionally run the memory BIST through the TAP (section 3). A BIST run
   leaves every macro's contents undefined, so it comes before the loads.
3. Write TABLE_ADDR with TARGET 0 and WORD 0, then 256 table words (512
   TABLE_DATA writes) of twiddles. One SPI frame can carry them all.
4. Load replica 0, and replica 1 if it is used, in the same way (TARGET 1
   or 2, 512 words each).
5. Write LINE_BLOCKS, FFT_SCALE, THRESHOLD and IRQ_ENABLE, then CONTROL with
   ENABLE and the wanted REPLICA_SELECT.
6. Start the ADC. The first line begins at the next rise of ``adc_valid``.

At SCLK of 14.3 MHz, loading the twiddle table and one replica takes about
3.5 ms.

2. Operation
============

A second replica can be loaded while lines run, into the replica that
neither the running line nor REPLICA_SELECT names. Setting REPLICA_SELECT
afterwards takes it into use from the next line. Every other table write
while the chip is busy is refused with REFUSED set, and is best avoided by
waiting for ``status_busy`` to fall after clearing ENABLE.

``status_error`` reports refused requests and ring overruns. An overrun means
that a block arrived while the previous one was still being processed, which
happens when the ADC runs faster than 12 Msample/s (6 Msample/s with one
butterfly) or when the link receiver cannot take the frames. OVERRUN_COUNT
gives the number of dropped blocks, and each frame header carries its line
number and block index, so the receiver sees the gap.

The soft reset (CONTROL.SOFT_RESET) clears the datapath and the link within
four cycles and keeps configuration and tables. Processing resumes at the
next line start.

3. Test access
==============

The TAP needs TDI and TMS launched on the falling edge of TCK, and TDO
sampled on the next falling edge. A probe that samples TDO on the rising edge
is not supported, because it leaves 2 ns for the output pad. To run the
memory BIST, shift MBIST_CTRL with the macro select and START at 0, then
with START at 1, and poll MBIST_STATUS until DONE is set. DONE is set
10,253 core cycles after the TCK rise that updates START (Skiff-BAQ range
compressor and coder, section 8.2). A start while the chip is busy is
refused.

4. Board
========

Every output has a 16 mA pad and is timed into 10 pF. The link receiver
samples ``link_data`` and ``link_valid`` on the rising edge of ``link_clk``.
The status outputs and ``spi_miso`` are asynchronous to the host, which must
synchronize them. The analog pads ``mon_dose``, ``mon_temp``, ``mon_ref``
and ``mon_bias`` lead only into the reserved northeast corner of the core.
