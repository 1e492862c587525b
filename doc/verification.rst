======================
Skiff-BAQ verification
======================

1. Testbench
============

Both parts are verified at their top level by one self-checking
testbench, ``skiff_baq_tb``. The butterfly count comes from the part's
design description as the define ``BUTTERFLIES``, which is 2 in the
description of ``skiff_baq2`` and taken as 1 where a description defines
none, as that of ``skiff_baq`` does. The count also names the top through
the preprocessor, so the bench holds ``skiff_baq`` or ``skiff_baq2`` once,
as ``dut``, and reaches it only through its ports. The same bench can
therefore run on the RTL and on the netlists of either part. It is built
by Verilator with ``--binary --timing`` and runs from the repository root
once for each run of section 2, with ``+period_ns`` set to the core clock
period. The fault-injection run of section 2.1 is the only code that
reaches inside ``dut``. It is compiled only when ``MBIST_FAULTS`` is
defined, which the sign-off builds never do.

Link bytes are compared in order with the vector cases written by the
bit-exact model of the datapath, so every word of every frame (header,
configuration, scale and code words) is checked in each run that sends
frames. A failed comparison names the frame of the run, the word and its
byte. Registers, refusals, status outputs, the TAP and the reset
behaviour are checked against the specification (Skiff-BAQ range compressor
and coder) directly. Every failed check prints a line that starts with
``BENCH FAIL`` and gives the simulated time, the expected and the seen
value. A run passes when its last line is ``BENCH PASS``.

The values that follow the butterfly count are listed below. Both parts
have the same function, so every other expected value, and every case of
section 1.3, serves both.

==================== ========================= =========================
Value                ``skiff_baq``             ``skiff_baq2``
==================== ========================= =========================
BUTTERFLIES          1                         2
IDCODE               0x25B4_0001               0x15B4_2001
ID register          0x5B40_0001               0x5B42_0001
ADC period           166.68 ns (6 Msample/s)   83.33 ns (12 Msample/s)
Stage                512 cycles                256 cycles
Block budget         14,400 cycles             7,200 cycles
Line spacing         14,720 cycles             7,200 cycles
Macros under MBIST   9                         11
==================== ========================= =========================

Select bits 4 and 5 of MBIST_CTRL name ``bank2`` and ``bank3``, which only
``skiff_baq2`` has. Every BIST run of the bench sets them, so the runs on
``skiff_baq`` also show that the two bits select nothing there.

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
``adc_*``            the rated period of the part (section 1), and 1.5
                     times the rated rate in the overrun run. I and
                     ``adc_valid`` are set a quarter period before the falling
                     edge and Q a quarter period before the rising edge. Data
                     outside runs are random. The stats run adds four bursts
                     of five samples at a quarter of the core period.
``spi_*``            mode 0, SCLK four ``clk`` periods high and four low from
                     the falling ``clk`` edge, chip select high for six
                     periods between frames. SCLK can be held low before the
                     last bit of a frame, so that a write acts at a chosen
                     byte of a link frame or at a chosen ``clk`` edge.
``jtag_*``           TCK at 100 ns, stopped between accesses. TDI and TMS are
                     set at the falling edge and TDO is taken 2 ns before the
                     next falling edge. TRST is low for 50 ns. Where a BIST
                     run is timed or a start meets an SPI write, the scan is
                     placed so that the TCK rise in question lies in the
                     middle of a ``clk`` cycle, and a rise closer than a
                     tenth of a period to a ``clk`` edge, or in another
                     cycle than the one predicted, fails the run.
``test_mode``,       low
``scan_en``
==================== ==========================================================

Runs of a case are separated by the block budget less 200 core cycles with
``adc_valid`` low (14,520 cycles for ``skiff_baq`` and 7,000 for
``skiff_baq2``), more than a block (12,260 and 6,628 cycles). A shorter gap
lets a line start while the last block of the previous line is still being
coded, and the cases assume that this never happens.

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
Frame runs     Every run of ``link_valid`` holds exactly 632 bytes, one
               frame. A longer run fails, because the output buffer must
               then have held words of two frames. A shorter run must end
               at ``rst_n`` or within 20 cycles of the last SCLK rise of a
               write that sets SOFT_RESET, and it is counted as a cut
               frame.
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
run lengths, the configuration and the expected link bytes. Cases
``retune`` and ``config`` also hold the FFT_SCALE and THRESHOLD of each
frame, and case ``bist`` holds the MBIST select of a BIST run made before
each line, which the model applies to its statistics counts. The tables are
the same in every case. A run loads each table it needs once over SPI and
writes only the words that differ from what it last wrote, because table
loading dominates the run time.

The frames do not depend on the butterfly count, so one set of cases serves
both parts. ``make cases-check`` runs the generator once for each part, with
the part's design description, and compares what it writes with the
committed cases. The generator then checks that the BIST runs of case
``bist`` select every working bank of the part. ``make model-test`` runs
the model's checks once for each part, including the bank mapping of its
butterfly count. Both targets take the parts from ``PARTS`` and run them
side by side under ``make -j``, each part failing on its own.

The line number in byte 1 of a frame header is expected to be the number
the chip gives the line, counted from the last ``rst_n``, so a case line can
be replayed after other lines. Where no model data exist (the line that
follows an overrun), only the header, the configuration word and the index
field of each scale word are compared, with their values derived from the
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
                         its third block at the rated rate. Every link byte,
                         the block registers after every frame, and
                         LINE_COUNT, LINE_DONE, ``status_irq`` and
                         ``status_busy`` after ENABLE is cleared.
``+test=passes``         Case ``impulse``: impulses in the valid and the       DR-1
                         overlap part and a single-bin tone, with mixed
                         scaling bits. Every byte and the PASS_LATENCY of
                         every block. Then case ``retune`` after a soft
                         reset, with FFT_SCALE and THRESHOLD written early in
                         the load of blocks 0 and 1 for the next block.
``+test=stats``          Case ``stats``: two 2-block lines whose BAQ block     DR-2, DR-13,
                         levels differ from entries b + 1 and b + 8 and from   CR-8, CR-14
                         the other line. Every byte. Each line carries four
                         ADC bursts that the 8-entry FIFO must hold whole.
                         Then case ``bist``, whose lines are separated by
                         BIST runs with and without the statistics macro
                         and no soft reset, and ``jtag_trst_n`` at four
                         places in the start part of a start on an idle
                         chip, each followed by a line that shows that a
                         run taken had the statistics macro in it.
