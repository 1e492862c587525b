======================
Skiff-BAQ verification
======================

1. Testbench
============

The chip is verified at its top level by one self-checking testbench,
``skiff_baq_tb``. It holds ``skiff_baq`` once, as ``dut``, and reaches it
only through its ports, so the same bench can run on the RTL and on the
netlists. It is built by Verilator with ``--binary --timing`` and runs from
the repository root once for each run of section 2, with ``+period_ns`` set
to the core clock period.

Link bytes are compared with the vector cases written by the bit-exact model
of the datapath. Registers, refusals, status outputs, the TAP and the reset
behaviour are checked against the specification (Skiff-BAQ range compressor
and coder) directly. The expected cycle counts and the ADC rate follow the
number of butterflies, which the bench holds as a constant of one, the value
that ``skiff_baq`` builds (specification, section 9). Every failed check
prints a line that starts with ``BENCH FAIL`` and gives the simulated time,
the expected and the seen value. A run passes when its last line is
``BENCH PASS``.

1.1 Stimulus
------------

The ports are driven as follows. Every run starts with ``rst_n`` alone at
its minimum length, with TCK stopped and ``jtag_trst_n`` high, so the TAP is
reset by ``rst_n`` only.

==================== ==========================================================
Port                 Drive
==================== ==========================================================
``clk``              period from ``+period_ns`` (8.695 ns)
``rst_n``            changed at a falling ``clk`` edge, low for 4 periods unless
                     stated
``adc_*``            166.68 ns period, the rated 6 Msample/s of one
                     butterfly (111.12 ns in the overrun run). I and
                     ``adc_valid`` are set a quarter period before the falling
                     edge and Q a quarter period before the rising edge. Data
                     outside runs are random.
``spi_*``            mode 0, SCLK four ``clk`` periods high and four low from
                     the falling ``clk`` edge, chip select high for six
                     periods between frames
``jtag_*``           TCK at 100 ns, stopped between accesses. TDI and TMS are
                     set at the falling edge and TDO is taken 2 ns before the
                     next falling edge. TRST is low for 50 ns.
``test_mode``,       low
``scan_en``
==================== ==========================================================

Runs of a case are separated by 14,520 core cycles with ``adc_valid`` low,
more than the 12,260 cycles of a block. A shorter gap lets a line start while
the last block of the previous line is still being coded, and the cases
assume that this never happens.

1.2 Monitors
------------

The monitors below are active in every run from the end of the first
``rst_n``. The link monitors pause while ``rst_n`` is low and for eight
cycles after it.

============== ==============================================================
Monitor        Check
============== ==============================================================
Link phase     ``link_clk`` is high for two core cycles and low for two.
               ``link_data`` and ``link_valid`` change only at the core edge
               one cycle after ``link_clk`` rises. ``link_data`` is zero
               while ``link_valid`` is low. This assertion backs the
               multicycle path from ``clk`` to ``link_clk``.
Link bytes     A byte is taken at each rise of ``link_clk`` with
               ``link_valid`` high and compared in order with the expected
               bytes. A byte with none expected fails.
SPI            ``spi_miso`` changes four to six ``clk`` edges after a rising
               SCLK edge while chip select is low. It is zero during the
               command byte, during write words and from eight cycles after
               chip select rises.
TAP            ``jtag_tdo`` changes only at a falling TCK edge or when a reset
               changes.
Watchdog       30 ms of simulated time (``+watchdog_us`` changes it).
============== ==============================================================

1.3 Reference data
------------------

Each case holds the twiddle table, both replicas, the ADC samples with their
run lengths, the configuration and the expected link bytes. The tables are
the same in every case. A run loads each table it needs once over SPI and
writes only the words that differ from what it last wrote, because table
loading dominates the run time.

The line number in byte 1 of a frame header is expected to be the number
the chip gives the line, counted from the last ``rst_n``, so a case line can
be replayed after other lines. Where no model data exist (the line that
follows an overrun), only the header is compared, with the line number,
block index, replica and count of previous sums derived from the
specification.

2. Runs
=======

The runs are listed below in the form they take in the run list of the
design description. The last column names the design-review findings that
each run answers (Design review record, section 1).

