# ============================================================================
# Makefile
# Build and check targets for skiff_baq
# ============================================================================

SHELL := /bin/bash

FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK   := $(CURDIR)/build/flow
RESULTS     := $(FLOW_WORK)/results/ihp-sg13g2/skiff_baq/base
ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

RTL_FILES   := $(wildcard rtl/*.sv)
SYNTH_ODB   := $(RESULTS)/1_synth.odb
FLOOR_ODB   := $(RESULTS)/2_floorplan.odb
PLACE_ODB   := $(RESULTS)/3_place.odb

.PHONY: synth floorplan place check-floorplan early path-report layout-picture

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

synth: $(SYNTH_ODB)
floorplan: $(FLOOR_ODB)
place: $(PLACE_ODB)

$(SYNTH_ODB): $(RTL_FILES) constraints/func.sdc flow/config.mk flow/synth.tcl flow/abc.script
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Macros are placed by the floorplan hook, so the flow's own macro placer
# step is replaced by a copy of the floorplan.
$(FLOOR_ODB): $(SYNTH_ODB) flow/pad_ring.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/rows.tcl \
              flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
	$(ORFS) do-2_1_floorplan
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(PLACE_ODB): $(FLOOR_ODB) flow/scan_stitch.tcl flow/place_repair.tcl
	$(ORFS) do-place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACE_ODB)
	CHECK_ODB=$(PLACE_ODB) openroad -no_splash -exit scripts/check_floorplan.tcl

early: $(PLACE_ODB)
	signoff run signoff/skiff_baq.toml --early $(PLACE_ODB)

path-report: $(PLACE_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/path_units.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

layout-picture: $(PLACE_ODB)
	CHECK_ODB=$(PLACE_ODB) PICTURE=$(FLOW_WORK)/skiff_baq_placed.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Model, cases and testbench
# ----------------------------------------------------------------------------

.PHONY: test model-test cases cases-check bench mutants

SIGNOFF_CI := build/signoff-ci

model-test:
	python3 tests/model/test_model.py
	python3 tests/model/test_cases.py
	python3 tests/model/test_model.py --bad
	python3 tests/model/test_cases.py --bad

cases:
	python3 model/gen_cases.py tests/cases

# The committed cases must equal what the generator writes from the model.
cases-check:
	rm -rf build/cases-check
	python3 model/gen_cases.py build/cases-check
	diff -r tests/cases build/cases-check

bench:
	signoff run signoff/skiff_baq.toml --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run signoff/skiff_baq.toml --only lock,design,bench,mutants --out build/signoff-mutants

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: model-test cases-check formal
	signoff run signoff/skiff_baq.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI)
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-placed
	$(MAKE) early

check-placed: $(PLACE_ODB)
	CHECK_ODB=$(PLACE_ODB) openroad -no_splash -exit scripts/check_placed.tcl

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

.PHONY: formal

formal:
	sby -f -d build/formal/stats_schedule tests/formal/stats_schedule.sby