``+test=lines``          Case ``lines`` (lines of 3, 10, 1 cut, 0 and 2        DR-5, DR-16,
                         blocks), then case ``stats`` after a soft reset       DR-41
                         with stale entries of both parities. ENABLE set in
                         a run, and a soft reset and ``rst_n`` in a run, each
                         followed by a line. Last, with LINE_BLOCKS 1, a
                         line of 768 samples, lines of 1 and 100 samples
                         that start while its block is in flight, and a
                         line of 768 samples whose header must show no
                         previous sums.
``+test=refusals``       Case ``stall`` with requests in block 0 (twiddle,     DR-3
                         running and selected replica refused, other replica
                         accepted), LINE_BLOCKS and REPLICA_SELECT written in
                         a line, FFT_SCALE and THRESHOLD in the last block.
                         Case ``lines`` line 0 with the new settings, with
                         table writes and an MBIST start in the tail of its
                         last block and in the link drain. Case ``stats``
                         afterwards.
``+test=overrun``        Case ``stall`` at 1.5 times the rated rate, frames    section 2.3 of
                         matched by block index, OVERRUN, OVERRUN_COUNT and    the
                         the statistics count of the next line. Case           specification
                         ``saturation``.
``+test=resets +seed=1`` ``rst_n`` alone from the start with TCK and           DR-6, DR-11,
``+test=resets +seed=2`` ``adc_clk`` stopped. A soft reset in a butterfly      DR-14, DR-15,
                         pass, ``rst_n`` in a frame, ``jtag_trst_n`` in
                         traffic and in a TAP shift, and both together, each
                         followed at once by an SPI frame, a TAP access and
                         an ADC line. Sweeps of ``rst_n`` and ``jtag_trst_n``
                         over the end of an SPI word and the Update-DR
                         crossing, of ``rst_n`` over an ADC FIFO write
                         (offsets 0 to 4 with seed 1, 5 to 9 with seed 2,
                         random with a higher seed), and soft resets at        CR-12
                         random points of a run. A soft reset and then
                         ``rst_n`` while a block is coded (8 to 40 bytes into
                         its frame), each followed by a 2-block line. Each
                         frame cut by a reset must end at the byte where the
                         reset came.
``+test=tap``            IDCODE, IR capture, BYPASS and every unlisted         DR-3, DR-6
                         instruction, scans through Pause and empty scans,
                         Test-Logic-Reset under either reset. Register reset
                         values, reserved bits, undefined addresses, the
                         LINE_BLOCKS range and interrupts. MBIST with every
                         select bit set and refused SPI writes while it
                         runs, START held high, and a start while busy.
``+test=bist_meet``      An MBIST start met by an SPI write taken in           DR-17, DR-18,
                         ``D - 1``, ``D`` or ``D + 1``: ENABLE set, a          CR-1 to CR-5,
                         replica 1 word and a twiddle word with ENABLE         CR-8, section
                         clear, a replica select change, a replica 1 word      8.2 of the
                         and ENABLE cleared with ENABLE set, and with ENABLE   specification
                         clear a replica select change, a THRESHOLD write
                         and a soft reset. CONTROL, THRESHOLD, WORD,
                         BIST_RUNNING, RUNNING and both REFUSED bits against
                         section 6.2. Every start taken beside a write that
                         it leaves alone runs to DONE, held to its edge by a
                         replica word in the last or first cycle and an
                         MBIST_STATUS sample. A second START edge and
                         ``jtag_trst_n`` during a run. Then two BIST runs
                         with MBIST_STATUS sampled in the cycle before DONE
                         is due and in the cycle of DONE. Last, starts
                         decided during a soft reset with a block in flight.
``+test=scale``          Case ``scale``: two lines at 1x and the same lines    DR-19
                         at 2x. Every byte, and from block 1 on equal code
                         words and exactly doubled scale words.
``+test=config``         Case ``config``: FFT_SCALE and THRESHOLD new for      DR-19, CR-10,
                         every block, written early in the block before or     DR-25
                         just before the load, and ``rst_n`` between frames.
                         Every byte, and each configuration word against the
                         values standing at its block's load. Then the same
                         frames with writes taken at the load-start edge
                         and one edge before it. Last, a one-block line on
                         replica 1 with REPLICA_SELECT moved to replica 0
                         during the line, and a replica 1 word taken at the
                         load-start edge of the block, which must be
                         refused with WORD unchanged.
======================== ===================================================== ==================

The three runs at the end are described in section 2.2, and the cases that
follow case ``stats`` in the stats run in section 2.3. The frame-run monitor
of section 1.2 answers CR-11 in every run.

2.1 Fault-injection run
-----------------------

A macro that reads back wrong data cannot be made from the ports, so the
check of the FAIL bits needs forces inside ``dut``. The sign-off tool
refuses a bench that reaches inside the design, and its mutation and
gate-level runs use flattened netlists in which these paths do not exist.
The run ``+test=mbist_faults`` is therefore built apart by ``make
bench-faults``, with ``-DMBIST_FAULTS``, the kit's SRAM models and
functional models of the other kit cells (``tb/cell_models.sv``), and it is
not in the run list of the design description. ``make bench-faults``
builds and runs it once for each part of ``PARTS``, with the files and
defines of the part's design description, and ``make test`` runs it. A
build without the define fails the run at once. The forces on ``bank2``
and ``bank3`` are made by a module bound into every 256x32 two-port
wrapper, because Verilator also resolves names in the generate branch that
the butterfly count leaves out.

Each case starts a BIST run on every macro, forces one bit of one macro's
read data, reads MBIST_STATUS eight cycles after DONE is due and releases
the force. The cases are listed below.

======================= ======================================== ==========================
Case                    Force                                    Expected MBIST_STATUS
======================= ======================================== ==========================
Each macro of the part  bit 0 of the port A data output (the     DONE and that macro's
in turn (9 or 11)       single port of the one-port macros) at   FAIL bit alone
                        1 from the start of the run
Last read of the run    bit 0 of the port B data output of       DONE and FAIL bit 1
                        ``ring1`` at 0 from six cycles before
                        DONE is due
======================= ======================================== ==========================

In the last case only word 511 of the final up(r0) reads back wrong,
because word 510 reads 0 in bit 0 and the force starts after word 509 has
been taken. Its compare is the last of the run, so a tail that ends early
loses it.

``make sim-mbist`` runs the same BIST through the TAP on the final netlist
with Icarus Verilog, once with the kit's macro models and once for each of
the 9 macros with one stuck bit in that macro alone. The stuck models follow
the behaviour of the kit's models and datasheets, and the parameters of each
run set the stuck bit in the chosen instance only. A run passes when DONE is
set with no FAIL bit, or with the FAIL bit of the faulty macro alone. Any
other compile or run message, a missing macro or a time-out fails the check.
``make sim-mbist-bad`` shows it failing on a stuck bit in ``ring0`` with
FAIL bit 1 expected and on a run with no stuck bit planted.

