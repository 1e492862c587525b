# ============================================================================
# skiff_baq2.mk
# Build and check targets of the two-butterfly part
# ============================================================================

FLOW_CONFIG_2 := $(CURDIR)/flow/skiff_baq2/config.mk
FLOW_WORK_2   := $(CURDIR)/build/skiff_baq2/flow
RESULTS_2     := $(FLOW_WORK_2)/results/ihp-sg13g2/skiff_baq2/base
REPORTS_2     := $(FLOW_WORK_2)/reports/ihp-sg13g2/skiff_baq2/base
ORFS_2        := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_CONFIG_2) WORK_HOME=$(FLOW_WORK_2)

SYNTH_ODB_2 := $(RESULTS_2)/1_synth.odb
FLOOR_ODB_2 := $(RESULTS_2)/2_floorplan.odb
PLACE_ODB_2 := $(RESULTS_2)/3_place.odb
CTS_ODB_2   := $(RESULTS_2)/4_cts.odb
GRT_ODB_2   := $(RESULTS_2)/5_1_grt.odb

SOURCES_2 := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/skiff_baq2.json'))['files']))")

.PHONY: synth-2 floorplan-2 place-2 cts-2 grt-2

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

synth-2: $(SYNTH_ODB_2)
floorplan-2: $(FLOOR_ODB_2)
place-2: $(PLACE_ODB_2)
cts-2: $(CTS_ODB_2)
grt-2: $(GRT_ODB_2)