======================== ===================================================== ==================
Run                      Content                                               Findings
======================== ===================================================== ==================
``+test=workload``       Case ``workload``: a 5-block line and a line cut in   DR-8
                         its third block at 6 Msample/s. Every link byte,
                         the block registers after every frame, and
                         LINE_COUNT, LINE_DONE, ``status_irq`` and
                         ``status_busy`` after ENABLE is cleared.
``+test=passes``         Case ``impulse``: impulses in the valid and the       DR-1
                         overlap part and a single-bin tone, with mixed
                         scaling bits. Every byte and the PASS_LATENCY of
                         every block.
``+test=stats``          Case ``stats``: two 2-block lines whose BAQ block     DR-2, DR-13
                         levels differ from entries b + 1 and b + 8 and from
                         the other line. Every byte.
``+test=lines``          Case ``lines`` (lines of 3, 10, 1 cut, 0 and 2        DR-5, DR-16
                         blocks), then case ``stats`` after a soft reset
                         with stale entries of both parities. ENABLE set in
                         a run, and a soft reset and ``rst_n`` in a run, each
                         followed by a line.
``+test=refusals``       Case ``stall`` with requests in block 0 (twiddle,     DR-3
                         running and selected replica refused, other replica
                         accepted), LINE_BLOCKS and REPLICA_SELECT written in
                         a line, FFT_SCALE and THRESHOLD in the last block.
                         Case ``lines`` line 0 with the new settings, with
                         table writes and an MBIST start in the tail of its
                         last block and in the link drain. Case ``stats``
                         afterwards.
``+test=overrun``        Case ``stall`` with samples at 9 Msample/s, frames    section 2.3 of
                         matched by block index, OVERRUN, OVERRUN_COUNT and    the
                         the statistics count of the next line. Case           specification
                         ``saturation``.
``+test=resets +seed=1`` ``rst_n`` alone from the start with TCK and           DR-6, DR-11,
``+test=resets +seed=2`` ``adc_clk`` stopped. A soft reset in a butterfly      DR-14, DR-15
                         pass, ``rst_n`` in a frame, ``jtag_trst_n`` in
                         traffic and in a TAP shift, and both together, each
                         followed at once by an SPI frame, a TAP access and
                         an ADC line. Sweeps of ``rst_n`` and ``jtag_trst_n``
                         over the end of an SPI word and the Update-DR
                         crossing, of ``rst_n`` over an ADC FIFO write
                         (offsets 0 to 4 with seed 1, 5 to 9 with seed 2,
                         random with a higher seed), and soft resets at
                         random points of a run.
``+test=tap``            IDCODE, IR capture, BYPASS and every unlisted         DR-3, DR-6
                         instruction, scans through Pause and empty scans,
                         Test-Logic-Reset under either reset. Register reset
                         values, reserved bits, undefined addresses, the
                         LINE_BLOCKS range and interrupts. MBIST with every
                         select bit set and refused SPI writes while it
                         runs, START held high, and a start while busy.
======================== ===================================================== ==================

3. Checked limits
=================

The numeric limits checked by the bench are listed below for one
butterfly. With two, a stage takes 256 cycles, the multiply 512 and a block
at most 7,200 (specification, section 3.3). BLOCK_CYCLES and the phase
registers are read after every frame of the workload, passes, stats and
saturation cases.

==================== ================= =========================================
Quantity             Limit             Source
==================== ================= =========================================
BLOCK_CYCLES         11,968 to 14,720  768 samples at 6 Msample/s, above the
                                       sum of the phase minimums
LOAD_CYCLES          512 to 528        1,024 words at two a cycle, plus one
                                       turnaround
FORWARD_CYCLES       5,120 to 5,280    10 stages of 512 cycles, plus ten
                                       turnarounds
MULTIPLY_CYCLES      1,024 to 1,040    1,024 bins at one a cycle, plus one
                                       turnaround
INVERSE_CYCLES       5,120 to 5,280    as FORWARD_CYCLES
CODING_CYCLES        192 to 300        768 words at four a cycle
Phase sum            BLOCK_CYCLES ± 2  the phases join without a gap
PASS_LATENCY         1 to 12 per pass  12-cycle butterfly pipeline
MBIST run            9,785 to 10,815   about 10,300 cycles, ± 5%
==================== ================= =========================================

