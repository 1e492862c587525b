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
to the core clock period. The fault-injection run of section 2.1 is the only
code that reaches inside ``dut``. It is compiled only when ``MBIST_FAULTS``
is defined, which the sign-off builds never do.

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
                     outside runs are random. The stats run adds four bursts
                     of five samples at a quarter of the core period.
``spi_*``            mode 0, SCLK four ``clk`` periods high and four low from
                     the falling ``clk`` edge, chip select high for six
                     periods between frames. SCLK can be held low before the
                     last bit of a frame, so that a write acts at a chosen
                     byte of a link frame.
``jtag_*``           TCK at 100 ns, stopped between accesses. TDI and TMS are
                     set at the falling edge and TDO is taken 2 ns before the
                     next falling edge. TRST is low for 50 ns. Where a BIST
                     run is timed, the scan is placed so that the TCK rise in
                     question lies in the middle of a ``clk`` cycle, and a
                     rise closer than a tenth of a period to a ``clk`` edge
                     fails the run.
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
Reset outputs  A quarter core period after ``rst_n`` falls, before the next
               rising ``clk`` edge, ``status_busy``, ``status_error``,
               ``status_irq``, ``link_valid``, ``link_data`` and
               ``spi_miso`` are low, because the assertion of ``rst_n`` is
               asynchronous.
Watchdog       30 ms of simulated time (``+watchdog_us`` changes it).
============== ==============================================================

1.3 Reference data
------------------

Each case holds the twiddle table, both replicas, the ADC samples with their
run lengths, the configuration and the expected link bytes. Case ``retune``
also holds the FFT_SCALE and THRESHOLD of each of its blocks. The tables are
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
                         every block. Then case ``retune`` after a soft
                         reset, with FFT_SCALE and THRESHOLD written early in
                         the load of blocks 0 and 1 for the next block.
``+test=stats``          Case ``stats``: two 2-block lines whose BAQ block     DR-2, DR-13
                         levels differ from entries b + 1 and b + 8 and from
                         the other line. Every byte. Each line carries four
                         ADC bursts that the 8-entry FIFO must hold whole.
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
                         random points of a run. A soft reset and then
                         ``rst_n`` while a block is coded (8 to 40 bytes into
                         its frame), each followed by a 2-block line.
``+test=tap``            IDCODE, IR capture, BYPASS and every unlisted         DR-3, DR-6
                         instruction, scans through Pause and empty scans,
                         Test-Logic-Reset under either reset. Register reset
                         values, reserved bits, undefined addresses, the
                         LINE_BLOCKS range and interrupts. MBIST with every
                         select bit set and refused SPI writes while it
                         runs, START held high, and a start while busy.
``+test=mbist``          Two BIST runs on every macro. MBIST_STATUS is         section 8.2 of
                         sampled in the ``clk`` cycle before DONE is due       the
                         (RUNNING alone) and in the cycle of DONE (DONE        specification
                         alone), counted from the Update-DR rise of START.
                         STATUS after the runs.
======================== ===================================================== ==================

2.1 Fault-injection run
-----------------------

A macro that reads back wrong data cannot be made from the ports, so the
check of the FAIL bits needs forces inside ``dut``. The sign-off tool
refuses a bench that reaches inside the design, and its mutation and
gate-level runs use flattened netlists in which these paths do not exist.
The run ``+test=mbist_faults`` is therefore built apart by ``make
bench-faults``, with ``-DMBIST_FAULTS``, the kit's SRAM models and
functional models of the other kit cells (``tb/cell_models.sv``), and it is
not in the run list of the design description. ``make test`` runs it. A
build without the define fails the run at once.

Each case starts a BIST run on every macro, forces one bit of one macro's
read data, reads MBIST_STATUS eight cycles after DONE is due and releases
the force. The cases are listed below.

======================= ======================================== ==========================
Case                    Force                                    Expected MBIST_STATUS
======================= ======================================== ==========================
Each of the 9 macros    bit 0 of the port A data output (the     DONE and that macro's
in turn                 single port of the one-port macros) at   FAIL bit alone
                        1 from the start of the run