2.2 Frame and MBIST start runs
------------------------------

The scale run plays case ``scale``, whose lines 3 and 4 repeat lines 0 and
1 with every sample doubled. Its signal repeats every four samples, with
spikes every 32, 64, 128 and 256 samples at a quarter of that period, and
passes the identity replica with FORWARD 0x3FF and INVERSE 0. Every twiddle
that such a signal meets with a nonzero operand is 1 or -j and every scaled
sum is even, so from block 1 on no result rounds and the outputs at 2x are
exactly twice those at 1x. A threshold at 2x, ``floor(2 S F / 2^14)``, can
exceed twice the threshold at 1x by one, which changes a code only for a
component that lies exactly on a threshold at 1x. The generator checks on
the model that no component does, so the bench requires equal code words
and scale words of exactly ``2 S``, with no tolerance. Block 0 of each line
starts with the 256 zero samples of the overlap, which breaks the pattern,
so its results round and its frames are compared with the model only.

The config run plays case ``config``, with new FFT_SCALE and THRESHOLD
values for every frame. The values of frames 1 and 5 are written about 350
cycles after the block before became ready, while that block is in flight.
Those of frames 2 and 3 end about 250 cycles before their own block becomes
ready. ``rst_n`` follows frame 3, and frame 4, block 0 of the line after
it, runs with the reset values. The bench notes the register values at the
sample that makes each block ready and compares each received configuration
word with ``{F1, F2, F3, HF, HI}`` formed from them. A write that ends after
its block was ready fails the run.

The bist_meet run first finds the edge that takes an SPI write. It writes
ENABLE and counts the edges from the last SCLK rise to the rise of
``status_busy``, less one for the output register. Each of the 27 cases
then starts with ``rst_n``, loads MBIST_CTRL with START clear, and starts
an SPI write and, a fixed number of cycles later, the scan that sets START.
The last SCLK rise is held back so that the write is taken by the edge that
ends ``D - 1``, ``D`` or ``D + 1``, where ``D`` ends with the fourth ``clk``
edge after the Update-DR rise. The bench checks that the rise came in the
predicted cycle, away from a ``clk`` edge, and that the write was taken at
the intended edge. Every write is placed in each of the three cycles, and
the expected outcomes, from section 6.2 of the specification, are the
following.

================================ ========= ======= ======= ======== ========
Write                            Cycle     Write   RUNNING REFUSED  REFUSED
                                           taken           (STATUS) (MBIST)
================================ ========= ======= ======= ======== ========
CONTROL = 0x1, ENABLE clear      D - 1     yes     0       1        1
CONTROL = 0x1, ENABLE clear      D, D + 1  no      1       1        0
Replica 1 word, ENABLE clear     D - 1     yes     1       0        0
Replica 1 word, ENABLE clear     D, D + 1  no      1       1        0
CONTROL = 0x3, ENABLE set        all three yes     0       1        1
Replica 1 word, ENABLE set       all three yes     0       1        1
CONTROL = 0x0, ENABLE set        D - 1     yes     1       0        0
CONTROL = 0x0, ENABLE set        D, D + 1  yes     0       1        1
CONTROL = 0x2, ENABLE clear      all three yes     1       0        0
THRESHOLD, ENABLE clear          all three yes     1       0        0
CONTROL = 0x6, ENABLE clear      all three yes     1       0        0
Twiddle word, ENABLE clear       D - 1     yes     1       0        0
Twiddle word, ENABLE clear       D, D + 1  no      1       1        0
================================ ========= ======= ======= ======== ========

A CONTROL write is seen as taken in CONTROL, a THRESHOLD write in
THRESHOLD and a table word in WORD of TABLE_ADDR. The soft reset (0x6)
also sets REPLICA_SELECT, because the soft reset itself leaves no trace at
the ports of an idle chip. RUNNING is read both as BIST_RUNNING in STATUS
and through the TAP. Where only the start is refused, ``status_error`` must
rise exactly three edges after the edge that ends ``D``, which places
REFUSED in STATUS one cycle after REFUSED in MBIST_STATUS. Where nothing is
refused it must stay low.

Each start taken beside a CONTROL write of 0x0, 0x2 or 0x6, a THRESHOLD
write or a twiddle word runs to its end, and the bench holds its DONE edge
to the 10,253rd ``clk`` edge after the Update-DR rise from both sides. With the write in ``D`` a replica 1 word is placed in the last
cycle of the run, which must refuse it, and MBIST_STATUS is sampled in the
next cycle, which must show DONE. With the write in ``D - 1`` or ``D + 1``
the word is placed in the first cycle with DONE set, which must take it,
and MBIST_STATUS is sampled in the cycle before, which must show RUNNING.
MBIST_STATUS then reads DONE with no FAIL bit and REFUSED clear.

The twiddle word goes to address 0 with every bit set, beside a start on
every macro. The run writes address 0 first and reads it back 512 accesses
later, so a word that reached the macro after the run had begun would set
FAIL bit 8. The REFUSED bit of a refused twiddle word is cleared before the
end of the run is checked.

The start of the last case (ENABLE written in ``D + 1``) also runs to its
end. STATUS is cleared, MBIST_CTRL is loaded with START clear and then set
again, and the second rising edge of START must be refused, with REFUSED in
STATUS and RUNNING and REFUSED in MBIST_STATUS. ``jtag_trst_n`` is then
pulsed for 50 ns, and the run must still end at its edge as above, with
MBIST_STATUS reading DONE and REFUSED and no FAIL bit. After one more
``rst_n`` the run ends with the two BIST runs whose MBIST_STATUS is sampled
in the cycle before DONE is due and in the cycle of DONE.

Six more cases meet a start with a soft reset while a block is in flight.
Each starts with ``rst_n``, sets LINE_BLOCKS to 1 and ENABLE, sends a
1-block line, clears ENABLE about 300 cycles after the block's last sample
and loads MBIST_CTRL with START clear. A CONTROL write of 0x4 is then taken
at the edge that ends ``D - 5`` to ``D``, so that ``D`` lies inside the
four cycles of the soft reset for ``D - 4`` to ``D - 1``. The start must be
taken exactly when BUSY was clear in ``D``, as ``status_busy`` shows it in
``D + 1``. A start that is taken must set BIST_RUNNING and RUNNING and run
to its DONE edge, held from both sides as above, and one that is refused
must set REFUSED in STATUS and MBIST_STATUS. CONTROL must read 0 and BUSY
clear, and the block, which the soft reset ends before it is coded, must
send no byte.

