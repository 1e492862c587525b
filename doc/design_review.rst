====================
Design review record
====================

1. Findings
===========

The plan was read against the requirements by reviewers who had no part in
it. Each finding below was worked as a concrete case, and the plan was fixed
for it before design work. A second reading of the plan added DR-13 to
DR-16, and a reading of the changes planned after the first full pass added
DR-17 to DR-19. The last column names the test or run that covers the finding, and
its state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, state
   * - DR-1
     - Forward stage ``s = 9`` with ``a = 1``, ``b = 0``: multiplying before
       the add gives ``(1, 1)`` where decimation in frequency needs
       ``(1, W)``, so every forward spectrum is wrong.
     - serious
     - A pre-adder ahead of the multiplier for the forward pass and a
       post-adder after it for the inverse, each a plain register in the
       other pass. Latency stays 12 cycles in every pass.
     - Bench run ``passes``: impulse blocks for each pass against the
       model, PASS_LATENCY 12 in every pass (run 011). Closed.
   * - DR-2
     - Updates alternating ``b``, ``b+8`` revisit an entry two cycles later,
       on the edge of the first write, and the forwarded sum belongs to the
       other entry.
     - serious
     - Superseded by DR-13: updates of one entry come in runs of four, so a
       repeat is at distance 1 (forwarded) or at least 4.
     - RTL assertion in ``baq_stats`` against distance 2 and 3, proved by
       k-induction (``make formal``); bench run ``stats`` at distances 1
       and 4 and beyond; sums checked through the coded output of every
       block (run 011). Closed.
   * - DR-3
     - Enable cleared at cycle 1,000 of a block: a twiddle write is taken
       while the butterflies read the single-port table, and an MBIST start
       overwrites banks and buffer while the link still sends.
     - serious
     - Refusals key on busy (ENABLE, a block in flight or the link
       draining) and on BIST running, in both directions, with REFUSED set.
       A BIST run leaves the tables to be loaded again.
     - Bench run ``refusals``: table, replica and MBIST requests in a
       block's tail and in the link drain; bench run ``tap``: SPI writes
       during BIST (run 011). Closed.
   * - DR-4
     - In shift, a falling-edge register at a chain head captures at 20 ns
       against a 20 ns input delay, with -1.2 ns before pad and clock delay.
     - serious
     - Every scanned register shifts on the rising edge of ``clk``. The
       falling-edge ADC capture registers take ``clk`` through a test mux
       after the inversion.
     - Sign-off timing in shift mode passed at every corner on the final
       layout (run 017). The scan shift simulation (``make sim-scan``)
       shifted 0011 and a walking one through all eight chains of the
       final netlist unchanged (run 017). Closed.
   * - DR-5
     - On the first line after a reset the other parity's statistics were
       never written, and a 3-block line followed by a 10-block line takes
       BAQ blocks 36 to 119 from stale entries.
     - serious
     - A count of BAQ blocks written per line parity, cleared by both
       resets and at each line start; a block beyond the other parity's
       count is coded from its own sum.
     - Bench run ``lines``: the first line after each reset, a 3-block line
       then a 10-block line, against the model (run 011). Closed.
   * - DR-6
     - JTAG unused, TCK low, TRST high: an MBIST start bit that powers up
       set starts BIST at the release of ``rst_n``.
     - serious
     - ``rst_n`` also resets the TAP and its data registers, and
       ``mbist_ctrl`` starts only on a start edge seen after its own reset.
     - Bench run ``resets``: ``rst_n`` alone from a random start with TCK
       stopped (run 011). The four-state reset simulation of the final
       netlist (``make sim-reset``) shows every control output known and
       ``status_busy`` low after ``rst_n`` alone (run 017). Closed.
   * - DR-7
     - A 1,800 um core with a 540 um notch leaves 1.270 mm2 of rows after
       the halos, so 0.70 mm2 of cells is 55.1%.
     - serious
     - Bounding box 1,820 um with a 546 um notch, halos inside the core
       counted, ring and statistics pair stacked above or below the bank H;
       recomputed from the first synthesis.
     - Utilization scripts on the placed database in CI, and on the routed
       database: 52.4% (run 017). Closed.
   * - DR-8
     - With one read port a bank, coding needs 384 cycles in sample order,
       not 192.
     - minor
     - The banks take no writes while coding, so both ports read; four
       words a cycle in sample order.
     - Bench run ``workload``: block_cycles 12,260 with coding 197 cycles
       (run 011). Closed.
   * - DR-9
     - A 4 mA pad takes 8.6 ns into 10 pF at slow, over the one-period bound
       of the status outputs and ``spi_miso``, and every output pad's
       Liberty load limit is below 10 pF.
     - minor
     - 16 mA pads on every output, status registers beside their pads, the
       bound with ``-ignore_clock_latency``, pad pins listed as macro pins
       in the sign-off configuration.
     - Sign-off timing in every mode: the status and ``spi_miso`` bounds
       are met at the slow corner into 10 pF, and every output pad passes
       the electrical check against its tables (run 017). The analog pads
       no longer carry the board's driver and load. Closed.
   * - DR-10
     - Macro address and data hold of up to 0.95 ns at slow against 0.12 to
       0.39 ns of register clock-to-output needs about 1,800 hold buffers.
     - minor
     - Macro clock pins lead their registers by about 0.5 ns.
     - Macro clock pins lead their registers by 0.37 to 0.58 ns. Hold is
       met at the fast corner at sign-off on every macro pin, by +0.022 ns
       at worst, with 412 hold buffers after the tree, 94 at global route
       and 13 in the ECO rounds (run 017). Closed.
   * - DR-11
     - The minimum ``rst_n`` length was set by ``adc_clk`` edges at an
       unstated rate, and a forwarded clock can stop.
     - minor
     - The minimum length is four ``clk`` periods; assertion is
       asynchronous; the ADC domain leaves reset on its second edge and
       earlier samples are dropped.
     - Bench run ``resets``: ``rst_n`` at its minimum length with
       ``adc_clk`` stopped through the reset (run 011). Closed.
   * - DR-12
     - The locked cell ceiling of 62,000 lets the size check pass at
       93,000 synthesized cells.
     - none
     - No change. The ceiling bounds gross growth; the planned 31,000 cells
       are tracked against the measured count in the run records.
     - Cell counts of the first synthesis for both values of BUTTERFLIES
       (run 004). Closed.
   * - DR-13
     - Statistics updates three cycles apart: the later read and the earlier
       write fall on the same macro edge, because the write happens four
       edges after an update enters. The order ``b, b, b+8, b+8`` hits this
       every four cycles.
     - serious
     - Runs of four updates of one entry, each after the first forwarded
       from the write-data register; runs of one entry at least four cycles
       apart.
     - As DR-2 (run 011). Closed.
   * - DR-14
     - An asynchronous soft reset clears the twiddle table's address and
       enable registers nanoseconds after an edge, inside the macro's setup
       window, and can damage stored words without any timing check seeing
       it.
     - serious
     - The soft reset is a synchronous clear in ``clk``, timed as ordinary
       logic.
     - Bench run ``resets``: a soft reset in a butterfly pass, then blocks
       that match the model with the tables loaded once (run 011).
       Sign-off timing of the clear as data comes with the first full
       pass. Closed for function.
   * - DR-15
     - A soft reset that clears the FIFO read pointer but not the write
       pointer makes the core see old entries and shifts the next line.
     - serious
     - Both FIFO pointers and their synchronizers are kept through the soft
       reset, and the core reads and discards samples while it lasts.
     - Bench runs ``resets`` and ``lines``: soft resets at random points
       of a run, then lines against the model (run 011). Closed.
   * - DR-16
     - ENABLE set at sample 1,000 of a 7,680-sample run: one reading starts
       a line there, another waits for the next run, and the line is
       displaced by 1,000 samples.
     - serious
     - After ENABLE and after every reset, samples are discarded until
       ``adc_valid`` has been seen low and then high; the line start is
       carried through the ADC FIFO with its sample.
     - Bench run ``lines``: ENABLE, a soft reset and ``rst_n`` in the
       middle of a run, each followed by a line (run 011). Closed.
   * - DR-17
     - A start is pending in cycle ``D`` and the host writes CONTROL = 0x1
       in ``D``. The start wins and the write is refused, while the same
       write one cycle earlier wins and the start is refused. The outcome
       depends on the cycle and was not stated.
     - serious
     - The specification states the outcome in ``D - 1``, ``D`` and
       ``D + 1`` (section 6.2). Exactly one request is taken and REFUSED
       is set for the other.
     - Bench run ``bist_meet``: ENABLE writes at the three offsets with
       ENABLE clear, checking CONTROL, RUNNING and both REFUSED bits
       (sign-off bench of run 020). Closed.
   * - DR-18
     - ENABLE is set and a line runs. A TAP start is pending in the cycle
       of a CONTROL write that changes the replica select. The start is
       refused because the chip is busy, but its pending cycle also
       refused the CONTROL write, so the next line ran with the old
       replica. A soft reset and a write to the other replica were lost in
       the same way.
     - serious
     - Host writes are refused only by a start that is taken (``go``) or
       by BIST running, in ``mbist_ctrl`` and ``cfg_regs``. RTL change
       after freeze.
     - Bench run ``bist_meet`` with ENABLE set: the CONTROL and replica
       writes at the three offsets are taken and the start is refused
       (sign-off bench of run 020). Closed.
   * - DR-19
     - THRESHOLD is rewritten while block 3 is in flight, so block 4 codes
       with new fractions that a receiver cannot see. An FFT_SCALE change
       shows as a 6 dB step between neighbours, and a reset returns the
       fractions to their reset values unseen.
     - serious
     - A configuration word after the header holds ``F1`` to ``F3`` and
       the FFT halvings latched at the load, and a scale word ahead of each
       BAQ block holds its sum ``S``. A frame is 158 words. RTL change after
       freeze.
     - Bench runs ``config`` (THRESHOLD and FFT_SCALE changed between
       blocks, every configuration word against the model) and ``scale``
       (scenes at 1x and 2x amplitude), and every frame of every run
       checked word for word against the model (sign-off bench of run 020).
       Closed.

