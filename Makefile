# ============================================================================
# Makefile
# Build and check targets for skiff_baq
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK   := $(CURDIR)/build/flow
RESULTS     := $(FLOW_WORK)/results/ihp-sg13g2/skiff_baq/base
# The flow's steps named in one call depend on each other in order, so the
# flow runs serially even under make -j, each step at its pinned threads.
ORFS        := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

SYNTH_ODB   := $(RESULTS)/1_synth.odb
FLOOR_ODB   := $(RESULTS)/2_floorplan.odb
PLACE_ODB   := $(RESULTS)/3_place.odb

.PHONY: synth floorplan place check-floorplan early path-report layout-picture
.PHONY: cts grt route eco eco-signoff antenna-eco final gds check-utilization check-decap check-spares
.PHONY: check-pads check-tm2 layout-checks signoff release signoff-1 release-1 layout-png
.PHONY: check-spares-bad check-kit-drc check-antenna-strict check-kit-drc-bad check-antenna-strict-bad
.PHONY: check-antenna-cumulative check-antenna-cumulative-bad check-platform-drc check-platform-drc-bad

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

synth: $(SYNTH_ODB)
floorplan: $(FLOOR_ODB)
place: $(PLACE_ODB)

# The layout is built from rtl/, the one source of both parts, with the
# files that the design description names.
SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The SRAM LEFs that the flow reads are copies of the kit's, in which each
# input's gate area carries the macro's own wire (scripts/sram_lef.py), so
# that the antenna check and repair count it. Both parts read them.
SRAM_KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_LEF_DIR := build/sram_lef
SRAM_LEFS    := $(addprefix $(SRAM_LEF_DIR)/,$(addsuffix .lef,$(shell sed -n '/^MACROS *=/,/[^\\]$$/p' \
                  flow/config.mk | grep -o 'RM_IHPSG13[A-Za-z0-9_]*')))

$(SRAM_LEF_DIR)/%.lef: $(SRAM_KIT_LEF)/%.lef scripts/sram_lef.py
	mkdir -p $(SRAM_LEF_DIR)
	python3 scripts/sram_lef.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $@