Last read of the run    bit 0 of the port B data output of       DONE and FAIL bit 1
                        ``ring1`` at 0 from six cycles before
                        DONE is due
======================= ======================================== ==========================

In the last case only word 511 of the final up(r0) reads back wrong,
because word 510 reads 0 in bit 0 and the force starts after word 509 has
been taken. Its compare is the last of the run, so a tail that ends early
loses it.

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
MBIST DONE           exactly 10,253    ``clk`` edges after the Update-DR rise
                                       of START (specification, section 8.2),
                                       mbist run
MBIST run, polled    9,740 to 10,765   10,253 ± 5% in the tap run, which polls
                                       MBIST_STATUS once a scan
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

The runs below were made on the RTL with one butterfly by the bench check of
the mutation run of the MBIST bench (signoff 1.6d, checks lock, design, bench
and mutants, four cores), with Verilator 5.046 and the tool's models of the
kit cells, pads and macros. The RTL was the frozen RTL of run 017. Every
run was started with ``+period_ns=8.695``. The wall
time is the one that each run reports, with four runs in parallel on one
machine.

======================== ========= =========== ========== =====================
Run                      Result    Core cycles Wall (s)   Failed checks
======================== ========= =========== ========== =====================
``+test=workload``       pass          540,930       1.4
``+test=passes``         pass          566,828       1.6
``+test=stats``          pass          490,178       1.2
``+test=lines``          pass        1,169,257       3.2
``+test=refusals``       pass          911,584       2.8
``+test=overrun``        pass          602,932       2.1
``+test=resets +seed=1`` pass        1,322,961       4.0
``+test=resets +seed=2`` pass        1,338,696       3.7
``+test=tap``            pass           52,411       0.1
``+test=mbist``          pass           25,980       0.1
======================== ========= =========== ========== =====================

The ten runs take 20.3 s together, within the 40 s that the bench is
allowed. In the coverage run of the MBIST bench, made while the machine also
ran a whole sign-off run, the same ten runs passed and took 31.6 s together.

The fault-injection run of section 2.1 was built apart with the same
Verilator and the same models and run alone. It passed in 113,543 core
cycles and took 0.4 to 0.6 s of wall time over five runs on the shared
machine. Built by ``make bench-faults`` with the kit's SRAM models and the
project's cell models, unoptimized, it passed in 2.3 s after a build of
about 1.5 minutes (run 017).

The coverage check of the sign-off tool was run on the ten runs in the
coverage run of the MBIST bench (signoff 1.6d, checks lock, design, bench and
coverage). It gave 99.4% of the RTL lines (1,375 of 1,384) and 98.7% of the
branches (597 of 605), the same as before the mbist run was added. The
branches not reached are the scan multiplexers of ``adc_rx`` and
``skiff_core``, the default arms of two state machines in ``fft_ctrl`` and
``mbist_ctrl``, one more arm of ``mbist_ctrl``, a BIST read mismatch in
``sram_port`` and the arm of ``baq_coder`` for a partial count of previous
sums, which counts in steps of 12 never reach. The BIST read mismatch is
reached only by the fault-injection run, which is not part of this check.

The mutation run of the MBIST bench caught 29 of 30 mutants over all modules
and 18 of 20 in control logic, against bars of 26 and 14. The run before it
caught 28 of 30 and 16 of 20. Of its six survivors, the two run-length
mutants of ``mbist_ctrl`` are now caught by the mbist run. The tool proved
the ``fft_ctrl`` coding-flag mutant equivalent in this run and drew another
control mutant in its place, which was caught. The mutants caught by the
checks added in this and the previous round are listed below.

============================================ =================================
Mutant                                       Caught by
============================================ =================================
``adc_rx`` read-pointer synchronizer, first  stats run, ADC bursts: a sample
stage of bit 0 without a clock               is dropped when the FIFO looks
                                             full at seven entries
``baq_coder`` threshold set valid flags not  resets run, ``rst_n`` while a
cleared by ``rst_n``                         block is coded: the next block
                                             waits for a stale set