2. Review of the changes after freeze
=====================================

The two changes after freeze (the frame's configuration and scale words,
and the MBIST start against host writes) were read before their RTL
against the requirements and the specification alone. The findings and
their handling are listed below. CR-1, CR-2 and CR-13 changed the
specification text, and none changed the RTL beyond the planned change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, state
   * - CR-1
     - It was not stated which host writes a start taken in ``D`` refuses,
       so a soft reset or a configuration write could read as lost in
       ``D`` alone. The last refusing cycle of a run was not stated.
     - serious
     - Section 6.2 states that a taken start refuses from ``D`` on exactly
       what a BIST run refuses (table and replica writes and ENABLE set),
       up to the cycle that ends with the edge setting DONE. This is what
       ``cfg_regs`` does.
     - Bench run ``bist_meet``: a CONTROL write of REPLICA_SELECT, a
       THRESHOLD write and a CONTROL write with SOFT_RESET in ``D - 1``,
       ``D`` and ``D + 1`` are taken beside the taken start with REFUSED
       clear, and the run ends at the DONE edge of section 8.2. A replica
       word in the last cycle of a run is refused and one in the first
       cycle with DONE set is taken. Closed.
   * - CR-2
     - The per-cycle table was headed "ENABLE clear" only, and the text
       said a start with ENABLE set is refused even where a write at the
       end of ``D - 1`` clears ENABLE.
     - serious
     - Section 6.2 now decides on the state during ``D``, heads the table
       with an otherwise idle chip, and states the outcomes of a write
       that clears ENABLE and of a busy block or link.
     - Bench run ``bist_meet`` with ENABLE set: a CONTROL write that
       clears ENABLE at the end of ``D - 1`` lets the start be taken, and
       at the end of ``D`` or ``D + 1`` it is taken while the start is
       refused (REFUSED in MBIST_STATUS, and in STATUS one cycle later as
       seen on ``status_error``). Closed.
   * - CR-3
     - A table or replica write at ``D - 1`` is taken and so is the
       start, and the write must reach the macro before BIST owns it.
     - minor
     - Section 6.2 states it. The write reaches the macro at the edge
       that hands the ports to BIST, and the run overwrites it.
     - Bench run ``bist_meet``: a twiddle word with every bit set, at
       address 0, in ``D - 1``, ``D`` and ``D + 1`` beside a start on
       every macro. In ``D - 1`` both are taken and the run ends at its
       DONE edge with no FAIL bit, which the word would set had it reached
       the macro after the run's first write of that address. In ``D``
       and ``D + 1`` the word is refused and the start taken (release 1.1
       bench check). Closed.
   * - CR-4
     - The outcome of a soft reset near ``D`` was not stated.
     - minor
     - Section 8.2: a soft reset neither stops nor disturbs a run, and a
       start during it is decided on the busy state.
     - Bench run ``bist_meet``: a soft reset in ``D - 1``, ``D`` and
       ``D + 1`` beside a taken start; the start is taken and the run ends
       at its DONE edge. With a block in flight and ENABLE clear, a soft
       reset taken at the end of ``D - 5`` to ``D``: the start is taken
       where BUSY was clear in ``D`` (soft reset taken at the end of
       ``D - 5`` to ``D - 2``) and refused where it was set (``D - 1`` and
       ``D``), and every taken run ends at its DONE edge (release 1.1
       bench check). Closed.
   * - CR-5
     - A start while BIST runs was undefined.
     - minor
     - Section 6.2: it is refused and the run goes on unchanged, as
       ``mbist_ctrl`` does.
     - Bench run ``bist_meet``: a second START edge during a run is
       refused (REFUSED in MBIST_STATUS and STATUS), and the run ends at
       its DONE edge with no FAIL bit. Closed.
   * - CR-6
     - How the two REFUSED bits clear was not stated.
     - minor
     - Section 6.2 states it (STATUS by the host, MBIST_STATUS by the next
       taken start).
     - Bench run ``bist_meet`` clears both before each case.
   * - CR-7
     - The clock edge that takes an SPI write was not stated, so a write
       could not be placed in ``D`` from the specification.
     - minor
     - Section 6.2 gives the fourth ``clk`` edge after the SCLK rise of
       the last bit, and section 8.2 the bound on the TCK rise.
     - Bench run ``bist_meet`` places the writes by this rule.
   * - CR-8
     - ``jtag_trst_n`` during the start part had no stated outcome.
     - minor
     - Section 8.2 states it. The engine takes its macro mask from the
       select synchronizers with the start, so a TAP reset after the
       start has entered its synchronizer leaves the run the mask that
       SELECT named with START.
     - Bench run ``bist_meet``: ``jtag_trst_n`` after the start is taken
       leaves the run to end at its DONE edge. Bench run ``stats``:
       ``jtag_trst_n`` at four places in the start part with the chip
       idle. Before the first ``clk`` edge after Update-DR no run starts,
       and from the first edge on the run is taken with the statistics
       macro in it, which the bench requires of every run that is taken
       (run 032). Closed.
   * - CR-9
     - The claim that levels can be compared from the frame alone was too
       broad: replica reloads and saturation are not shown, and a sum
       that takes the previous line's sum mixes two FFT_SCALE settings.
     - minor
     - Section 4.3 narrows the claim and states the limits. The design is
       not changed for them.
     - Listed as a limit of the frame.
   * - CR-10
     - A configuration write at the edge that starts the load had no
       stated block.
     - minor
     - Section 3.1 states it.
     - Bench run ``config``: a THRESHOLD and an FFT_SCALE write taken at
       the load-start edge of a block show in the configuration word of
       the next block's frame, and writes taken one edge earlier in that
       of the block being loaded. The bench finds the edge from
       BLOCK_CYCLES and ``status_irq`` (release 1.1 bench check). Closed.
   * - CR-11
     - The buffer-full stall and the 12-word space gate are never reached
       in operation, so mutants of them cannot be caught.
     - minor
     - Section 4.3 states that the buffer holds at most one frame and that
       the gate is a safeguard.
     - A bench monitor in every run requires every run of ``link_valid``
       to hold exactly one frame, which a buffer holding words of two
       frames would exceed (release 1.1 bench check). The stall and the
       space gate are still never reached, so their mutants cannot be
       caught. Closed for the occupancy, open for the gate.
   * - CR-12
     - A frame cut by a reset was not described for the receiver.
     - minor
     - Section 5 states that ``link_valid`` stays high through a frame and
       that a shorter run of ``link_valid`` is an incomplete frame.
     - Bench runs ``resets``: ``rst_n`` in a frame, and a soft reset and
       ``rst_n`` while a block is coded. ``link_valid`` stays high through
       each byte of the cut frame and falls at the reset, so its run holds
       exactly the bytes sent before the reset. Every other frame of every
       run holds 632 bytes (release 1.1 bench check). Closed.
   * - CR-13
     - A section was referenced that did not exist, and the clock table
       lost "or more" on ``adc_clk``.
     - minor
     - Section 9.2 added, "83.33 or more" restored beside the sentence on
       the 12 MHz timing.
     - Document only. Closed.
   * - CR-14
     - The statistics counts survive a BIST run, so the first line after a
       run would take previous sums from entries that the run overwrote.
       Found by reading the RTL for the integration notes.
     - minor
     - Release 1.1 (commit c41a81a) clears the counts and the
       previous-line count, as a soft reset does, while the BIST enable of
       the port A wrapper of the statistics macro is set. A run that
       leaves the statistics macro out keeps the counts.
     - Bench run ``stats``, case ``bist``: BIST runs between lines with no
       soft reset, with the statistics macro (the next line has no
       previous sums) and without it (the next line is coded against the
       sums of the line before), every byte against the model (release
       1.1 bench check). The same run fails on the release 1.0 RTL (run
       record "Bench on the release 1.0 RTL"). Closed.