# The part's own configuration sets the outline, the hooks and the thread
# count, none of which reaches synthesis, so it is no prerequisite here.
$(SYNTH_ODB_2): designs/skiff_baq2.json $(SOURCES_2) $(wildcard rtl/*.svh) constraints/func.sdc \
                flow/config.mk flow/synth.tcl flow/abc.script $(SRAM_LEFS)
	$(ORFS_2) VERILOG_FILES="$(addprefix $(CURDIR)/,$(SOURCES_2))" \
	  do-yosys-canonicalize do-yosys do-1_synth

$(FLOOR_ODB_2): $(SYNTH_ODB_2) $(FLOW_CONFIG_2) flow/skiff_baq2/floorplan.tcl flow/pad_ring.tcl \
                flow/floorplan_start.tcl flow/floorplan_finish.tcl flow/scan_replace.tcl flow/rows.tcl \
                flow/pdn.tcl flow/pdn_post.tcl flow/tracks.tcl flow/fastroute.tcl
	$(ORFS_2) do-2_1_floorplan
	cp $(RESULTS_2)/2_1_floorplan.odb $(RESULTS_2)/2_2_floorplan_macro.odb
	$(ORFS_2) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(PLACE_ODB_2): $(FLOOR_ODB_2) flow/skiff_baq2/gpl_post.tcl flow/gpl_post.tcl flow/scan_stitch.tcl \
               flow/place_repair.tcl
	$(ORFS_2) do-place

$(CTS_ODB_2): $(PLACE_ODB_2) constraints/func.sdc constraints/flow.sdc flow/cts_pre.tcl flow/spares.tcl \
              flow/cts_post.tcl flow/clock_slew.tcl flow/skiff_baq2/cts_pre.tcl flow/skiff_baq2/cts_post.tcl
	$(ORFS_2) do-cts

$(GRT_ODB_2): $(CTS_ODB_2) flow/grt_pre.tcl flow/skiff_baq2/grt_pre.tcl flow/grt_post.tcl
	$(ORFS_2) do-5_1_grt

# ----------------------------------------------------------------------------
# Detailed routing to GDS
# ----------------------------------------------------------------------------

ROUTE_ODB_2  := $(RESULTS_2)/5_2_route.odb
ECO1_ODB_2   := $(RESULTS_2)/5_3_eco.odb
ECO2_ODB_2   := $(RESULTS_2)/5_4_eco.odb
ECO3_ODB_2   := $(RESULTS_2)/5_5_eco.odb
FINAL_ODB_2  := $(RESULTS_2)/6_final.odb
MERGED_GDS_2 := $(RESULTS_2)/6_1_merged.gds
FINAL_GDS_2  := $(RESULTS_2)/6_final.gds

.PHONY: route-2 eco-2 antenna-eco-2 final-2 gds-2

route-2: $(ROUTE_ODB_2)
eco-2: $(ECO3_ODB_2)
final-2: $(FINAL_ODB_2)
gds-2: $(FINAL_GDS_2)

$(ROUTE_ODB_2): $(GRT_ODB_2) flow/decap.tcl
	$(ORFS_2) do-5_2_route

# Three rounds of the shared ECO stage: the first reads the flow's own
# extraction of the routed stage, each later one the parasitics that the
# round before extracted after its repair. The third repairs setup with a
# margin of 0.15 ns, as the base's last rounds do, and hold with 0.04 ns.
# Run 027's sign-off read +0.005 ns of hold in shift mode at the fast corner
# on a scan hop from a bank register on the register tree to a butterfly
# register on the gated tree, whose leaf lies 0.22 ns later there.
$(ECO1_ODB_2): $(ROUTE_ODB_2) flow/extract.tcl flow/corner_spef.tcl flow/eco.tcl flow/clock_slew.tcl \
               constraints/flow.sdc
	$(ORFS_2) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl EXTRACT_STAGE=5_2_route
	$(ORFS_2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

$(ECO2_ODB_2): $(ECO1_ODB_2)
	$(ORFS_2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco

$(ECO3_ODB_2): $(ECO2_ODB_2)
	$(ORFS_2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco \
	  ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.04

# The antenna stage of the base (Makefile, antenna-eco) follows the last
# round, and its result becomes the flow's routed result. ECO_STAGE_2 may
# name an earlier stage.
ANT_ODB_2    := $(RESULTS_2)/5_6_antenna.odb
antenna-eco-2: $(ANT_ODB_2)
$(ANT_ODB_2): $(ECO3_ODB_2) flow/antenna_eco.tcl flow/corner_spef.tcl
	$(ORFS_2) run RUN_SCRIPT=$(CURDIR)/flow/antenna_eco.tcl ANTENNA_INPUT=5_5_eco ANTENNA_OUTPUT=5_6_antenna

ECO_STAGE_2 ?= 5_6_antenna
$(FINAL_ODB_2): $(RESULTS_2)/$(ECO_STAGE_2).odb flow/final_pre.tcl
	cp $(RESULTS_2)/$(ECO_STAGE_2).odb $(RESULTS_2)/5_route.odb
	cp $(RESULTS_2)/$(ECO_STAGE_2).sdc $(RESULTS_2)/5_route.sdc
	$(ORFS_2) do-finish

# The shared fill leaves Metal2 and Metal4 under their minimum in the 800 um
# windows over the macros, and Metal3 over its maximum in the notch (run
# 027). The part's own step fills the windows that need it, and reads the
# kit's density rules, so these are prerequisites too. The shared script
# exits with status 0 where it stops, so its output is tested.
FILL_SEAL_GDS_2 := $(RESULTS_2)/6_2_fill_seal.gds
KIT_DRC         := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DENSITY_RULES   := $(KIT_DRC)/rule_decks/density.drc $(KIT_DRC)/rule_decks/sg13g2_maximal.drc \
                   $(KIT_DRC)/rule_decks/sg13g2_tech_default.json \
                   $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

$(FILL_SEAL_GDS_2): $(FINAL_ODB_2) flow/fill_seal.py
	$(ORFS_2) do-gds
	rm -f $@
	$(KLAYOUT) -r flow/fill_seal.py -rd input=$(MERGED_GDS_2) -rd output=$@
	test -s $@

$(FINAL_GDS_2): $(FILL_SEAL_GDS_2) flow/skiff_baq2/fill_density.py $(DENSITY_RULES)
	$(KLAYOUT) -r flow/skiff_baq2/fill_density.py -rd input=$(FILL_SEAL_GDS_2) -rd output=$@ \
	  | tee $(REPORTS_2)/6_fill_density.rpt

# ----------------------------------------------------------------------------
# Sign-off and the full pass
# ----------------------------------------------------------------------------

.PHONY: signoff-2 full-2 release-2 layout-png-2

# The part's views, the whole sign-off in every mode and corner, then every
# own check on its final database and netlist. A failing or missing check fails
# the target, after all have run.
SIGNOFF_OUT_2  := build/skiff_baq2/signoff-full
SIGNOFF_ARGS_2 ?=

signoff-2: $(FINAL_GDS_2)
	status=0; \
	for check in views-2 views-check-2; do $(MAKE) --no-print-directory $$check || status=1; done; \
	signoff run signoff/skiff_baq2.toml --out $(SIGNOFF_OUT_2) $(SIGNOFF_ARGS_2) || status=1; \
	for check in $(LAYOUT_CHECKS_2) $(NETLIST_CHECKS_2); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# From an empty build folder to GDS, sign-off and the own checks.
full-2: signoff-2

release-2: $(FINAL_GDS_2)
	signoff run signoff/skiff_baq2.toml --release --out build/skiff_baq2/signoff-release

layout-png-2: $(FINAL_ODB_2)
	CHECK_ODB=$(FINAL_ODB_2) PICTURE=$(CURDIR)/runs/skiff_baq2-routed.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

.PHONY: early-2 path-report-2 path-report-grt-2 path-report-eco-2 channel-report-2 layout-picture-2

early-2: $(PLACE_ODB_2)
	signoff run signoff/skiff_baq2.toml --early $(PLACE_ODB_2) --out build/skiff_baq2/early

path-report-2: $(PLACE_ODB_2)
	$(ORFS_2) run RUN_SCRIPT=$(CURDIR)/scripts/path_units.tcl | tee $(REPORTS_2)/3_place_path_pairs.rpt

path-report-grt-2: $(GRT_ODB_2)
	$(ORFS_2) run RUN_SCRIPT=$(CURDIR)/scripts/path_units.tcl PATH_STAGE=5_1_grt \
	  | tee $(REPORTS_2)/5_1_grt_path_pairs.rpt

# The worst paths by unit of the last ECO round, on its own parasitics.
path-report-eco-2:
	$(ORFS_2) run RUN_SCRIPT=$(CURDIR)/scripts/path_units.tcl PATH_STAGE=$(ECO_STAGE_2) \
	  | tee $(REPORTS_2)/$(ECO_STAGE_2)_path_pairs.rpt

channel-report-2: $(PLACE_ODB_2)
	CHECK_ODB=$(PLACE_ODB_2) openroad -no_splash -exit scripts/channel_report.tcl | tee $(REPORTS_2)/3_place_channels.rpt

layout-picture-2: $(PLACE_ODB_2)
	CHECK_ODB=$(PLACE_ODB_2) PICTURE=$(CURDIR)/runs/skiff_baq2-placed.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-placed-2 check-names-2 check-names-2-bad coef-hook-2-bad

check-placed-2: $(PLACE_ODB_2)
	CHECK_ODB=$(PLACE_ODB_2) openroad -no_splash -exit scripts/check_placed.tcl

# Every name pattern of the flow, the constraints and the scripts, counted on
# the synthesis netlists of both parts. The base netlist is read where the
# base build left it, so that make does not rebuild it.
BASE_NETLIST := $(RESULTS)/1_2_yosys.v

check-names-2: $(SYNTH_ODB_2)
	python3 scripts/check_names.py $(BASE_NETLIST) $(RESULTS_2)/1_2_yosys.v | tee $(REPORTS_2)/names.rpt

# A copy of the netlist in which the second butterfly has lost its
# u_butterfly prefix must fail on the coefficient registers.
NAMES_TEST := build/skiff_baq2/names-bad

check-names-2-bad: $(SYNTH_ODB_2)
	rm -rf $(NAMES_TEST) && mkdir -p $(NAMES_TEST)
	sed 's/u_core\.g_second\.u_butterfly1\./u_core.g_second.butterfly1./g' $(RESULTS_2)/1_2_yosys.v \
	  > $(NAMES_TEST)/renamed.v
	! python3 scripts/check_names.py $(BASE_NETLIST) $(NAMES_TEST)/renamed.v > $(NAMES_TEST)/check.log
	grep -E '^FAIL +flow/gpl_post\.tcl +register +u_core\.\*u_butterfly\*\.coef\* +both +32 +32$$' $(NAMES_TEST)/check.log
	tail -1 $(NAMES_TEST)/check.log
	@echo "NAME CHECK FAILS ON THE RENAMED BUTTERFLY"

# The coefficient hook must stop on a copy of the global placement in which
# the second butterfly's instances have lost their u_butterfly prefix.
COEF_TEST := build/skiff_baq2/coef-hook-bad

coef-hook-2-bad:
	rm -rf $(COEF_TEST) && mkdir -p $(COEF_TEST)
	SOURCE_ODB=$(RESULTS_2)/3_3_place_gp.odb RENAMED_ODB=$(COEF_TEST)/renamed.odb \
	  OLD_PREFIX=u_core.g_second.u_butterfly1. NEW_PREFIX=u_core.g_second.butterfly1. \
	  openroad -no_splash -exit scripts/rename_prefix.tcl
	printf 'read_db %s\nsource %s\n' $(COEF_TEST)/renamed.odb $(CURDIR)/flow/gpl_post.tcl > $(COEF_TEST)/hook.tcl
	! COEF_REGISTERS=64 openroad -no_splash -exit $(COEF_TEST)/hook.tcl > $(COEF_TEST)/hook.log 2>&1
	cat $(COEF_TEST)/hook.log
	grep -E 'FLW-0934\] Found 32 butterfly coefficient registers where the part has 64\.' $(COEF_TEST)/hook.log
	@echo "COEFFICIENT HOOK FAILS ON THE RENAMED BUTTERFLY"

include mk/skiff_baq2_checks.mk

# ----------------------------------------------------------------------------
# RTL checks on broken copies
# ----------------------------------------------------------------------------

.PHONY: ring-check-bad pass-check-bad mbist-order-check-bad mbist-flags-check-bad

# Each target copies rtl/, breaks one line of the copy, builds the part's
# bench on it and runs one test, which must stop on the named RTL check.
RTL_BAD := build/skiff_baq2/rtl-bad

# rtl_bad_run(name, file, sed expression, test, check[, defines])
define rtl_bad_run
	rm -rf $(RTL_BAD)/$(1) && mkdir -p $(RTL_BAD)/$(1)
	cp -r rtl $(RTL_BAD)/$(1)/rtl
	sed -i $(3) $(RTL_BAD)/$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(RTL_BAD)/$(1)/rtl/$(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL $(6) $(call part_defines,designs/skiff_baq2.json) \
	  --x-initial unique --x-assign unique --top-module skiff_baq_tb --Mdir $(RTL_BAD)/$(1)/obj -o bench -j 2 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -Itb -I$(RTL_BAD)/$(1)/rtl -I. $(SRAM_MODELS) tb/cell_models.sv \
	  $(addprefix $(RTL_BAD)/$(1)/,$(SOURCES_2)) tb/skiff_baq_tb.sv > $(RTL_BAD)/$(1)/build.log 2>&1 \
	  || (tail -20 $(RTL_BAD)/$(1)/build.log; exit 1)
	! timeout 600 $(RTL_BAD)/$(1)/obj/bench +test=$(4) > $(RTL_BAD)/$(1)/run.log 2>&1
	grep -m 1 -E 'Assertion failed in .*\.$(5)' $(RTL_BAD)/$(1)/run.log
endef

# The load starts two words after the oldest word of the block, so the
# next sample lands on a word that is still to be read.
ring-check-bad:
	$(call rtl_bad_run,ring,input_ring.sv,"s/ready_base   <= write_position + 10'd1;/ready_base   <= write_position + 10'd3;/",workload,ring_read_first)
	@echo "RING CHECK FAILS ON THE LATE LOAD BASE"

# The pass register holds its value while reads are issued, so the first
# operations of each stage meet the previous stage's pass.
pass-check-bad:
	$(call rtl_bad_run,pass,skiff_core.sv,"s/butterfly_pass  <= pass_decode;/butterfly_pass  <= |read_enable ? butterfly_pass : pass_decode;/",passes,pass_register_current)
	@echo "PASS REGISTER CHECK FAILS ON THE HELD REGISTER"

# FAIL is loaded at the edge that sets DONE, as though the load and DONE
# were one, so the check that FAIL stands two cycles before DONE stops.
mbist-order-check-bad:
	$(call rtl_bad_run,mbist-order,mbist_ctrl.sv,"s/assign fail_load = seq_active .*;/assign fail_load = finish;/",stats,fail_before_done)
	@echo "MBIST ORDER CHECK FAILS ON FAIL LOADED WITH DONE"

# FAIL is loaded when the run is taken, before any compare, so the stuck
# bits that the wrappers flag later never reach it.
mbist-flags-check-bad:
	$(call rtl_bad_run,mbist-flags,mbist_ctrl.sv,"s/assign fail_load = seq_active .*;/assign fail_load = go;/",mbist_faults,fail_flags_final,-DMBIST_FAULTS)
	@echo "MBIST FLAG CHECK FAILS ON FAIL LOADED AT THE START"