The config run ends with the frames of case ``config`` played again with
writes at the load-start edge. That edge is not seen at the ports, so the
bench finds it first. The ADC source is parked and each line is launched at
a falling ``clk`` edge, so every launched line has the same phase against
``clk`` and its blocks load at the same edges counted from the launch. A
1-block and a 2-block line are played with LINE_DONE enabled in
IRQ_ENABLE, and the load-start edge of each line's last block is taken as
the rise of ``status_irq`` less three edges and less BLOCK_CYCLES (section
5). After ``rst_n``, line 0 of the case is played with THRESHOLD of frame 1
taken at the load-start edge of block 0 and FFT_SCALE of frame 1 one edge
before the load of block 1. After another ``rst_n``, line 2 is played with
FFT_SCALE of frame 5 at the load-start edge of block 0 and THRESHOLD one
edge before the load of block 1. Every byte and each configuration word
are compared with the model's frames 0 to 5. A write at the load-start
edge must reach the next block and one taken an edge earlier the block being
loaded, so a bench edge or a chip latch that is one edge off fails one of
the two.

2.3 Statistics counts and TAP reset
-----------------------------------

The stats run goes on after case ``stats`` with ``rst_n`` and case
``bist``. Lines 0 and 1 are played, ENABLE is cleared, and BIST runs on the
ring, working bank, statistics and output buffer macros (select 0x63F).
ENABLE is set again without a soft reset and line 2 is played. The same
follows with select 0x43F, which leaves the statistics macro out, before
line 3. Each run must show RUNNING in its last cycle and DONE with no FAIL
bit after it. Every byte is compared with the model, which clears the
counts for a run on the statistics macro. Line 2 repeats the samples of
line 1, so the two differ only through the previous sums (12 for each
block of line 1, none for line 2), and line 3 is coded against the sums of
line 2. The tables stay out of both runs, so they need not be loaded
again. Each line starts once the frames of the line before have left, so
the gap of section 1.1 is not needed.

The ``jtag_trst_n`` sweep follows. Each of its four places starts with
``rst_n`` and block 0 of line 0 of case ``bist`` as a 1-block line, clears
ENABLE and loads MBIST_CTRL with select 0x63F and START clear. The scan
that sets START then runs, and ``jtag_trst_n`` falls for 50 ns at place 0
between the Update-DR rise and the next ``clk`` edge, or at place ``k`` (1
to 3) in the middle of the cycle after edge ``k``, counted as in section
8.2 of the specification, so place 3 lies in ``D``. Where STATUS then shows
BIST_RUNNING, MBIST_STATUS must show RUNNING in the last cycle of the run
and DONE with no FAIL bit and REFUSED clear after it, and otherwise it must
read zero. ENABLE is set and block 0 of line 1 is played. Its frame must
equal the model's frame of line 1 (12 previous sums, counts kept) or of
line 2 (none, the statistics macro was in the run), and a frame with no
previous sums after no run fails. A run that is taken tests the macros
that SELECT named with START (specification, section 8.2), so a frame with
previous sums after a run that was taken fails as well. The bench prints
which it saw.

3. Checked limits
=================

The numeric limits checked by the bench are listed below for each part.
BLOCK_CYCLES and the phase registers are read after every frame of the
workload, passes, stats and saturation cases.

==================== ================= ================= =========================================
Quantity             ``skiff_baq``     ``skiff_baq2``    Source
==================== ================= ================= =========================================
BLOCK_CYCLES         11,968 to 14,400  6,336 to 7,200    block budget (specification, section
                                                         9), above the sum of the phase minimums
LOAD_CYCLES          512 to 528        512 to 528        1,024 words at two a cycle, plus one
                                                         turnaround
FORWARD_CYCLES       5,120 to 5,280    2,560 to 2,720    10 stages of 512 or 256 cycles, plus ten
                                                         turnarounds
MULTIPLY_CYCLES      1,024 to 1,040    512 to 528        1,024 bins at one or two a cycle, plus
                                                         one turnaround
INVERSE_CYCLES       5,120 to 5,280    2,560 to 2,720    as FORWARD_CYCLES
CODING_CYCLES        192 to 300        192 to 300        768 words at four a cycle
Phase sum            BLOCK_CYCLES ± 2  BLOCK_CYCLES ± 2  the phases join without a gap
PASS_LATENCY         1 to 12 per pass  1 to 12 per pass  12-cycle butterfly pipeline
MBIST DONE           exactly 10,253    exactly 10,253    ``clk`` edges after the Update-DR rise
                                                         of START (specification, section 8.2),
                                                         bist_meet run
MBIST decision       edge 4            edge 4            after the Update-DR rise of START, the
                                                         edge that ends ``D`` (section 8.2),
                                                         bist_meet run
Scale words at 2x    exactly 2 S       exactly 2 S       with equal code words, blocks 1 and 2
                                                         of each line, scale run
MBIST run, polled    9,740 to 10,765   9,740 to 10,765   10,253 ± 5% in the tap run, which polls
                                                         MBIST_STATUS once a scan
Frame run            exactly 632       exactly 632       one run of ``link_valid`` a frame
                     bytes             bytes             (specification, sections 4.3 and 5),
                                                         fewer only when cut by a reset, every
                                                         run
Configuration latch  the load-start    the load-start    a write at that edge to the next block,
                     edge              edge              one edge earlier to the block loaded
                                                         (section 3.1), config run
==================== ================= ================= =========================================

The MBIST run length is the same for both parts, because the longest
macros (the ring and the replicas, 512 words) are the same.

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