$(SYNTH_ODB): design.json $(SOURCES) $(wildcard rtl/*.svh) constraints/func.sdc flow/config.mk \
              flow/synth.tcl flow/abc.script $(SRAM_LEFS)
	$(ORFS) VERILOG_FILES="$(addprefix $(CURDIR)/,$(SOURCES))" \
	  do-yosys-canonicalize do-yosys do-1_synth

# Macros are placed by the floorplan hook, so the flow's own macro placer
# step is replaced by a copy of the floorplan.
$(FLOOR_ODB): $(SYNTH_ODB) flow/pad_ring.tcl flow/floorplan.tcl flow/floorplan_start.tcl \
              flow/floorplan_finish.tcl flow/scan_replace.tcl flow/rows.tcl \
              flow/pdn.tcl flow/pdn_post.tcl flow/tracks.tcl flow/fastroute.tcl
	$(ORFS) do-2_1_floorplan
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(PLACE_ODB): $(FLOOR_ODB) flow/gpl_post.tcl flow/scan_stitch.tcl flow/place_repair.tcl
	$(ORFS) do-place

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

CTS_ODB    := $(RESULTS)/4_cts.odb
GRT_ODB    := $(RESULTS)/5_1_grt.odb
ROUTE_ODB  := $(RESULTS)/5_2_route.odb
ECO_ODB    := $(RESULTS)/5_3_eco.odb
ECO2_ODB   := $(RESULTS)/5_4_eco.odb
ECO3_ODB   := $(RESULTS)/5_5_eco.odb
ECO4_ODB   := $(RESULTS)/5_6_eco.odb
ECO5_ODB   := $(RESULTS)/5_7_eco.odb
FINAL_ODB  := $(RESULTS)/6_final.odb
MERGED_GDS := $(RESULTS)/6_1_merged.gds
FINAL_GDS  := $(RESULTS)/6_final.gds
KLAYOUT    := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO5_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(CTS_ODB): $(PLACE_ODB) constraints/func.sdc constraints/flow.sdc flow/cts_pre.tcl flow/spares.tcl \
            flow/cts_post.tcl flow/clock_slew.tcl
	$(ORFS) do-cts

$(GRT_ODB): $(CTS_ODB) flow/grt_pre.tcl flow/grt_post.tcl
	$(ORFS) do-5_1_grt

$(ROUTE_ODB): $(GRT_ODB) flow/decap.tcl
	$(ORFS) do-5_2_route

$(ECO_ODB): $(ROUTE_ODB) flow/extract.tcl flow/corner_spef.tcl flow/eco.tcl flow/clock_slew.tcl \
            constraints/flow.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl EXTRACT_STAGE=5_2_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

# Each later round reads the parasitics that the round before extracted
# after its repair, so that the nets it routed again are timed as routed.
# The third to fifth rounds repair setup with a margin of 0.15 ns,
# because the second left -0.162 ns on the coefficient select once its
# buffers were routed (run 017).
$(ECO2_ODB): $(ECO_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco

$(ECO3_ODB): $(ECO2_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco \
	  ECO_SETUP_MARGIN=0.15

$(ECO4_ODB): $(ECO3_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco \
	  ECO_SETUP_MARGIN=0.15

$(ECO5_ODB): $(ECO4_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_6_eco ECO_OUTPUT=5_7_eco \
	  ECO_SETUP_MARGIN=0.15

# A further round may read the parasitics of a whole sign-off run, to
# compare the flow's corners with sign-off's. It is not part of the build.
SIGNOFF_OUT := build/signoff-full
eco-signoff: $(ECO5_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_7_eco ECO_OUTPUT=5_8_eco \
	  ECO_SPEF_SLOW=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# After the last round, each net with an input whose cumulative antenna
# ratio lies within 10% of the limit gets a diode beside that input
# (flow/antenna_eco.tcl), since the GDS also counts the cell's own pin.
ANT_ODB    := $(RESULTS)/5_8_antenna.odb
antenna-eco: $(ANT_ODB)
$(ANT_ODB): $(ECO5_ODB) flow/antenna_eco.tcl flow/corner_spef.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_eco.tcl ANTENNA_INPUT=5_7_eco ANTENNA_OUTPUT=5_8_antenna

# The antenna stage stands in for the flow's fill cell step, so its
# database becomes the flow's routed result. ECO_STAGE=5_8_eco takes the
# round on sign-off parasitics instead, without the antenna stage.
ECO_STAGE ?= 5_8_antenna
$(FINAL_ODB): $(RESULTS)/$(ECO_STAGE).odb flow/final_pre.tcl
	cp $(RESULTS)/$(ECO_STAGE).odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/$(ECO_STAGE).sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish

# Seal ring and density fill go into the top cell of the streamed GDS. The
# fill script exits with status 0 where it stops, so its output is tested.
$(FINAL_GDS): $(FINAL_ODB) flow/fill_seal.py
	$(ORFS) do-gds
	rm -f $@
	$(KLAYOUT) -r flow/fill_seal.py -rd input=$(MERGED_GDS) -rd output=$(FINAL_GDS)
	test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACE_ODB)
	CHECK_ODB=$(PLACE_ODB) openroad -no_splash -exit scripts/check_floorplan.tcl

early: $(PLACE_ODB)
	signoff run signoff/skiff_baq.toml --early $(PLACE_ODB)

path-report: $(PLACE_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/path_units.tcl

# The layout checks read the signed-off layout, the flow's final database
# and GDS.
SIGNED_ODB := $(FINAL_ODB)
SIGNED_GDS := $(FINAL_GDS)

check-utilization: $(SIGNED_ODB)
	CHECK_ODB=$(SIGNED_ODB) openroad -no_splash -exit scripts/check_utilization.tcl

check-decap: $(SIGNED_ODB)
	CHECK_ODB=$(SIGNED_ODB) openroad -no_splash -exit scripts/check_decap.tcl

check-spares: $(SIGNED_ODB)
	CHECK_ODB=$(SIGNED_ODB) openroad -no_splash -exit scripts/check_spares.tcl

check-pads: $(SIGNED_ODB)
	CHECK_ODB=$(SIGNED_ODB) openroad -no_splash -exit scripts/check_pads.tcl

check-tm2: $(SIGNED_GDS)
	$(PYTHON_EXE) scripts/check_tm2.py $(SIGNED_GDS)

# The kit's full decks on windows around the pads and corner cells, which
# sign-off leaves out (scripts/kit_drc_clips.py), and the kit's antenna deck
# with a diode counted only from the metal that joins it, on the whole GDS
# (scripts/antenna_strict.py).
# Each folder that a recipe here empties must lie in build/: the name
# KIT_DRC of mk/skiff_baq2.mk is the kit's own deck folder.
CLIP_DRC_DIR       := build/kit-drc
STRICT_ANTENNA_DIR := build/antenna-strict
CUMULATIVE_ANTENNA_DIR := build/antenna-cumulative
PLATFORM_DRC_DIR   := build/platform-drc

# in_build(folder): stop unless the folder lies in build/
in_build = case "$(1)" in build/?*) ;; *) echo "not a folder in build/: $(1)"; exit 1;; esac

# kit_drc(gds, top cell, folder[, deck set])
define kit_drc
	$(call in_build,$(3))
	rm -rf $(3) && mkdir -p $(3)
	CLIP_DECKS=$(or $(4),kit) $(PYTHON_EXE) scripts/kit_drc_clips.py $(1) $(2) $(3) 4 | tee $(3).log
endef

# antenna_strict(gds, top cell, folder)
define antenna_strict
	$(call in_build,$(3))
	rm -rf $(3) && mkdir -p $(3)
	python3 scripts/antenna_strict.py $(1) $(2) $(3) 4 | tee $(3).log
endef

# antenna_cumulative(gds, top cell, database, folder): the cumulative
# antenna ratios of every gate, read from the GDS with the macros' and pads'
# own layout, and those of each SRAM input that the database names
define antenna_cumulative
	$(call in_build,$(4))
	rm -rf $(4) && mkdir -p $(4)
	CHECK_ODB=$(3) PROBES=$(4)/macro_inputs.txt openroad -no_splash -exit scripts/macro_pin_probes.tcl
	status=0; $(PYTHON_EXE) scripts/antenna_cumulative.py $(1) $(2) 4 $(4)/macro_inputs.txt \
	  > $(4)/check.log 2>&1 || status=$$$$?; \
	grep -m 10 '^probe ' $(4)/check.log; grep -v '^probe ' $(4)/check.log; exit $$$$status
endef

check-kit-drc: $(SIGNED_GDS)
	$(call kit_drc,$(SIGNED_GDS),skiff_baq,$(CLIP_DRC_DIR))

# The flow platform's copy of the kit's maximal deck on the same windows,
# where the kit's decks cannot be read. Not a part of make signoff.
check-platform-drc: $(SIGNED_GDS)
	$(call kit_drc,$(SIGNED_GDS),skiff_baq,$(PLATFORM_DRC_DIR),platform)

check-antenna-strict: $(SIGNED_GDS)
	$(call antenna_strict,$(SIGNED_GDS),skiff_baq,$(STRICT_ANTENNA_DIR))

check-antenna-cumulative: $(SIGNED_GDS)
	$(call antenna_cumulative,$(SIGNED_GDS),skiff_baq,$(FINAL_ODB),$(CUMULATIVE_ANTENNA_DIR))

# The window check must fail on a copy of the final GDS with one TopVia2
# 0.5 um beside a bond pad via of the first core supply pad, and the antenna
# check on a gate with a long Metal2 wire and no diode, while it passes the
# same gate with a diode (tests/cases/layout). The layout is read but is no
# prerequisite, so that make does not rebuild it for a test.
check-kit-drc-bad:
	$(call in_build,$(CLIP_DRC_DIR)-bad)
	rm -rf $(CLIP_DRC_DIR)-bad && mkdir -p $(CLIP_DRC_DIR)-bad
	$(PYTHON_EXE) tests/cases/layout/topvia2_bad.py $(FINAL_GDS) $(CLIP_DRC_DIR)-bad/topvia2_bad.gds
	! $(PYTHON_EXE) scripts/kit_drc_clips.py $(CLIP_DRC_DIR)-bad/topvia2_bad.gds skiff_baq $(CLIP_DRC_DIR)-bad/run 4 \
	  '^sg13g2_IOPadVdd' > $(CLIP_DRC_DIR)-bad/check.log
	cat $(CLIP_DRC_DIR)-bad/check.log
	grep -E '^FAIL sg13g2_IOPadVdd_[0-9]+ main: [0-9]+ markers \([^)]*TV2\.b' $(CLIP_DRC_DIR)-bad/check.log
	@echo "KIT DRC CLIPS FAIL ON THE ADDED TOPVIA2"

check-platform-drc-bad:
	$(call in_build,$(PLATFORM_DRC_DIR)-bad)
	rm -rf $(PLATFORM_DRC_DIR)-bad && mkdir -p $(PLATFORM_DRC_DIR)-bad
	$(PYTHON_EXE) tests/cases/layout/topvia2_bad.py $(FINAL_GDS) $(PLATFORM_DRC_DIR)-bad/topvia2_bad.gds
	! CLIP_DECKS=platform $(PYTHON_EXE) scripts/kit_drc_clips.py $(PLATFORM_DRC_DIR)-bad/topvia2_bad.gds skiff_baq \
	  $(PLATFORM_DRC_DIR)-bad/run 4 '^sg13g2_IOPadVdd' > $(PLATFORM_DRC_DIR)-bad/check.log
	cat $(PLATFORM_DRC_DIR)-bad/check.log
	grep -E '^FAIL sg13g2_IOPadVdd_[0-9]+ platform_maximal: [0-9]+ markers \([^)]*TV2\.b' $(PLATFORM_DRC_DIR)-bad/check.log
	@echo "PLATFORM DRC CLIPS FAIL ON THE ADDED TOPVIA2"

check-antenna-strict-bad:
	$(call in_build,$(STRICT_ANTENNA_DIR)-bad)
	rm -rf $(STRICT_ANTENNA_DIR)-bad && mkdir -p $(STRICT_ANTENNA_DIR)-bad
	$(PYTHON_EXE) tests/cases/layout/antenna_strict_case.py $(STRICT_ANTENNA_DIR)-bad
	! python3 scripts/antenna_strict.py $(STRICT_ANTENNA_DIR)-bad/antenna_bad.gds TOP \
	  $(STRICT_ANTENNA_DIR)-bad/bad 2 > $(STRICT_ANTENNA_DIR)-bad/bad.log
	cat $(STRICT_ANTENNA_DIR)-bad/bad.log
	grep -E '^FAULT Ant\.b_Metal2 at .* ratio [0-9.]+ against 200$$' $(STRICT_ANTENNA_DIR)-bad/bad.log
	python3 scripts/antenna_strict.py $(STRICT_ANTENNA_DIR)-bad/antenna_good.gds TOP \
	  $(STRICT_ANTENNA_DIR)-bad/good 2 | tee $(STRICT_ANTENNA_DIR)-bad/good.log
	grep -E '^ANTENNA STRICT PASS: 0 markers' $(STRICT_ANTENNA_DIR)-bad/good.log
	@echo "ANTENNA STRICT CHECK FAILS ON THE GATE WITHOUT A DIODE AND PASSES IT WITH ONE"

# The cumulative antenna check must fail on the same gate without a diode
# and pass it with one.
check-antenna-cumulative-bad:
	$(call in_build,$(CUMULATIVE_ANTENNA_DIR)-bad)
	rm -rf $(CUMULATIVE_ANTENNA_DIR)-bad && mkdir -p $(CUMULATIVE_ANTENNA_DIR)-bad
	$(PYTHON_EXE) tests/cases/layout/antenna_strict_case.py $(CUMULATIVE_ANTENNA_DIR)-bad
	! $(PYTHON_EXE) scripts/antenna_cumulative.py $(CUMULATIVE_ANTENNA_DIR)-bad/antenna_bad.gds TOP 2 \
	  > $(CUMULATIVE_ANTENNA_DIR)-bad/bad.log
	cat $(CUMULATIVE_ANTENNA_DIR)-bad/bad.log
	grep -E '^FAULT Ant\.b gate at .*: 621\.6 against 200$$' $(CUMULATIVE_ANTENNA_DIR)-bad/bad.log
	$(PYTHON_EXE) scripts/antenna_cumulative.py $(CUMULATIVE_ANTENNA_DIR)-bad/antenna_good.gds TOP 2 \
	  | tee $(CUMULATIVE_ANTENNA_DIR)-bad/good.log
	grep -E '^ANTENNA CUMULATIVE PASS: 1 gates, 0 over a limit' $(CUMULATIVE_ANTENNA_DIR)-bad/good.log
	@echo "ANTENNA CUMULATIVE CHECK FAILS ON THE GATE WITHOUT A DIODE AND PASSES IT WITH ONE"

# The spare check must fail on a copy of the final database in which every
# gate of group 07 drives a net. The layout is read but is no prerequisite,
# so that make does not rebuild it for a test.
SPARES_TEST := build/check-spares-bad

# spares_bad(database, folder)
define spares_bad
	rm -rf $(2) && mkdir -p $(2)
	SPARE_SOURCE_ODB=$(1) SPARE_GROUP=07 SPARE_USED_ODB=$(2)/group_07_used.odb \
	  openroad -no_splash -exit scripts/use_spare_group.tcl
	! CHECK_ODB=$(2)/group_07_used.odb openroad -no_splash -exit scripts/check_spares.tcl > $(2)/check.log
	cat $(2)/check.log
	grep -E '^FAIL +spare_groups .* emptied: 07$$' $(2)/check.log
	@echo "SPARES CHECK FAILS ON THE EMPTIED GROUP"
endef

check-spares-bad:
	$(call spares_bad,$(FINAL_ODB),$(SPARES_TEST))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The simulations on the final netlist are targets of their own, named here.
# A missing one fails the run like a failing one.
LAYOUT_CHECKS  := check-utilization check-decap check-spares check-pads check-tm2 \
                  check-kit-drc check-antenna-strict check-antenna-cumulative
NETLIST_CHECKS := sim-scan sim-mbist sim-reset

layout-checks: $(SIGNED_GDS)
	status=0; for check in $(LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Both parts side by side, each flow at its own pinned 8 threads. Each
# part's target runs every step and fails at the end if one failed.
# SIGNOFF_ARGS=--record renews each part's row of runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) --no-print-directory -k -j2 signoff-1 signoff-2 SIGNOFF_ARGS_2="$(SIGNOFF_ARGS)"

release:
	$(MAKE) --no-print-directory -k -j2 release-1 release-2

# skiff_baq from synthesis: its views, the whole sign-off, and every own
# check on its final database and netlist
signoff-1: $(SIGNED_GDS)
	status=0; \
	for check in views views-check; do $(MAKE) --no-print-directory $$check || status=1; done; \
	signoff run signoff/skiff_baq.toml --out build/signoff-full $(SIGNOFF_ARGS) || status=1; \
	for check in $(LAYOUT_CHECKS) $(NETLIST_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

release-1: $(SIGNED_GDS)
	signoff run signoff/skiff_baq.toml --release --out build/signoff-release

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

layout-picture: $(PLACE_ODB)
	CHECK_ODB=$(PLACE_ODB) PICTURE=$(FLOW_WORK)/skiff_baq_placed.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl

include mk/views.mk
include mk/skiff_baq2.mk

# ----------------------------------------------------------------------------
# Model, cases and testbench
# ----------------------------------------------------------------------------

.PHONY: test model-test cases cases-check bench mutants bench-faults

SIGNOFF_CI := build/signoff-ci

# A part is named after its sign-off configuration, whose design description
# gives the butterfly count. Each target below runs once a part, and make -j
# runs the parts side by side. PARTS=skiff_baq2 selects one part.
PARTS       ?= skiff_baq skiff_baq2
part_design  = $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$(1).toml)

MODEL_TESTS  := $(addprefix model-test-,$(PARTS))
CASE_CHECKS  := $(addprefix cases-check-,$(PARTS))
BENCH_RUNS   := $(addprefix bench-,$(PARTS))
MUTANT_RUNS  := $(addprefix mutants-,$(PARTS))
FAULT_RUNS   := $(addprefix bench-faults-,$(PARTS))
.PHONY: $(MODEL_TESTS) $(CASE_CHECKS) $(BENCH_RUNS) $(MUTANT_RUNS) $(FAULT_RUNS)

model-test: $(MODEL_TESTS)
$(MODEL_TESTS): model-test-%:
	python3 tests/model/test_model.py --design $(call part_design,$*)
	python3 tests/model/test_cases.py --design $(call part_design,$*)
	python3 tests/model/test_model.py --design $(call part_design,$*) --bad
	python3 tests/model/test_cases.py --design $(call part_design,$*) --bad

cases:
	python3 model/gen_cases.py tests/cases

# The committed cases must equal what the generator writes from the model
# for each part. tests/cases/layout holds the generators of the layout
# checks' test inputs, which the model does not write.
CASES_DIR   := build/cases-check
cases-check: $(CASE_CHECKS)
$(CASE_CHECKS): cases-check-%:
	rm -rf $(CASES_DIR)/$*
	python3 model/gen_cases.py --design $(call part_design,$*) $(CASES_DIR)/$*
	diff -r -x layout tests/cases $(CASES_DIR)/$*

bench: $(BENCH_RUNS)
$(BENCH_RUNS): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff-bench/$*

mutants: $(MUTANT_RUNS)
$(MUTANT_RUNS): mutants-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/signoff-mutants/$*

# The MBIST fault run forces macro read data inside the chip, which the
# sign-off bench may not do, so it is built here with the kit's SRAM models
# and functional models of the other kit cells.
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
               RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
FAULTS_DIR  := build/bench-faults
part_files   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
part_defines = $(shell python3 -c "import json; d = json.load(open('$(1)'))['bench'].get('defines') or {}; \
                 print(' '.join(f'-D{k}={v}' for k, v in d.items()))")

bench-faults: $(FAULT_RUNS)
$(FAULT_RUNS): bench-faults-%:
	rm -rf $(FAULTS_DIR)/$* && mkdir -p $(FAULTS_DIR)/$*
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DMBIST_FAULTS $(call part_defines,$(call part_design,$*)) \
	  --x-initial unique --x-assign unique --top-module skiff_baq_tb --Mdir $(FAULTS_DIR)/$*/obj -o bench -j 2 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -Itb -Irtl -I. \
	  $(SRAM_MODELS) tb/cell_models.sv $(call part_files,$(call part_design,$*)) \
	  tb/skiff_baq_tb.sv > $(FAULTS_DIR)/$*/build.log 2>&1 || (tail -20 $(FAULTS_DIR)/$*/build.log; exit 1)
	timeout 600 $(FAULTS_DIR)/$*/obj/bench +test=mbist_faults > $(FAULTS_DIR)/$*/run.log 2>&1; \
	  status=$$?; tail -3 $(FAULTS_DIR)/$*/run.log; \
	  test $$status -eq 0 && grep -q "BENCH PASS" $(FAULTS_DIR)/$*/run.log && ! grep -q "BENCH FAIL" $(FAULTS_DIR)/$*/run.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Both parts run side by side, each from its own checks of the model and
# cases through the sign-off bench to its placed database and early
# sign-off. The name and pinout checks of skiff_baq2 read both parts'
# results, so they follow.
.PHONY: test-skiff_baq test-skiff_baq2

test: formal
	$(MAKE) --no-print-directory -j2 --output-sync=target test-skiff_baq test-skiff_baq2
	$(MAKE) --no-print-directory check-names-2 check-names-2-bad pinout-2 check-antenna-cumulative-bad

test-skiff_baq: model-test-skiff_baq cases-check-skiff_baq bench-faults-skiff_baq
	signoff run signoff/skiff_baq.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/skiff_baq
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-placed
	$(MAKE) early

test-skiff_baq2: model-test-skiff_baq2 cases-check-skiff_baq2 bench-faults-skiff_baq2
	signoff run signoff/skiff_baq2.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/skiff_baq2
	$(MAKE) place-2
	$(MAKE) check-placed-2
	$(MAKE) check-floorplan-2
	$(MAKE) check-floorplan-2-bad
	$(MAKE) early-2

check-placed: $(PLACE_ODB)
	CHECK_ODB=$(PLACE_ODB) openroad -no_splash -exit scripts/check_placed.tcl

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

.PHONY: formal

formal:
	mkdir -p build/formal
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/stats_schedule stats_schedule.sby
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/cmul_top_bit cmul_top_bit.sby

layout-png: $(SIGNED_ODB)
	CHECK_ODB=$(SIGNED_ODB) PICTURE=$(CURDIR)/runs/layout.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

.PHONY: sim-scan sim-mbist sim-mbist-bad sim-reset

NETSIM ?= $(SIGNED_ODB)

include mk/scan.mk

sim-scan: $(SCAN_DESCRIPTION)
	tclsh scripts/sim/scan_shift.tcl $(NETSIM) $(SCAN_DESCRIPTION)

MBIST_WORK ?= build/netsim-mbist

sim-mbist:
	tclsh scripts/sim/mbist_tap.tcl $(NETSIM) $(MBIST_WORK)

# sim-mbist-bad passes only when mbist_tap.tcl -bad fails on both of its runs,
# each for its own reason.
sim-mbist-bad:
	mkdir -p $(MBIST_WORK)/bad
	tclsh scripts/sim/mbist_tap.tcl -bad $(NETSIM) $(MBIST_WORK)/bad > $(MBIST_WORK)/bad/mbist.log; \
	  status=$$?; cat $(MBIST_WORK)/bad/mbist.log; test $$status -eq 1 && \
	  grep -q '^MBIST:   ring0_for_ring1: .*stuck bit reported in u_core.u_input_ring.u_ring0.u_macro .*FAIL 001 where 002 is expected' \
	    $(MBIST_WORK)/bad/mbist.log && \
	  grep -q '^MBIST:   twiddle_unplanted: .*no stuck bit reported; FAIL 000 where 100 is expected' $(MBIST_WORK)/bad/mbist.log

sim-reset:
	tclsh scripts/sim/four_state_reset.tcl $(NETSIM)
