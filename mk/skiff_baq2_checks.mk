# ============================================================================
# skiff_baq2_checks.mk
# Layout and netlist checks of the two-butterfly part
# ============================================================================

.PHONY: check-floorplan-2 check-floorplan-2-bad
.PHONY: check-utilization-2 check-decap-2 check-spares-2 check-spares-2-bad check-pads-2 check-tm2-2
.PHONY: check-kit-drc-2 check-antenna-strict-2 check-antenna-cumulative-2 check-platform-drc-2
.PHONY: scan-description-2 sim-scan-2 sim-scan-2-bad sim-mbist-2 sim-mbist-2-bad sim-reset-2

# The checks read these databases but do not depend on them, so that make
# never starts the part's flow for a check. Each may be set on the command
# line, or by a file read before this one, to check a copy. No target here
# may take one of them as a prerequisite, because a copy named on the
# command line also renames the flow's rule for it.
PLACED_ODB_2 ?= $(PLACE_ODB_2)
FINAL_ODB_2  ?= $(RESULTS_2)/6_final.odb
FINAL_GDS_2  ?= $(RESULTS_2)/6_final.gds
NETSIM_2     ?= $(FINAL_ODB_2)

CHECKS_2 := build/skiff_baq2/checks

# Own checks that the part's sign-off runs after the sign-off command
LAYOUT_CHECKS_2  := check-floorplan-2 check-utilization-2 check-decap-2 check-spares-2 check-pads-2 check-tm2-2 \
                    check-kit-drc-2 check-antenna-strict-2 check-antenna-cumulative-2 clock-report-2
NETLIST_CHECKS_2 := sim-scan-2 sim-mbist-2 sim-reset-2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

check-floorplan-2:
	CHECK_PART=skiff_baq2 CHECK_ODB=$(PLACED_ODB_2) openroad -no_splash -exit scripts/check_floorplan.tcl

# A copy of the placed database with bank 2 mirrored on its outline, so that
# its pins face south and away from the bar, must fail on the pin facing. Every
# other item must judge it as it judges the database it was made from.
FLOORPLAN_TEST_2 := $(CHECKS_2)/floorplan-bad

check-floorplan-2-bad:
	rm -rf $(FLOORPLAN_TEST_2) && mkdir -p $(FLOORPLAN_TEST_2)
	FLIP_SOURCE_ODB=$(PLACED_ODB_2) FLIP_MACRO='*u_bank2.u_macro' FLIP_ODB=$(FLOORPLAN_TEST_2)/bank2_mirrored.odb \
	  openroad -no_splash -exit scripts/flip_macro.tcl
	CHECK_PART=skiff_baq2 CHECK_ODB=$(PLACED_ODB_2) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_TEST_2)/source.log || true
	! CHECK_PART=skiff_baq2 CHECK_ODB=$(FLOORPLAN_TEST_2)/bank2_mirrored.odb \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_TEST_2)/check.log
	cat $(FLOORPLAN_TEST_2)/check.log
	grep -E '^PASS +pin_facing ' $(FLOORPLAN_TEST_2)/source.log
	grep -E '^FAIL +pin_facing +bank2 and bank3 do not face one channel' $(FLOORPLAN_TEST_2)/check.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FLOORPLAN_TEST_2)/source.log
	diff <(awk '/^(PASS|FAIL) / && $$2 != "pin_facing" { print $$1, $$2 }' $(FLOORPLAN_TEST_2)/source.log) \
	     <(awk '/^(PASS|FAIL) / && $$2 != "pin_facing" { print $$1, $$2 }' $(FLOORPLAN_TEST_2)/check.log)
	@echo "FLOORPLAN CHECK FAILS ON THE MIRRORED BANK ALONE"

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

check-utilization-2:
	CHECK_ODB=$(FINAL_ODB_2) openroad -no_splash -exit scripts/check_utilization.tcl

check-decap-2:
	CHECK_ODB=$(FINAL_ODB_2) openroad -no_splash -exit scripts/check_decap.tcl

check-spares-2:
	CHECK_ODB=$(FINAL_ODB_2) openroad -no_splash -exit scripts/check_spares.tcl

check-spares-2-bad:
	$(call spares_bad,$(FINAL_ODB_2),$(CHECKS_2)/spares-bad)

check-pads-2:
	CHECK_ODB=$(FINAL_ODB_2) openroad -no_splash -exit scripts/check_pads.tcl

check-tm2-2:
	$(PYTHON_EXE) scripts/check_tm2.py $(FINAL_GDS_2)

# The kit's full decks on windows around the pads, and the strict antenna
# deck (Makefile, check-kit-drc and check-antenna-strict)
check-kit-drc-2:
	$(call kit_drc,$(FINAL_GDS_2),skiff_baq2,$(CHECKS_2)/kit-drc)

check-platform-drc-2:
	$(call kit_drc,$(FINAL_GDS_2),skiff_baq2,$(CHECKS_2)/platform-drc,platform)

check-antenna-strict-2:
	$(call antenna_strict,$(FINAL_GDS_2),skiff_baq2,$(CHECKS_2)/antenna-strict)

check-antenna-cumulative-2:
	$(call antenna_cumulative,$(FINAL_GDS_2),skiff_baq2,$(FINAL_ODB_2),$(CHECKS_2)/antenna-cumulative)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_DESCRIPTION_2 := build/skiff_baq2/views/skiff_baq2_scan.stil