The bench of both parts was run on the RTL of the base-layer revision
(commit c261530, run 032), with the bench, model and cases of this
section, by the two commands below (signoff 1.6d, Verilator 5.046, the
tool's models of the kit cells, pads and macros), side by side, on a
machine shared with placement runs.

    signoff run signoff/skiff_baq.toml --only lock,design,bench,coverage,mutants

    signoff run signoff/skiff_baq2.toml --only lock,design,bench,coverage,mutants

The same commands on the RTL before the revision (commit 6b0e85e) with
the present bench failed the runs ``lines``, ``config`` and ``stats`` on
both parts and passed every other run (section 4.2).

The runs gave the results below. The wall time is the one that each run
reports, with the twelve runs of a part started together.

======================== ============================= =================================
Run                      ``skiff_baq``                 ``skiff_baq2``
                         result, core cycles, wall (s) result, core cycles, wall (s)
======================== ============================= =================================
``+test=workload``       pass      541,134     4.7     pass      474,390     5.6
``+test=passes``         pass      567,240     2.9     pass      489,428     4.3
``+test=stats``          pass      969,265     8.4     pass      743,453     5.8
``+test=lines``          pass    1,232,560     7.1     pass      828,674     6.7
``+test=refusals``       pass      912,208     6.3     pass      799,028     6.1
``+test=overrun``        pass      603,348     4.2     pass      510,380     5.4
``+test=resets +seed=1`` pass    1,330,966    10.7     pass      936,359     8.3
``+test=resets +seed=2`` pass    1,337,099     9.2     pass      925,605     7.6
``+test=tap``            pass       52,411     0.6     pass       52,411     0.4
``+test=bist_meet``      pass      374,293     2.8     pass      330,057     3.5
``+test=scale``          pass      658,206     4.5     pass      529,822     3.8
``+test=config``         pass      784,729     6.5     pass      607,253     7.0
======================== ============================= =================================

Both commands gave SIGNOFF PARTIAL with every check that they ran passed
and ``signoff/pending`` empty. The lines and config runs are longer than
before by their new cases, and the resets runs by the shorter window of
their random soft resets. The other runs took the core cycles of the RTL
before the revision. The runs of ``skiff_baq2`` take fewer core cycles,
because its blocks and sample periods are half as long while every run
loads the same tables over SPI.

============================ ============================== ==============================
Check or figure              ``skiff_baq``                  ``skiff_baq2``
============================ ============================== ==============================
bench                        pass, 12 of 12 runs            pass, 12 of 12 runs
``rtl_simulation_s``         28.8                           26.4
coverage, lines              99.4% (1,414 of 1,423)         99.4% (1,433 of 1,442)
coverage, branches           98.7% (617 of 625)             98.7% (623 of 631)
mutants, all                 29 of 30 (bar 26)              28 of 30 (bar 26)
mutants, control             17 of 20 (bar 14)              17 of 20 (bar 14)
``block_cycles``             12,260 (limit 14,400)          6,628 (limit 7,200)
phases                       517, 5,240, 1,036, 5,270, 197  517, 2,680, 524, 2,710, 197
``pass_latency``             12                             12
``power_from_ns``            3,864,611                      3,672,410
``power_to_ns``              3,964,864                      3,723,693
``mbist_cycles``             10,299                         10,299
============================ ============================== ==============================

The mutants are drawn afresh from the RTL as it stands. ``skiff_baq``
kept four survivors: the ``outbuf`` fail flag, the ``baq_coder`` total
sum, the ``sram_port`` read enable and the ``fft_ctrl`` coding flag, each
argued below and in section 4.1. ``skiff_baq2`` drew the last three and
the two of its own listed below with the reasons. None of the mutants
drawn lies on a line of the revision. The bench is locked, so no run was added for the
survivors.

============================================ =================================
Survivor of ``skiff_baq2``                   Reason
============================================ =================================
``replica_store`` read of ``replica0``       Equivalent. ``replica0`` then
stuck at 1                                   reads in every cycle without a
                                             host write, which still wins. In
                                             a multiply on replica 0 it reads
                                             as before. In every other cycle
                                             its word is steered away by the
                                             delayed replica select or not
                                             used, because the butterflies
                                             take replica words only in the
                                             multiply pass.
Bit 17 of ``bank0`` port B read data stuck   Equivalent. With two butterflies
at 0 in the read crossbar of lane 3          lane 3 reads only banks 1 and 3
                                             in the transform passes and
                                             port A while coding. It selects
                                             ``bank0`` port B only in the
                                             idle, load and multiply phases.
                                             The multiply pass does not use
                                             the upper operand and writes
                                             lanes 0 and 2 alone, so its data
                                             reaches no written result or
                                             code.
The soft-reset value of ``fft_ctrl``'s       Equivalent. ``coding`` then
``coding`` register inverted                 stands at 1 from a soft reset to
                                             the next coding phase. It is read
                                             only together with ``code_done``
                                             or ``code_read``, which the coder
                                             raises only in a coding phase,
                                             and the coding phase sets it at
                                             its start as before.
============================================ =================================

``make bench-faults`` passed on both parts on the revised RTL (run 032),
two builds side by side, with the assertions ``fail_before_done`` and
``fail_flags_final`` on, including the case in which only the last compare
of the run fails. ``make model-test``, ``make cases-check`` and ``make
formal`` passed for both parts.

The runs below were made on the release 1.1 RTL (commit c41a81a) with one
butterfly by the release 1.1 bench check, ``signoff run
signoff/skiff_baq.toml --only lock,design,bench,coverage,mutants --out
build/signoff-bench-1.1`` (signoff 1.6d), with Verilator 5.046 and the
tool's models of the kit cells, pads and macros. Every run was started with
``+period_ns=8.695``. The wall time is the one that each run reports, with
four runs in parallel on a machine shared with other jobs. The sign-off tool
allows twelve runs, so the cases added for release 1.1 were placed in
existing runs, and the exact BIST run length of the former mbist run is
checked at the end of the bist_meet run.

======================== ========= =========== ========== =====================
Run                      Result    Core cycles Wall (s)   Failed checks
======================== ========= =========== ========== =====================
``+test=workload``       pass          541,134       2.4
``+test=passes``         pass          567,240       2.8
``+test=stats``          pass          969,265       5.0
``+test=lines``          pass        1,170,304       6.0
``+test=refusals``       pass          912,208       3.8
``+test=overrun``        pass          603,348       2.8
``+test=resets +seed=1`` pass        1,342,334       6.5
``+test=resets +seed=2`` pass        1,330,967       6.7
``+test=tap``            pass           52,411       0.3
``+test=bist_meet``      pass          374,293       1.8
``+test=scale``          pass          658,206       3.5
``+test=config``         pass          754,672       3.8
======================== ========= =========== ========== =====================

The twelve runs took 45.5 s together, and the tool noted that they took 45 s,
over the 40 s that the bench is allowed. The machine ran them about twice as
slowly as in run 020: the nine runs that release 1.1 left unchanged took
34.8 s here against 18.6 s there. The cases added for release 1.1 add 12% to
the simulated cycles (9,274,000 against 8,288,000 in run 020).

The fault-injection run of section 2.1 was built with the commands of
``make bench-faults`` into a folder of its own, with the kit's SRAM models
and the project's cell models, unoptimized, on the release 1.1 RTL. It
passed in 113,543 core cycles and 2.2 s after a build of 4.8 minutes.

The netlist simulation of section 2.1 gave the result below as ``make
sim-mbist`` with ``NETSIM`` set to the final database of run 019, whose
netlist equals that of run 020, running eight simulations at once on a
machine shared with other jobs. ``make sim-mbist-bad`` on the same database
failed both of its runs for their own reasons in 2.8 minutes.

=============================== ================================== ==========
Runs                            Result                             Wall (min)
=============================== ================================== ==========
10, the kit's models and one    pass, FAIL 000 in the run with the        7.1
stuck bit in each of the 9      kit's models and the faulty
macros                          macro's FAIL bit alone in each
                                other run
=============================== ================================== ==========

The coverage and mutation checks ran in the same release 1.1 bench check
(coverage 2.8 minutes and mutants 5.9 minutes, run beside each other, 5.9
minutes in all). Coverage reached 99.4% of the RTL lines (1,396 of 1,405) and 98.7%
of the branches (607 of 615). The four lines that release 1.1 adds to
``baq_stats`` are reached. The branches not reached are those of release
1.0: the scan multiplexers of ``adc_rx`` and ``skiff_core``, the default
arms of two state machines in ``fft_ctrl`` and ``mbist_ctrl``, one more arm
of ``mbist_ctrl``, a BIST read mismatch in ``sram_port`` and the arm of
``baq_coder`` for a partial count of previous sums, which counts in steps
of 12 never reach. The BIST read mismatch is reached only by the
fault-injection run, which is not part of this check.

The mutation check caught 29 of 30 mutants over all modules and 17 of 20 in
control logic, against bars of 26 and 14. Two mutants of the first draw and
one of the second were proved equivalent and one was set aside by the
tool's rule for macro pins. The run that caught a mutant was the workload
run for 23 of the 46 caught, the tap run for 12, the bist_meet run for 7,
the overrun run for 2, and the stats run and the resets run with seed 2 for
one each. The survivors are the four of release 1.0. The ``fft_ctrl``
coding-flag mutant, which the tool proved equivalent in an earlier run,
stayed undecided again and counts as a survivor.

The survivors are listed below with the reason that reading the RTL gives.
Three are equivalent at the ports, and one stands as a miss of the sign-off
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
                                             simulation of MBIST sets FAIL bit
                                             10 with a stuck bit in the
                                             ``outbuf`` macro, but it runs on
                                             the final netlist and not on
                                             mutants.
``baq_coder`` total sum loaded in every      Equivalent. The sum is reloaded
step                                         from the current sum and the
                                             statistics read register, which
                                             both hold their step 6 values
                                             until the sum has been used,
                                             also by the scale word, which
                                             takes it at the store step. The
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
``fft_ctrl`` coding flag set by the soft     Equivalent, proved by the tool in
reset                                        the run before. The flag is read
                                             only together with ``code_read``
                                             or ``code_done``, which the coder
                                             raises only after
                                             ``code_start``, and
                                             ``code_start`` comes in the
                                             cycle in which the coding phase
                                             sets the flag anyway.
============================================ =================================

4.1 Figures
-----------

The workload run of the bench check above printed the figures below. Every
block whose registers were read, in the workload, passes, stats and overrun
runs, gave the same phase counts.

=================== ============ ==========================================
Figure              Value        Note
=================== ============ ==========================================
``block_cycles``    12,260       worst block, limit 14,400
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

The bist_meet run read MBIST_STATUS 1000 (RUNNING) 10,252 ``clk`` cycles
after the Update-DR rise of START and 0800 (DONE) 10,253 cycles after it, as
section 8.2 of the specification gives. It found an SPI write taken four
edges after its last SCLK rise, and all 27 meeting cases gave the outcomes
of section 2.2. The scale run found 48 BAQ block pairs with equal code words
and doubled scale words.

The starts met by a soft reset with a block in flight gave the outcomes
below in the bist_meet run.

============================== ============ ================================
Soft reset taken at the end of BUSY in D    Start
============================== ============ ================================
``D - 5`` to ``D - 2``         clear        taken, run to its DONE edge
``D - 1`` and ``D``            set          refused
============================== ============ ================================

The config run found the load-start edges of blocks 0 and 1 at 14,783 and
29,504 edges after the launch of a line, each 23 edges after the
``adc_clk`` rise that captures the block's last sample, and the four writes
at and before those edges reached the frames of section 2.2. Each resets
run counted three cut frames (seed 1: 279 bytes cut by ``rst_n``, 39 by the
soft reset and 15 by ``rst_n`` in coding, seed 2: 196, 28 and 26), and every
other frame of every run held 632 bytes.

The ``jtag_trst_n`` sweep of the stats run saw the outcomes below. Every run
that was taken ended with DONE, no FAIL bit and REFUSED clear, and every
next line matched the model.

======================================= =========== ==============================
``jtag_trst_n`` falls                   Run         Statistics macro in the run
======================================= =========== ==============================
between the Update-DR rise and edge 1   none        no run, counts kept
between edges 1 and 2                   taken       no, though SELECT named it
between edges 2 and 3                   taken       yes
between edges 3 and 4 (in ``D``)        taken       yes
======================================= =========== ==============================

4.2 Failures found
------------------

The run ``+test=resets +seed=1`` failed on ``skiff_baq2`` in run 022. The
assertion ``ring_read_first`` of ``input_ring`` failed at 6,858,861 ns, on
the first sample of the line after a soft reset that was taken at cycle
788,351, about 20 cycles into the load of block 0. The check tracked a
load in ``loading`` and ``requested``, which only ``rst_n`` and the end of
a load cleared, so after a soft reset that cut a load it compared new
samples with the cut load's base and count. The function was not at
fault, because the soft reset ends the load and the next line starts at
ring position 0, and a build with assertions off passed the run with every
frame word checked. The check now clears its record on the soft reset
(DR-30), and the run passes on both parts (run 024). ``make
ring-check-bad`` shows the corrected check failing on a ring whose load
starts two words after the oldest word of the block.

The release 1.1 runs below found no failure of an outcome that the
specification states. The fault that the resets runs reported before, an SPI frame ignored when
its chip select falls in the first ``clk`` cycle after the ``clk`` domain
has left reset, is no longer seen. The check that found it (the ID register
read at once after ``rst_n``) is kept and passes in both resets runs.

The stats run fails on the release 1.0 RTL, as release 1.1 intends. Block 0
of case ``bist`` line 2 carried 12 previous sums where the model has none,
and the first of them showed the run's background (run record "Bench on the
release 1.0 RTL").

The present bench fails three runs on the RTL before the base-layer
revision (commit 6b0e85e), on both parts (run 032). Each is mended in the
revision, and each run passes on it.

======================== ========================================================
Run                      Failure on the RTL before the revision
======================== ========================================================
``+test=lines``          header byte 3 of the last line of the in-flight case
                         reads 0x0C where 0x00 is expected (DR-41)
``+test=config``         the replica 1 word at the load-start edge leaves
                         REFUSED clear and WORD incremented (DR-25)
``+test=stats``          ``jtag_trst_n`` between edges 1 and 2: run taken
                         without the statistics macro that SELECT named with
                         START (CR-8)
======================== ========================================================

4.3 Checks seen to fail
-----------------------

The checks added for the second part were seen to fail as listed below.
Each fault is a copy of one file with one change, kept outside the
repository. The fault-injection copy was built and run with the commands
of ``make bench-faults`` for ``skiff_baq2``.

======================================== ========================================
Fault                                    Failing check
======================================== ========================================
Fault-injection bench whose ``bank3``    fault-injection run, ``skiff_baq2``:
force names an instance that does not    MBIST_STATUS with FAIL bit 5 forced,
exist                                    expected 0x0820, seen 0x0800
Case ``bist`` with the release 1.1       ``make model-test`` for ``skiff_baq2``:
selects 0x60F and 0x40F                  the selects leave out working banks
                                         0x03C
Generator with the selects of one        the generator as ``make cases-check``
butterfly (bank bits 0x00C)              runs it for ``skiff_baq2`` stops,
                                         because a BIST run leaves out working
                                         banks of the part
``input_ring`` copy whose load base is   ``make ring-check-bad``: the workload
two words late (``ready_base`` +3)       run of ``skiff_baq2`` stops on
                                         ``ring_read_first`` (run 024)
``skiff_core`` copy whose pass register  ``make pass-check-bad``: the passes
holds while reads are issued             run of ``skiff_baq2`` stops on
                                         ``pass_register_current`` (run 024)
``mbist_ctrl`` copy that loads FAIL at   ``make mbist-order-check-bad``: the
the edge that sets DONE                  stats run stops on ``fail_before_done``
                                         (run 032)
``mbist_ctrl`` copy that loads FAIL      ``make mbist-flags-check-bad``: the
when the run is taken                    fault-injection run stops on
                                         ``fail_flags_final`` (run 032)
Model that adds a block to its parity's  ``make model-test``: ``count_owner``
count whichever line owns it             fails (run 032)
======================================== ========================================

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

The checks added for the frame and MBIST start changes were seen to fail as
listed below. Each fault is a copy of the present RTL or of the bench with
one change, or a changed copy of case ``scale``, built with the Verilator
command of the fault-injection run but without ``-DMBIST_FAULTS`` and kept
outside the repository. The mbist run named in the tables above is now the
last part of the bist_meet run.

======================================== ========================================
Fault                                    Failing check
======================================== ========================================
``mbist_ctrl`` of the frozen RTL, whose  bist_meet run, ENABLE set, writes in
pending start refuses host writes        ``D``: WORD stayed 37 after the replica
(DR-18)                                  1 word, CONTROL read 0x1 after the
                                         write of 0x3
Bench copy that takes ``D`` one edge     bist_meet run, five checks of the
late                                     ``D - 1`` rows (BIST_RUNNING, CONTROL,
                                         WORD, MBIST_STATUS, REFUSED)
``baq_coder`` with HF and HI swapped in  overrun run: frames matched by block
the configuration word                   (byte 7, expected 83, seen 38) and the
                                         configuration word of the line after
                                         the overrun (expected 42, seen 24)
``baq_coder`` given the FFT_SCALE        config run: configuration words of
register in place of the value latched   frames 0 and 4 (expected 0x28548c83,
at the load                              seen 0x28548c93) and the link byte
                                         comparison
Case ``scale`` with one sample of line   scale run: 25 failed checks, for
3 moved by 2, expected bytes written by  example block 1, BAQ block 0, sums
the model from the changed samples       85,120 at 1x and 170,398 at 2x, with
                                         no link byte failing
======================================== ========================================

The checks added to the bist_meet run for the meeting cases of the design
review of the changes (CR-1, CR-2, CR-4, CR-5 and CR-8) were seen to fail
as listed below. Each fault is a change of the present RTL, switched on by
a plusarg in one copy of ``mbist_ctrl``, ``cfg_regs`` and ``skiff_core``
kept outside the repository, and built with the Verilator command of the
fault-injection run without ``-DMBIST_FAULTS``. The same build passed with
no fault switched on.

======================================== ========================================
Fault                                    Failing check
======================================== ========================================
The start decided on ENABLE of the cycle bist_meet run, ENABLE cleared in
before ``D``                             ``D - 1``: BIST_RUNNING, REFUSED,
                                         MBIST_STATUS 2000 where 1000 is due
CONTROL and THRESHOLD writes refused     bist_meet run, writes in ``D`` and
while a start is taken or BIST runs      ``D + 1``: CONTROL read 0x0 after 0x2
                                         and 0x6, THRESHOLD kept its reset value
BIST_RUNNING held one cycle past DONE    bist_meet run, replica word in the
                                         first cycle with DONE refused (WORD
                                         stayed 37)
BIST_RUNNING dropped in the last cycle   bist_meet run, replica word in the
of the run                               last cycle before DONE taken
REFUSED of a refused start reaching      bist_meet run, nine cases with only
STATUS one cycle late                    the start refused: ``status_error``
                                         rose one cycle after the expected one
A start while BIST runs not refused      bist_meet run, second START edge:
                                         REFUSED clear in STATUS and
                                         MBIST_STATUS
The engine reset by the soft reset       bist_meet run, soft reset in every
                                         cycle: BIST_RUNNING and RUNNING clear,
                                         no DONE
======================================== ========================================

No fault was built in which ``jtag_trst_n`` stops a run. The check that
would catch one is the DONE edge of the run, which the faults above make
fail.

The model tests added in this round (configuration words, exact scale
words at 2x, frame mutants of the configuration latch, halving order,
scale word sum and scale word index, and the frame words of a two-line
run) each fail on their bad input in ``make model-test``.

The checks added for release 1.1 were seen to fail as listed below. The
faults are the release 1.0 RTL, built as its run record gives, a copy of the
release 1.1 RTL with four changes and a copy of the bench with two changes,
each change switched on by a plusarg. The two copies are kept outside the
repository and built with the Verilator options of the sign-off bench, and
they passed the runs named below with no change switched on. ``make
model-test`` fails the model's check of case ``bist`` on a model that keeps
the counts through a BIST run.

======================================== ========================================
Fault                                    Failing check
======================================== ========================================
Release 1.0 RTL, counts kept through a   stats run: case ``bist``, frame 8 of the
BIST run                                 run, header byte 3 expected 00, seen
                                         0c, and the next line of the
                                         ``jtag_trst_n`` sweep at places 2 and 3
Configuration latched one edge after the config run: configuration words of the
load start (``fft_ctrl``)                edge writes, frame 0 seen 0x3060a083
                                         and frame 4 seen 0x28548c83
Start decided on BUSY of the cycle       bist_meet run: soft reset at the end of
before ``D`` (``mbist_ctrl``)            ``D - 2``, start refused with BUSY
                                         clear in ``D``, besides the ENABLE rows
Twiddle words not refused while BIST     bist_meet run: twiddle word in ``D``
runs (``cfg_regs``)                      and ``D + 1`` taken (WORD 1, REFUSED
                                         clear)
Link held until the buffer holds more    workload run: ``link_valid`` high for
than 160 words (``out_buffer``)          more than 632 bytes, and the coding
                                         limit
Bench copy that marks no SOFT_RESET      resets run: ``link_valid`` fell after 39
write                                    bytes with no reset, and no frame cut
Bench copy that takes each load-start    config run: configuration words of
edge one edge late                       frames 1 and 5, whose writes one edge
                                         before the load reached the next block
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
  last bit of a write to place a soft reset inside a frame, and to place a
  write at a chosen edge in the bist_meet run.
* The edge that takes a host write is found from ``status_busy``, which
  the interface description places in a register beside its pad. The bench
  takes that register to load BUSY one edge after the edge that sets
  ENABLE, and takes every register and table write to be taken the same
  number of edges after its last SCLK rise.
* ``status_error`` is taken to load from REFUSED in STATUS one edge
  later, as ``status_busy`` does from BUSY.
* The Update-DR rise of section 8.2 is the TCK rise that leaves
  Update-DR, the last rise of the scan, as in the DONE count.
* A replica word written in ``D - 1`` while the chip is idle is taken, and
  the start is taken in ``D`` as well, so neither is refused. The
  specification states the outcome for ``D`` and for ENABLE writes only.
* LINE_DONE is taken to be set two edges after the edge that ends
  BLOCK_CYCLES, and ``status_irq`` to load it one edge later, so the
  load-start edge of a line's last block lies three edges and BLOCK_CYCLES
  before the rise of ``status_irq``.
* ``adc_clk`` is taken to be allowed to stop between lines, as the config
  run does to launch lines at a chosen ``clk`` phase.
* A start decided during a soft reset is taken to see BUSY as
  ``status_busy`` shows it one cycle later, so a block ended by the soft
  reset counts as in flight up to the edge at which BUSY falls.
* The occupancy of the output buffer is not seen at the ports. The link
  sends the stored words back to back (specification, section 5), so a
  run of ``link_valid`` longer than 632 bytes is taken as the sign of a
  buffer that held words of two frames.
* The outcome of ``jtag_trst_n`` for SELECT during the start part is not
  stated, so the stats run reports which run it saw and fails only on an
  outcome that matches no model frame or a run that does not end at DONE.

6. Not covered
==============

The points below are not covered by these runs. The bench on the
synthesized and final netlists is run by the sign-off command's gate-level
check, and the four-state reset simulation of DR-6 by ``make sim-reset``
(run 020), so neither is listed here.

* FFT_SCALE and THRESHOLD writes within a line are checked early in the
  block before (cases ``retune`` and ``config``), about 250 cycles before a
  load starts (case ``config``), at the load-start edge and one edge
  before it (config run) and in the last block of a line (refusals run).
  The load-start edge is found through the reading of section 5 on
  LINE_DONE, not seen directly.
* The scale words at 2x are checked only for signals whose transform
  rounds nothing, through the identity replica, and not in block 0 of a
  line. Such a line gives its BAQ blocks at most three different sums, and
  its blocks 1 and 2 carry the same samples.
* An MBIST start is not met in ``D - 1`` to ``D + 1`` by an FFT_SCALE or
  LINE_BLOCKS write, or while the link sends. A block in flight meets a
  start only together with a soft reset. The effect of a soft reset taken
  beside a start is not seen at the ports of an idle chip, so only the
  CONTROL write that carries it is checked there.
* A twiddle word that reaches its macro after a run has begun would set
  FAIL bit 8, but no copy of the design in which the word arrives late was
  built, so that check was not seen to fail.
* The cycle in which REFUSED is set in MBIST_STATUS by a refused start is
  not sampled. It is taken from the edge that ends ``D``, and only the
  cycle of REFUSED in STATUS is checked, through ``status_error``.
* A second START edge is given once, about 2,000 ``clk`` cycles into a run.
  ``jtag_trst_n`` within the start part is swept at four places with the
  chip idle (stats run), where only the statistics macro's part in the run
  can be seen at the ports, and while the chip is busy (resets runs).
* The previous-line count, which release 1.1 clears with the counts, is
  reloaded at the next load start, and no start can be taken while a block
  is in flight, so its clearing is not seen at the ports.
* The check that a next line with no previous sums follows no run, in the
  jtag_trst_n sweep, was not seen to fail.
* The output buffer's stall and its space gate of 12 free words are never
  reached, so their mutants cannot be caught (CR-11). The frame-run monitor
  bounds the occupancy through the link only.
* The bench checks of both parts in section 4 ran lock, design, bench,
  coverage and mutants. The gate-level runs of ``skiff_baq2`` belong to its
  whole sign-off run.
* ``pass_register_current`` is an assertion in simulation, not a proof.
  It is checked in every run of the bench, within 11 cycles of every read.
* Scan shift and the bist mode at other clock rates. The bench holds
  ``test_mode`` and ``scan_en`` low and does not override parameters.
* A failing macro in the sign-off runs. It cannot be made from the ports,
  and the fault-injection run of section 2.1 is kept out of them.
* The FAIL bits with more than one failing macro. Runs with fewer than all
  macros selected (stats run) are held to RUNNING in their last cycle and
  DONE after it, not to the DONE edge from both sides.
* SCLK slower than the fastest rate (apart from the held bit of one write),
  ADC rates other than the part's rated rate, 1.5 times that rate and the
  bursts of the stats run,
  and the setup and hold of the link receiver, which belong to timing
  sign-off.
* The distance rule of statistics updates (DR-2, DR-13) is checked by the
  assertion in ``baq_stats`` and through the coded output, not by the bench
  directly.

Skiff-BAQ is one flat level with no hardened block, so sign-off timing
already reads the whole chip flat, and no separate flat timing across a
hierarchy is run. On the layout of record (run 020, a clean-checkout
``make signoff``) the whole sign-off run read timing in every mode and
corner, the electrical limits, DRC with densities, LVS, IR drop, power,
routing and antennas, gate-level simulation, equivalence, the RTL check,
crossings, the goals, bench, coverage and mutants, and gave SIGNOFF PASS.
The project's views check, layout checks and netlist simulations of scan,
MBIST and reset also passed on that layout. The kit's antenna deck in its
strict form, which counts a diode or a driver only from the metal that
joins it and reads the metal and gates inside the macros, and the kit's
full decks on windows around the pads, are not part of sign-off; since
run 033 they are own checks of each part's final GDS in ``make signoff``
(``check-antenna-strict``, ``check-kit-drc``; physical description,
sections 9.1 and 11). Not run on the final netlist were the mutant
copies of section 4.3, which ``make bench-faults`` builds from the RTL.