3. Review of the metal-only change (release 1.1)
================================================

Release 1.1 clears the statistics counts during a BIST run that selects
the statistics macro, and moves the IDCODE version to 2, by reconnecting
spare gates on the release 1.0 layout. The plan of that change was read
against the requirements, the specification, the integration notes, the
RTL of the units it touches, the spare-cell and ECO scripts and the
sign-off command's notes on ECOs. The findings are listed below, with one
more found by the bench of release 1.1. Figures of the change are those of
its run record (run 021).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, state
   * - DR-20
     - The clear taken from the MBIST engine's running register adds about
       1 mm of wire (0.19 pF) to the start decision, which drives the
       sequencer's clock-gate enable and the refusals. Every path through
       it moves by about 0.9 ns, and metal cannot add a buffer.
     - serious
     - The clear is taken from the BIST enable register of the statistics
       macro's port A wrapper, which is set exactly while BIST owns the
       macro. A spare ``buf_4`` of the group beside that register drives
       the new net to the count logic. The 1.1 RTL uses the same term.
     - Setup and hold of the patched database at sign-off, and the bench
       case ``bist`` of run ``stats`` with and without the statistics
       macro (run 021). Closed.
   * - DR-21
     - Incremental routing on the final database moves neighbours and
       clock trunks. Hold at the fast corner (+0.021 ns in release 1.0),
       or an antenna rule, can then fail where no metal repair exists.
     - serious
     - ``eco/route.py`` routes only the nets whose connections changed, in
       a scratch session from the DEF where every other net, patches
       included, is held as special wiring, and copies the new wires into
       the patched database. No repair, diode, filler or legalization step
       runs. The script fails on any router or antenna violation.
     - The frozen check's nets-rerouted figure against the ECO's own list
       of changed nets, and hold, antennas, DRC and LVS at sign-off (run
       021). Closed.
   * - DR-22
     - The spare check counts every spare-named cell, so a used gate fails
       its tie test, and leaving out the group beside the statistics unit
       leaves cells about 200 um from the next group.
     - serious
     - ``scripts/check_spares.tcl`` names used gates and leaves them out of
       the share and the tie test, measures reach from the unused cells of
       each group, and fails on an emptied group.
     - ``make check-spares`` on the patched database (run 021), and
       ``make check-spares-bad``, which empties group 07 and fails (2 FAIL
       lines, reach 193.8 um). Closed.
   * - DR-23
     - The front-end fill keeps clear of every instance of the top cell,
       vias included, so new vias would change the 1.0 base-layer fill
       unseen by DRC and by the frozen check.
     - serious
     - ``eco/gds.py`` copies every layer outside Metal1 to Metal5 and their
       vias from the 1.0 GDS and takes new metal fill only within 3 um of
       the changed wires. ``scripts/check_xor.py`` compares 32 copied
       layers.
     - ``make check-xor`` on the 1.1 GDS (run 021), and ``make
       check-xor-bad``, which moves one Activ fill square and fails on
       layer 1/22 alone. Closed.
   * - DR-24
     - No digest of the 1.0 database was kept and the thread count could be
       overridden, so a rebuild that differs in one cell would be taken as
       the base.
     - serious
     - ``eco/base-1.0.sha256`` holds the digests of the DEF, the netlist
       and 32 GDS layers of the build of record, with the tool versions.
       The flow pins 8 threads. ``make base-check`` fails unless the
       rebuild matches, and the ECO depends on it.
     - ``make base-check`` in run 021, and ``make base-check-bad``, which
       moves one cell by one site in the DEF and fails. Closed.
   * - DR-25
     - A replica word written to the replica of a line's last block, after
       REPLICA_SELECT was changed to the other replica, is accepted when
       the SPI write lands on the load-start edge of that block, and the
       block is coded with it. One edge earlier or later the write is
       refused. Found by the bench of release 1.1.
     - minor
     - ``cfg_regs`` holds the line's replica in use while a block is
       ready, in the cycle between the end of the line and the start of
       the block's load, so a write to it is refused at every edge up to
       the block's last coded word (specification, section 6.2).
     - Bench run ``config``: a one-block line on replica 1 with
       REPLICA_SELECT moved to replica 0, and a replica 1 word taken at
       the load-start edge of the block, which is refused with WORD
       unchanged and the block coded with the replica as it was (run
       032). Closed.