SCAN_WORK_2        := build/skiff_baq2/netsim-scan

# The description is written afresh on every call and names no database as
# a prerequisite. A copy given on the command line takes the name that the
# flow's rule for the final database makes, and make would then build the
# flow up to it.
scan-description-2:
	mkdir -p $(dir $(SCAN_DESCRIPTION_2))
	SCAN_ODB=$(FINAL_ODB_2) SCAN_STIL=$(SCAN_DESCRIPTION_2) openroad -no_splash -exit scripts/views/scan_description.tcl

sim-scan-2: scan-description-2
	tclsh scripts/sim/scan_shift.tcl $(NETSIM_2) $(SCAN_DESCRIPTION_2) $(SCAN_WORK_2)

sim-scan-2-bad: scan-description-2
	tclsh scripts/sim/scan_shift_bad.tcl $(NETSIM_2) $(SCAN_DESCRIPTION_2) $(SCAN_WORK_2)/bad

# ----------------------------------------------------------------------------
# MBIST and reset
# ----------------------------------------------------------------------------

MBIST_WORK_2 ?= build/skiff_baq2/netsim-mbist

sim-mbist-2:
	tclsh scripts/sim/mbist_tap.tcl $(NETSIM_2) $(MBIST_WORK_2)

# As for skiff_baq, mbist_tap.tcl -bad must fail on both of its runs, each
# for its own reason.
sim-mbist-2-bad:
	mkdir -p $(MBIST_WORK_2)/bad
	tclsh scripts/sim/mbist_tap.tcl -bad $(NETSIM_2) $(MBIST_WORK_2)/bad > $(MBIST_WORK_2)/bad/mbist.log; \
	  status=$$?; cat $(MBIST_WORK_2)/bad/mbist.log; test $$status -eq 1 && \
	  grep -q '^MBIST:   ring0_for_ring1: .*stuck bit reported in u_core.u_input_ring.u_ring0.u_macro .*FAIL 001 where 002 is expected' \
	    $(MBIST_WORK_2)/bad/mbist.log && \
	  grep -q '^MBIST:   twiddle_unplanted: .*no stuck bit reported; FAIL 000 where 100 is expected' \
	    $(MBIST_WORK_2)/bad/mbist.log

sim-reset-2:
	tclsh scripts/sim/four_state_reset.tcl $(NETSIM_2) build/skiff_baq2/netsim-reset

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

.PHONY: clock-report-2 clock-report-2-bad

# Register clock slew against 150 ps, register arrivals and the lead of each
# macro's clock pins, read on the final database with the parasitics of the
# last ECO round, in every mode and corner, one session each.
CLOCK_WORK_2    := build/skiff_baq2/clock-report
CLOCK_CORNERS_2 := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_MODES_2   := func shift bist
CLOCK_SPEF_2     = $(RESULTS_2)/$(ECO_STAGE_2)$(if $(filter slow%,$(1)),.slow,$(if $(filter fast%,$(1)),.fast,)).spef
CLOCK_RUN_2      = CLOCK_LIBS="$$(python3 scripts/views/corner_libs.py $(1) signoff/skiff_baq2.toml)" \
                   CLOCK_ODB=$(3) CLOCK_SDC=constraints/$(2).sdc CLOCK_SPEF=$(call CLOCK_SPEF_2,$(1)) \
                   CLOCK_MODE=$(2) CLOCK_CORNER=$(1) openroad -no_splash -exit -threads 4 scripts/clock_report.tcl

clock-report-2:
	rm -rf $(CLOCK_WORK_2) && mkdir -p $(CLOCK_WORK_2)
	status=0; \
	$(foreach corner,$(CLOCK_CORNERS_2),$(foreach mode,$(CLOCK_MODES_2), \
	  $(call CLOCK_RUN_2,$(corner),$(mode),$(FINAL_ODB_2)) > $(CLOCK_WORK_2)/$(mode)-$(corner).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO) ' $(CLOCK_WORK_2)/$(mode)-$(corner).log || status=1;)) \
	test $$(cat $(CLOCK_WORK_2)/*.log | grep -cE '^PASS +slew/') -eq 9 || status=1; \
	exit $$status

# A copy of the final database whose fullest clock leaf drives its registers
# from sg13g2_buf_1 must fail on slew at the slow corner.
clock-report-2-bad:
	rm -rf $(CLOCK_WORK_2)-bad && mkdir -p $(CLOCK_WORK_2)-bad
	WEAK_SOURCE_ODB=$(FINAL_ODB_2) WEAK_ODB=$(CLOCK_WORK_2)-bad/weak_leaf.odb \
	  openroad -no_splash -exit scripts/weaken_clock_leaf.tcl
	! $(call CLOCK_RUN_2,slow_1p08V_125C,func,$(CLOCK_WORK_2)-bad/weak_leaf.odb) > $(CLOCK_WORK_2)-bad/check.log 2>&1
	grep -E '^(PASS|FAIL) ' $(CLOCK_WORK_2)-bad/check.log
	grep -E '^FAIL +slew/func/slow_1p08V_125C +worst [0-9.]+ ps' $(CLOCK_WORK_2)-bad/check.log
	@echo "CLOCK REPORT FAILS ON THE WEAK LEAF"