A turnaround is allowed 16 cycles. The schedule gives about 12, the
pipeline latency, and the allowance leaves four cycles for the write
latency of the macros. The coding limit of 300 cycles lies between the
scheduled 250 and the 384 cycles that a coder reading one word a bank each
cycle would need, so it catches the coding bandwidth fault of DR-8.

The workload run prints ``FIGURE block_cycles`` (the worst block), the
phase counts of block 2 of the first line and a power window over the
butterfly passes of that block while the ring fills:

    power_from_ns = t_ready + (LOAD_CYCLES + 16) * T

    power_to_ns   = t_ready + (LOAD_CYCLES + FORWARD_CYCLES + MULTIPLY_CYCLES + INVERSE_CYCLES) * T

where ``t_ready`` is the rising ``adc_clk`` edge that captures Q of the
block's last sample and ``T`` is the core period. The load starts a few
cycles after ``t_ready`` (the FIFO crossing), so the window opens inside the
forward pass and closes before the inverse pass ends.

4. Results
==========

The runs below were made on the RTL with one butterfly, with Verilator 5.046
and local stand-ins for the kit cells and pads. The bench was built once and
every run was started with ``+period_ns=8.695``. The wall time is that of
four runs in parallel on one machine.

======================== ========= =========== ========== =====================
Run                      Result    Core cycles Wall (s)   Failed checks
======================== ========= =========== ========== =====================
``+test=workload``       pass          540,930       1.2
``+test=passes``         pass          490,894       1.1
``+test=stats``          pass          490,934       1.1
``+test=lines``          pass        1,169,257       3.2
``+test=refusals``       pass          911,584       2.4
``+test=overrun``        pass          602,932       1.4
``+test=resets +seed=1`` fail        1,147,922       2.6    2, SPI frame at once
``+test=resets +seed=2`` fail        1,163,657       2.7    2, SPI frame at once
``+test=tap``            pass           52,411       0.1
======================== ========= =========== ========== =====================

The nine runs take 15.8 s together. A third resets run with a higher seed
(random offsets) gave the same result and is left out of the list to keep
the total short.

The coverage check of the sign-off tool was run on the seven passing runs,
because it stops at a failing run. It gave 99.4% of the RTL lines (1,378 of
1,387) and 98.8% of the branches (596 of 603). The branches not reached are
the scan multiplexers of ``adc_rx`` and ``skiff_core``, the default arms of
two state machines in ``fft_ctrl`` and ``mbist_ctrl``, one more arm of
``mbist_ctrl``, a BIST read mismatch in ``sram_port`` and the arm of
``baq_coder`` for a partial count of previous sums, which counts in steps of
12 never reach.

The mutation check of the sign-off tool, run on the same seven runs, caught
27 of 30 mutants over all modules and 15 of 20 in control logic, against
bars of 26 and 14. The survivors are listed below. Where a reason is
given it comes from reading the RTL, and the others have not been analysed.
Each stands as a miss of these runs.

============================================ =================================
Survivor                                     Note
============================================ =================================
``adc_rx`` read-pointer synchronizer clock   the FIFO never fills at the rated
stuck                                        rate
``mbist_ctrl`` clock gate clock inverted     not analysed
``outbuf`` BIST fail flag stuck at 0         no macro fails in simulation
``fft_ctrl`` coding flag set by the soft     cleared by the next coding phase
reset                                        before it is used
``baq_coder`` total step condition stuck     not analysed
``sram_port`` BIST read enable of bank 1     not analysed
``mbist_ctrl`` wait count in the run state   not analysed
``baq_coder`` valid flag without reset       seen only from a random start,
                                             in gate-level runs
============================================ =================================

4.1 Figures
-----------

The workload run printed the figures below. Every block whose registers were
read, in the workload, passes, stats and overrun runs, gave the same phase
counts.

=================== ============ ==========================================
Figure              Value        Note
=================== ============ ==========================================
``block_cycles``    12,260       worst block, limit 14,720
``load_cycles``     517
``forward_cycles``  5,240        12 cycles a turnaround
``multiply_cycles`` 1,036
``inverse_cycles``  5,270        15 cycles a turnaround
``coding_cycles``   197          four words a cycle (DR-8)
``pass_latency``    12           12 in each of the three passes (DR-1)
``power_from_ns``   3,864,611    block 2 of line 0
``power_to_ns``     3,964,864    100.3 us, 11,530 cycles
``mbist_cycles``    10,299       tap run, all macros passed
=================== ============ ==========================================