4. Review of the two-butterfly part
===================================

``skiff_baq2`` builds the core with two butterflies and four 256x32 working
banks, and is pin-compatible with ``skiff_baq`` (specification, section
10). The plan of the part was read against the requirements, the
specification, the flow and its hooks, the release builds of ``skiff_baq``
and the pinout. The findings are listed below, with one more found by the
part's bench (DR-30). Figures are those of the part's bench and trial
placement (run 022) and of the rebuild of the releases (run 023).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, state
   * - DR-26
     - The coefficient hook found registers by
       ``u_core.u_butterfly*.coef*``. The second butterfly stands in the
       generate block ``g_second``, so the hook would find the 32
       registers of ``u_butterfly0`` alone and pass, and leave the second
       butterfly's coefficient select to the placer.
     - serious
     - The hook allows one level between ``u_core`` and the butterfly and
       fails unless it finds exactly ``COEF_REGISTERS`` registers (32 on
       ``skiff_baq``, 64 on ``skiff_baq2``). Every name pattern of the
       flow, the constraints and the scripts is counted on both parts'
       netlists.
     - ``make check-names-2`` counted 185 name patterns on both parts'
       netlists: the coefficient registers 32 and 64 times, the four banks
       and 11 macros. The placement log shows 256 gates moved onto 64
       registers. ``make check-names-2-bad`` and ``make coef-hook-2-bad``
       rename the second butterfly and fail with 32 where 64 are expected
       (run 022). Closed.
   * - DR-27
     - A new top file in ``rtl/`` broke the 1.0 base build, which copied
       every ``rtl/*.sv``, and no digest of the 1.1 database was kept, so
       a changed 1.1 build would have passed unseen.
     - serious
     - The release builds take exactly the files that
       ``eco/rtl-1.1.sha256`` names. ``eco/skiff_baq2.patch`` holds the
       part's edits to those files and is reversed to give the 1.1
       sources, checked against their digests, and
       ``eco/release-1.1.patch`` is then reversed to give the 1.0 sources.
       ``eco/release-1.1.sha256`` holds run 021's DEF, netlist and every
       GDS layer, and ``make eco-check`` compares a build with it. The
       part has its own flow configuration and floorplan hook. The shared
       floorplan and coefficient hooks were changed only where both checks
       stay equal.
     - A clean clone taken after the part's edits rebuilt the release
       1.0 base (35 of 35 digests) and release 1.1 (62 of 62 digests), and
       ``make eco-check-bad`` moved one Metal2 shape and failed on layer
       8/0 and the combined digest (run 023). Closed.
   * - DR-28
     - The stack of replicas and twiddle table above the banks leaves a
       butterfly channel of about 360 um on a 2.6 mm die, where both
       butterflies and the four banks' port and crossbar registers need
       400 to 500 um, so the butterflies would leave their channel.
     - serious
     - The four banks form the corners of an H whose bar is sized for
       both butterflies and the banks' registers at the 57.1% that the
       one-butterfly channel held, 329,845 um2 of rows for each half. The
       twiddle table leaves the replica stack for the statistics pair, and
       the die grows to 2,581 um for 53% (physical design, section 13).
     - Trial placement (run 022): 99.2% and 91.5% of the two
       butterflies' cell area in the bar, at 57.8% density, with their
       bounding boxes and the worst paths by unit in the run record. Closed
       for the placement; 8.4% of the second butterfly stays in the rows
       north of the bar, and routed timing follows in the next job.
   * - DR-29
     - The pinout gives the bond-pad centres of the 2,411 um die, so a bond
       diagram made from it misses almost every pad of the larger die.
     - serious
     - The part's pinout is generated from its own database and checked
       against ``skiff_baq``'s for pad order, sides and names. The
       integration notes give both die sizes.
     - ``make pinout-2`` generates ``doc/pinout/skiff_baq2_pinout.csv``
       from the part's database and checks all 68 pads against
       ``skiff_baq``'s for order, side, name and cell, and each bond pad
       105 um inside the part's die. ``make pinout-2-bad`` swaps pads 21
       and 22 and fails on those two alone (run 022). Closed.
   * - DR-30
     - The check ``ring_read_first`` of ``input_ring`` keeps its record of
       the load in flight through a soft reset. A soft reset in a block
       load makes it fail on the first sample of the next line. Found by
       run ``resets`` with seed 1 on ``skiff_baq2``, whose soft reset falls
       20 cycles into the load of block 0. The same check fails on
       ``skiff_baq`` with a soft reset forced into a load.
     - minor
     - The check clears its load record on the soft reset, as the
       sequencer does, and the ring's logic is unchanged (specification,
       section 10.3). Both parts' layouts carry the corrected check.
     - ``resets`` with seed 1 passes on ``skiff_baq2`` with assertions on,
       and the part's coverage is judged: 99.4% of lines and 98.7% of
       branches. ``make ring-check-bad`` starts the load two words late in
       a copy of the ring and stops on ``ring_read_first``. The part's
       synthesis from ``rtl/`` is byte-identical before and after the
       edit. That of ``skiff_baq`` from ``rtl/`` is not: the same 4,859
       registers, but ABC maps the logic differently (30,307 and 30,342
       cells), and a second form of the same edit gave 30,197, so the
       mapping follows any change of the elaborated design. The release
       netlists come from the derived sources, which keep the old check,
       and do not change (run 024). Closed.

The minor points of the same reading are answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Answer
   * - The die area joins the part's limits only when its RTL freeze is
       declared at its first full pass. The bench lock is not the freeze.
     - The bench is locked before layout work, and the freeze was
       declared at the first full pass (run 027). The locked limits of
       ``skiff_baq2`` now hold its outline as a goal, a die area of at most
       6,662,000 um2, and ``signoff run --only lock`` passes on both
       parts.
   * - The host rules for CR-8 and DR-25 hold on a part that fixes them.
     - Both are mended in the RTL of both parts, laid out as release 1.2
       of ``skiff_baq`` and release 1.1 of ``skiff_baq2``, and the host
       rules are withdrawn (specification, sections 6.2 and 8.2).
   * - CI needs a time budget with both parts.
     - ``make test`` runs both parts side by side and then the name and
       pinout checks. A clean checkout passed ``.ci/run`` in 19 min 13 s on
       a machine shared with a sign-off run (run 023).
   * - The fault-injection run and the case check read only the base
       part's description.
     - ``make bench-faults``, ``make cases-check`` and ``make model-test``
       run once a part from its own description. The fault run covers all
       11 macros of ``skiff_baq2`` (run 022).
   * - Releases were told apart by the IDCODE version alone.
     - The integration notes (section 8.6) and the interface description
       (section 3.1) key on the part number and the version together.


5. Findings of the first full pass of the two-butterfly part
============================================================

The layout runs of ``skiff_baq2`` from its trial placement to its first
GDS (runs 024 to 028) found the points below. Each was found by a check or
a report of those runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, state
   * - DR-31
     - The notch of run 022 was 1,175 sites by 149 rows, 29.997% of the
       core width and 29.98% of its height, under the 30% that the
       requirements give the analog group. Found by the part's floorplan
       check.
     - minor
     - The notch is 1,176 sites by 150 rows (physical design, section
       13.1). The pad ring takes its rows from the notch, so 16 pads
       moved by 1 to 3 um and the pinout was generated again.
     - ``make check-floorplan-2`` passes its outline item (30.0% by
       30.2%) and all 20 items on run 027's placement, and
       ``check-floorplan-2-bad`` fails on a mirrored bank alone.
       ``make pinout-2`` passes the order check. Closed.
   * - DR-32
     - The shared SRAM clock hook hung bank 2 on the level-1 trunk and
       bank 3 on a late leaf (leads of 1.44 ns and -0.47 ns), because no
       ungated net with a fitting arrival lies within 600 um of the east
       column, and its last round measures without choosing again. Its
       last clock slew reading (196 ps) was stale: a fresh session read
       137 ps on the same database.
     - serious
     - The part feeds every macro from a chain of its own and moves
       registers far down branch nets to leaves (physical design, section
       13.6). The shared hook is a release input and is unchanged.
     - Run 027: ten macros within 0.04 ns of the 0.5 ns lead after the
       tree. Replica 0 leads by 0.358 ns, 0.142 ns short, because the
       model's rounds alternate between two chains. On the routed tree
       replica 0 led by 0.193 ns and replica 1 by 0.374 ns. Run 030 traced
       both to chains laid straight over bank 1 and replica 1, whose last
       net the router took round the macros (0.2 pF), and to segments
       counted on the straight line. Chains laid along the path round the
       macros held every macro within 0.046 ns after the tree, but six
       macros missed the aim of 0.07 ns on the routed tree (0.364 to
       0.542 ns), because chains of eight cells lost 0.11 to 0.16 ns from
       global to detailed routing. Those hooks were not taken. Run 029
       keeps run 027's chains: replica 0 0.276 ns, replica 1 0.363 ns, the
       other nine 0.451 to 0.535 ns, with 727 hold buffers against 783.
       Run 032, release 1.1 of the part, with the same hook on the revised
       netlist: bank 3 0.308 ns, replica 1 0.357 ns, replica 0 0.368 ns,
       bank 2 0.378 ns, the twiddle table 0.412 ns and the other six
       0.446 to 0.523 ns on the routed tree at the slow corner, and a
       register clock slew of 105.8 ps there. Open, as a plan figure.
   * - DR-33
     - The west mouth of the 40 um twiddle channel kept 4 overflows of
       global routing after 30 extra iterations in run 027's first
       placement, where the coder stood in the channel.
     - serious
     - The channel rows are capped at 20% for global placement (physical
       design, section 13.4).
     - Run 027: the channel holds 12.2% of its rows in cells, against
       51.3% in run 022, and global routing converged with no overflow.
       Closed.
   * - DR-34
     - The coder has no place of its own, and the second butterfly is
       held to the bar only by the cap on the north rows: 86.2% of its
       cell area lies in the bar in run 027.
     - minor
     - Three places for the coder failed at placement (-4.07 to -8.40
       ns), regions made global placement diverge, and cells moved into
       boxes made the bar unroutable (run 028). The coder's product path
       is a placement problem: it meets timing in ``skiff_baq``.
     - Runs 029 and 031 keep run 027's placement byte for byte, so 86.2%
       of the second butterfly lies in the bar. On the final database the
       coder's own path (``return_group[4]`` to ``code_bits[16]``, 48
       levels) is the worst of the design at +0.191 ns, and the pass
       register to the second butterfly reads +0.272 ns (run 029). No new
       floorplan trial was run, since both meet timing. Open.
   * - DR-35
     - ``scripts/views/corner_libs.py`` read the corners and macros from
       ``signoff/skiff_baq.toml``, which holds them only through its
       included shared file since the second part was added (5905729). It
       stopped with a key error, so the Liberty models of ``make views``
       could not be written. Found when the part's clock report first
       called it.
     - minor
     - The script follows the ``include`` list and takes the settings file
       as an optional second argument.
     - Both parts' settings give the six Liberty files of each corner, and
       an unknown corner still stops it. ``make views`` and ``make
       views-check`` ran again on the working build of ``skiff_baq`` after
       the split and passed in 51 s, and ``views-2`` wrote the part's
       views from run 027's database. Closed.

6. Findings of the closure of the two-butterfly part
=====================================================

The closure runs of ``skiff_baq2`` (runs 029 to 031) found the points
below. Each was found by a check, a report or a script of those runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, state
   * - DR-36
     - Run 027's sign-off read +0.005 ns of hold in shift mode at the fast
       corner, from the data register of bank 2's port A straight to the
       scan input of a coefficient register of the second butterfly. The
       launch hangs on a leaf of the register tree (1.15 ns) and the
       capture on the butterfly's gated tree (1.37 ns), and the scan order
       by location joins the two across the edge of the bar. The ECO's
       hold margin of 0.02 ns on its own extraction left 5 ps at sign-off.
     - minor
     - The part's last ECO round repairs hold to 0.04 ns. The scan order
       and the gated tree are shared with the release builds and are
       unchanged.
     - Run 029: hold +0.040 ns or more in every mode and corner, and the
       path is no longer among the ten worst. Closed.
   * - DR-37
     - The spare share of run 027 was 1.97%, under the 2% of the own check,
       because the part's cells grew 9.7% after placement against the
       shared share of 2.3%.
     - minor
     - The part sets ``SPARE_SHARE`` to 2.75% (physical design, section
       13.8). The shared script keeps 2.3% without it.
     - Run 029: 2.38% of 859,521 um2, farthest cell 123.9 um from a group.
       ``make check-spares-2-bad`` empties group 07 of the part's final
       database and fails. Closed.
   * - DR-38
     - Three density rules failed in 800 um windows on run 027's GDS:
       Metal2 23.4% and Metal4 21.4% against a minimum of 25% over the
       east bank column and the notch, and Metal3 77.0% against a maximum
       of 75% in the northeast window.
     - serious
     - The part's own fill step reads the kit's density deck and fills or
       thins only the windows that need it, to 1.5 points inside each
       rule (physical design, section 13.9).
     - Run 029: the worst windows read 29.94%, 61.18% and 36.49%, and the
       sign-off DRC found no marker. The pending rows went in commit
       00a1758, and run 031 passed the DRC and the whole sign-off with
       ``signoff/pending`` empty. Closed.
   * - DR-39
     - ``flow/fill_seal.py`` stops with ``sys.exit`` and a message where the
       kit's PCell library is missing, and KLayout then exits with status
       0 and no message, so make would go on without a GDS.
     - minor
     - The script is a release input and is unchanged. The part's GDS
       target tests that its output exists and is not empty, and the part's
       fill step prints its message and exits with status 1.
     - Found by the fill step's trials (run 029). The base's GDS target
       tests its output in the same way from release 1.2 on (run 032).
       Closed.
   * - DR-40
     - The kit's rule files give the metal filler width and space
       (MFil.a1, MFil.b) as 2.0 and 0.6 um, while its full deck checks 1.0
       and 0.42 um. The shared fill's 1.2 um squares at 0.5 um spaces keep
       the deck's values.
     - minor
     - The part's fill step keeps 1.0 um of width and 0.42 um of space.
     - The kit's main deck (tables metaln, metalnfiller, offgrid and
       angle) found no metal or filler marker on a trial output of the
       step on run 027's GDS. MFil.a1, MFil.b and MFil.d of the full deck
       were not run, and an own flat check of 1.0 um width and 0.42 um
       space on the new fill stands in. Open.

7. Findings of the base-layer revision
======================================

Release 1.2 of ``skiff_baq`` and release 1.1 of ``skiff_baq2`` take one
revision of the RTL of both parts, which mends CR-8 and DR-25 above and
the two findings below. Each has a check that fails on the RTL before the
revision and passes on it (run 032).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, state
   * - DR-41
     - With LINE_BLOCKS 1, a line of 768 samples, then lines of 1 and 100
       samples that start while its block is in flight, then a line of
       768 samples: the last line's header reads P = 12 and its scale
       words add the sums of the first line, because the count of the
       first line's parity, cleared by the third line, equals the base of
       block 0 when that block is summed.
     - serious
     - ``baq_stats`` marks the block in flight when a line of its parity
       starts, and a marked block does not grow the count, so a block
       counts for its own line only (specification, section 4.1). The
       model keeps the owner of each parity's count in the same way.
     - Bench run ``lines`` plays the case and checks the last line's
       header for P = 0 (run 032). The model check ``count_owner`` sums a
       block after two later line starts, and fails on a model that adds
       it to any line. Closed.
   * - DR-42
     - A run with a stuck bit in macro ``n``, MBIST_STATUS scanned back to
       back: ``mbist_ctrl`` set DONE and loaded FAIL at the same edge, and
       each status bit crosses into TCK through its own synchronizer, so
       a TCK rise near that edge could capture DONE with FAIL[n] still
       clear and read 0x0800 for a failing macro.
     - serious
     - FAIL is loaded from the wrappers' flags at the first exit edge, two
       ``clk`` edges before DONE rises, with DONE kept on the 10,253rd
       edge (specification, section 8.2). The crossing entries of the
       sign-off configuration state the order.
     - The RTL assertions ``fail_before_done`` (FAIL does not change in
       the two cycles before DONE rises) and ``fail_flags_final`` (the
       wrappers' flags have not changed since FAIL was loaded) hold in
       every bench run and in the fault-injection run. ``make
       mbist-order-check-bad`` loads FAIL with DONE and stops on the
       first, and ``make mbist-flags-check-bad`` loads it at the start
       and stops on the second. The netlist MBIST simulation reads each
       stuck bit on the final netlists (run 032). Simulation models
       neither skew nor metastability, so the assertion checks the order
       and not the crossing itself. Closed.

8. Findings on the layout of release 1.2
========================================

Two faults of the kit's rules stood in the GDS of both parts of run 032,
where sign-off does not judge them: it reads the kit's pad cells as black
boxes, leaves the extra rules out of a release of this size, and its
antenna check does not see the metal and the gates inside the macros.
The flow now mends both, and each has an own check of the final GDS in
``make signoff``. Run 033 laid out ``skiff_baq`` with the mends to a final
GDS; it did not reach sign-off, and ``skiff_baq2`` did not reach a GDS,
because a fault of the new window target emptied the kit's DRC deck
folder on that machine (run 033). Both stay open until a layout with the
mends is signed off. Run 034 carried run 033's ECO databases through a new
antenna stage to a sealed GDS of both parts, on the same machine, where
the kit's decks are still absent, so the kit's decks have not judged a
layout with the mends.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, state
   * - DR-43
     - The kit's ``ihp-sg13g2.drc`` and ``sg13g2_maximal.drc`` on the
       core supply pads of either part: TV2.a (TopVia2 width 0.9 um) and
       TV2.b (TopVia2 space 1.06 um) in every ``sg13g2_IOPadVdd`` and
       ``sg13g2_IOPadVss`` and its bond pad. The flow's grid generator
       had put a TopMetal1 to TopMetal2 via array wherever the two top
       metals of the pad's own pins overlap, off the pitch of the cell's
       own TopVia2 array.
     - serious
     - ``flow/pdn_post.tcl`` removes every grid via that lies within a
       TopMetal1 pin and a TopMetal2 pin of one pad or bond pad cell, 25
       in each part (physical description, section 5).
     - ``make check-kit-drc`` and ``check-kit-drc-2`` run both decks on
       windows around each core supply pad, the first pad of each other
       master and each corner cell (physical description, section 11).
       ``make check-kit-drc-bad`` adds one TopVia2 beside a bond pad via
       and fails on TV2.b (run 033). On the floorplans of both parts of run
       033, streamed, no TopVia2 is other than a 0.9 um square or closer
       than 1.06 um (2,320 and 8,580 such places before the fix), and the
       window check passes all 19 windows of ``skiff_baq``'s floorplan. It
       has not run on a final GDS: the kit's decks were absent from the
       machine of runs 033 and 034. ``make check-platform-drc`` runs the
       flow platform's copy of the kit's maximal deck on the same windows
       and fails on the added TopVia2 with TV2.b (run 034). Open.
   * - DR-44
     - The kit's antenna deck, with a diode or driver counted only from
       the metal that joins it, on the GDS of ``skiff_baq2``: the gate
       behind ``B_ADDR[4]`` of bank 2 read a cumulative ratio of 267 on
       Metal4 against 200. The flow's antenna check counted the routed
       metal over the macro's gate area but not the macro's own wire,
       whose share reaches 81.5 (41% of the limit) on the address
       inputs.
     - serious
     - The flow reads run-time copies of the SRAM LEFs
       (``scripts/sram_lef.py``) in which each input's gate area is
       scaled by (200 - the macro's internal cumulative ratio) / 200, so
       that the repair after global routing, the ECO's rounds and
       sign-off's antenna check count the macro's share (physical
       description, section 9.1). The diodes beside the macro inputs stay.
     - ``make check-antenna-strict`` and ``check-antenna-strict-2`` run
       the strict copy of the kit's deck on the final GDS and fail on a
       ratio over 220. ``make check-antenna-strict-bad`` fails on a gate
       with a long Metal2 wire and no diode and passes it with one. On the
       merged GDS of ``skiff_baq`` of run 033 the strict check finds no
       marker. ``skiff_baq2``, where the fault stood, was not carried to
       a GDS in run 033, so its case was not read again. The project's own
       computation of the rules' cumulative ratios from the whole GDS
       (``make check-antenna-cumulative``, physical description, section
       9.1) reads 110.8 behind that input on run 033's GDS of
       ``skiff_baq2``, and two cell inputs there at 200.6 and 200.0,
       where the flow's check leaves out the cell's own Metal1 pin. The
       antenna stage after the last ECO round (``flow/antenna_eco.tcl``)
       adds that pin's share and gives a diode to each input over 196:
       1 in ``skiff_baq``, 7 in ``skiff_baq2`` (run 034). The strict deck
       has not run on a GDS of either part with the mends. Open.
