# ============================================================================
# skiff_baq2_checks.mk
# Layout and netlist checks of the two-butterfly part
# ============================================================================

.PHONY: check-floorplan-2 check-floorplan-2-bad
.PHONY: check-utilization-2 check-decap-2 check-spares-2 check-pads-2 check-tm2-2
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
LAYOUT_CHECKS_2  := check-floorplan-2 check-utilization-2 check-decap-2 check-spares-2 check-pads-2 check-tm2-2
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

check-pads-2:
	CHECK_ODB=$(FINAL_ODB_2) openroad -no_splash -exit scripts/check_pads.tcl

check-tm2-2:
	$(PYTHON_EXE) scripts/check_tm2.py $(FINAL_GDS_2)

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