In the overrun run, 3 of the 6 blocks were coded (blocks 0, 2 and 4),
OVERRUN_COUNT read 3 and the next line carried 12 previous sums in block 0
and none in block 1.

4.2 Failure found
-----------------

An SPI frame whose chip select falls in the first ``clk`` cycle after the
``clk`` domain has left reset is ignored. The specification ignores only
frames that start before the domain leaves reset. The chip-select
synchronizer and its history register are held at zero until the same edge
that releases the domain, so the high level of ``spi_cs_n`` before the frame
is never seen and no frame start is detected. The resets runs report it as
the ID register read 0x0000_0000 in place of 0x5B40_0001, once after
``rst_n`` alone and once after ``rst_n`` with ``jtag_trst_n``. A frame that
starts one cycle later is taken.

4.3 Checks seen to fail
-----------------------

Each check below was shown to fail on a faulty copy of one unit, built only
for this purpose from the RTL of the time, which had two butterflies. The
copies are not part of the design.

======================================== ========================================
Fault                                    Failing check
======================================== ========================================
``link_tx`` launches bytes one cycle     link phase assertion, workload run
late
``jtag_tap`` changes TDO on the rising   TDO monitor and IDCODE, tap run
TCK edge
``spi_slave`` delays ``spi_miso`` by two MISO timing, tap run (7 cycles after
cycles                                   the SCLK edge)
``cfg_regs`` keys busy on ENABLE alone   refusals run, stopped by the assertion
(the fault of DR-3)                      in ``twiddle_table`` on the twiddle
                                         write in the tail of a block
First-line bytes expected for a line     link byte comparison (header byte 3,
that follows a line of the same case     12 previous sums)
======================================== ========================================

5. Readings of the specification
================================

The bench takes the readings below where the specification leaves a point
open. Each can be changed in one place if the specification is made more
precise.

* The line number in a frame header and LINE_COUNT continue through a soft
  reset, because lines are numbered from ``rst_n`` only.
* LINE_DONE is not checked after a line that was cut before LINE_BLOCKS
  blocks or whose last block was dropped.
* REFUSED is not checked after a table word for TARGET 3.
* ``status_busy`` stays low while the BIST runs, because BIST is not among
  the causes of BUSY.
* "Four to six ``clk`` cycles" after a rising SCLK edge is counted in
  rising ``clk`` edges after the SCLK edge.
* The ADC domain is taken to need ``adc_valid`` low at the third falling
  ``adc_clk`` edge after ``rst_n`` rises, before a line can start.
* PASS_LATENCY is checked against 12 as a bound (1 to 12), not as an exact
  value.
* The phase registers are checked with a turnaround allowance of 16 cycles
  a stage, where the schedule gives about 12.
* After ``jtag_trst_n`` in the cycles after Update-DR raises START while the
  chip is busy, REFUSED in MBIST_STATUS may or may not be set, so only
  RUNNING and FAIL are checked there.

6. Not covered
==============

The points below are not covered by these runs.

* Gate-level runs on the synthesized and final netlists, and the
  four-state reset simulation of DR-6. The bench is written for them (it
  judges nothing before ``rst_n`` has acted and initializes its own
  variables), but they were not run.
* A configuration write during a block that changes FFT_SCALE or THRESHOLD
  within a line. No case has two settings for one line, so the bench shows
  only that such a write does not act on the block in flight and that it
  acts on the first block of the next line.
* BUTTERFLIES = 2 after the change to one butterfly, scan shift, and the
  bist mode at other clock rates. The bench holds ``test_mode`` and
  ``scan_en`` low and does not override parameters.
* A failing macro in MBIST, which cannot be made from the ports.
* SCLK slower than the fastest rate, ADC rates other than 6 and
  9 Msample/s, and the setup and hold of the link receiver, which belong to
  timing sign-off.
* The distance rule of statistics updates (DR-2, DR-13) is checked by the
  assertion in ``baq_stats`` and through the coded output, not by the bench
  directly.