Core reset synchronizer, second stage        lines run, reset outputs monitor
without asynchronous reset                   (``status_busy`` high after
                                             ``rst_n`` falls)
``mbist_ctrl`` clock gate clock inverted     mbist run: the sequencer steps on
                                             the falling ``clk`` edge, so DONE
                                             is set one cycle early and
                                             MBIST_STATUS shows DONE in the
                                             cycle before it is due
``mbist_ctrl`` wait count in the run state   mbist run, the same sample: the
                                             tail lasts one cycle in place of
                                             four and DONE comes three cycles
                                             early. The last-read case of the
                                             fault-injection run also fails,
                                             because the last compare is lost
============================================ =================================

The survivors are listed below with the reason that reading the RTL gives.
Two are equivalent at the ports, and one stands as a miss of the sign-off
runs.

============================================ =================================
Survivor                                     Reason
============================================ =================================
``outbuf`` BIST fail flag stuck at 0         Miss. The flag rises only when a
                                             macro reads back wrong data. With
                                             healthy macro models no stimulus
                                             at the ports makes one, because
                                             functional requests are dropped
                                             while BIST owns a port. The
                                             fault-injection run catches it
                                             (case of FAIL bit 10), but that
                                             run forces signals inside the
                                             design and cannot be one of the
                                             sign-off runs. The netlist
                                             simulation of MBIST with a faulty
                                             macro model replaces only the
                                             twiddle macro (FAIL bit 8), so it
                                             does not reach this flag either.
``baq_coder`` total sum loaded in every      Equivalent. The sum is reloaded
step                                         from the current sum and the
                                             statistics read register, which
                                             both hold their step 6 values
                                             until the sum has been used. The
                                             next reads come at steps 1 and 2
                                             of the next BAQ block, and the
                                             statistics loop is idle while a
                                             block is coded (assertion in
                                             ``baq_stats``).
``sram_port`` read register enable of bank 1 Equivalent with the macro model.
port B stuck at 1                            The macro output changes only at
                                             a read edge, and the enable is
                                             set exactly in the cycle after
                                             every functional or BIST read, so
                                             an extra load takes the value
                                             already held.
============================================ =================================

The ``fft_ctrl`` coding flag set by the soft reset, which the tool proved
equivalent in this run, was listed before as an equivalent survivor. The
flag is read only together with ``code_read`` or ``code_done``, which the
coder raises only after ``code_start``, and ``code_start`` comes in the
cycle in which the coding phase sets the flag anyway.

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

The mbist run read MBIST_STATUS 1000 (RUNNING) 10,252 ``clk`` cycles after
the Update-DR rise of START and 0800 (DONE) 10,253 cycles after it, as
section 8.2 of the specification gives.

4.2 Failure found
-----------------

These runs found no failure of the RTL. The fault that the resets runs
reported before, an SPI frame ignored when its chip select falls in the
first ``clk`` cycle after the ``clk`` domain has left reset, is no longer
seen. The check that found it (the ID register read at once after
``rst_n``) is kept and passes in both resets runs with the present RTL.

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

The checks added for the mutation check were seen to fail
as listed below. The faults are mutants of the sign-off tool's mutated RTL,
switched on one at a time in a build of this bench, and a changed copy of
the settings of case ``retune`` kept outside the repository.

======================================== ========================================
Fault                                    Failing check
======================================== ========================================
``adc_rx`` read-pointer synchronizer,    link byte comparison, stats run, from
first stage of bit 0 without a clock     byte 13 of the first frame
``baq_coder`` threshold set valid flags  resets runs, 1,156 expected bytes
not cleared by ``rst_n``                 missing after ``rst_n`` in coding
Core reset synchronizer, second stage    reset outputs monitor, lines and resets
without asynchronous reset               runs (``status_busy`` still high)
Case ``retune`` with the settings of     link byte comparison, passes run, from
block 0 kept for block 1                 byte 56 of the frame of block 1
======================================== ========================================

The soft reset while a block is coded was not seen to fail. The valid-flag
mutant that it was written for loses only the clear by ``rst_n``, which the
step with ``rst_n`` catches.

The MBIST checks were seen to fail as listed below. Each fault is a copy of
the testbench with one change, or a copy of the present RTL with the change
of one surviving mutant, built with the Verilator command of the sign-off
bench (with ``-DMBIST_FAULTS`` for the fault-injection run) and kept
outside the repository. ``make bench-faults`` passed on the present RTL
(run 017). Its own build of a copy of the RTL with the fail flag of the
256-word two-port macro wrapper tied low failed FAIL bits 9 and 10, the
two macros of that wrapper (``BENCH FAIL ... MBIST_STATUS with FAIL bit 9
forced: expected 0x00000a00 ... seen 0x00000800``).

======================================== ========================================
Fault                                    Failing check
======================================== ========================================
Expected DONE one edge later (10,254)    mbist run, 10,253 cycles after
                                         Update-DR: expected 1000, seen 0800
Expected DONE one edge earlier (10,252)  mbist run, 10,252 cycles after
                                         Update-DR: expected 0800, seen 1000
Every force of the fault-injection run   fault-injection run, all 10 cases
removed                                  (0800 seen, without the FAIL bit)
``mbist_ctrl`` clock gate clock          mbist run, 10,252 cycles after
inverted                                 Update-DR: DONE already set. The
                                         fault-injection run passes.
``mbist_ctrl`` tail count not loaded in  mbist run, the same sample, and the
the run state                            last-read case of the fault-injection
                                         run (0800 seen, FAIL bit 1 lost)
``outbuf`` BIST fail flag tied low       fault-injection run, case of FAIL
                                         bit 10 (0800 seen). The mbist run
                                         passes.
======================================== ========================================

The last-read case was also run with the force started one and two cycles
earlier on the copy with the short tail. Both still set FAIL bit 1, because
the force then also reaches word 509. Six cycles before DONE is therefore
the earliest start at which only the last compare fails.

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
* MBIST_STATUS captured at Capture-DR is taken to show the engine as it
  stood at the second TCK rise of the scan (Run-Test/Idle to Select-DR-Scan),
  because TCK stops between scans and the status crosses into the TCK domain
  through two stages.
* The 8-entry ADC FIFO is taken to keep every sample of a burst of five
  samples at four times the core clock rate, which is far above the rated
  ``adc_clk``. The read pointer reaches the ADC side only with ``adc_clk``
  rises, so two samples after such a burst the FIFO looks seven entries
  full while it holds none, and it must still take the sample.
* SCLK may stay low for longer than four ``clk`` periods, because the
  specification gives only a minimum. The bench holds it low before the
  last bit of one write to place a soft reset inside a frame.

6. Not covered
==============

The points below are not covered by these runs.

* Gate-level runs on the synthesized and final netlists, and the
  four-state reset simulation of DR-6. The bench is written for them (it
  judges nothing before ``rst_n`` has acted and initializes its own
  variables), but they were not run.
* FFT_SCALE and THRESHOLD writes within a line are checked only early in
  the load of the block before (case ``retune``) and in the last block of a
  line (refusals run), not in the last cycles before a load starts.
* BUTTERFLIES = 2 after the change to one butterfly, scan shift, and the
  bist mode at other clock rates. The bench holds ``test_mode`` and
  ``scan_en`` low and does not override parameters.
* A failing macro in the sign-off runs. It cannot be made from the ports,
  and the fault-injection run of section 2.1 is kept out of them.
* The exact BIST run length with fewer than all macros selected, and the
  FAIL bits with more than one failing macro.
* SCLK slower than the fastest rate (apart from the held bit of one write),
  ADC rates other than 6 and 9 Msample/s and the bursts of the stats run,
  and the setup and hold of the link receiver, which belong to timing
  sign-off.
* The distance rule of statistics updates (DR-2, DR-13) is checked by the
  assertion in ``baq_stats`` and through the coded output, not by the bench
  directly.
