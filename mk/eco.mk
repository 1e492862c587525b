# ============================================================================
# eco.mk
# Release 1.1 metal-only change on the release 1.0 database
# ============================================================================

# Release 1.2 is laid out from synthesis on the sources in rtl/, so this
# file is no longer part of the build or of CI. It runs with the Makefile of
# commit 6b0e85e, whose sources its digests name.

.PHONY: base-check base-check-bad synth-1.1 eco-1.1 eco-check eco-check-bad check-xor

# ----------------------------------------------------------------------------
# Release 1.0 base
# ----------------------------------------------------------------------------

# The base must equal the release 1.0 database of record before any metal
# is drawn on it: its final DEF and netlist, and the GDS layers that the
# change keeps.
BASE_REFERENCE := eco/base-1.0.sha256
BASE_CHECK     := build/eco/base-check

base-check: $(BASE_CHECK)/pass

$(BASE_CHECK)/pass: $(FINAL_GDS) $(BASE_REFERENCE) scripts/check_base.py scripts/gds_layer_digest.py
	rm -rf $(BASE_CHECK) && mkdir -p $(BASE_CHECK)
	$(PYTHON_EXE) scripts/check_base.py $(BASE_REFERENCE) $(RESULTS)/6_final.def $(RESULTS)/6_final.v \
	  $(FINAL_GDS) | tee $(BASE_CHECK)/check.log
	touch $@

# A copy of the final DEF with one cell moved by one site must fail.
base-check-bad: $(FINAL_GDS)
	rm -rf build/base-check-bad && mkdir -p build/base-check-bad
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && /PLACED \( [0-9]+ [0-9]+ \)/ { \
	  match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	  sub(/PLACED \( [0-9]+/, "PLACED ( " x + 480); done = 1 } 1' \
	  $(RESULTS)/6_final.def > build/base-check-bad/6_final.def
	! cmp -s $(RESULTS)/6_final.def build/base-check-bad/6_final.def
	! $(PYTHON_EXE) scripts/check_base.py $(BASE_REFERENCE) build/base-check-bad/6_final.def \
	  $(RESULTS)/6_final.v $(FINAL_GDS) > build/base-check-bad/check.log
	cat build/base-check-bad/check.log
	grep -E '^FAIL +6_final.def ' build/base-check-bad/check.log
	test $$(grep -c '^FAIL ' build/base-check-bad/check.log) -eq 2
	@echo "BASE CHECK FAILS ON THE MOVED CELL"

# ----------------------------------------------------------------------------
# Release 1.1 netlist
# ----------------------------------------------------------------------------

# The synthesis of the release 1.1 sources is the netlist that the patched
# database is proved equal to.
SYNTH_11_WORK := $(CURDIR)/build/synth-1.1
SYNTH_11      := $(SYNTH_11_WORK)/results/ihp-sg13g2/skiff_baq/base/1_2_yosys.v

synth-1.1: $(SYNTH_11)

$(SYNTH_11): $(REL11_SOURCES) constraints/func.sdc flow/config.mk flow/synth.tcl flow/abc.script
	$(ORFS) WORK_HOME=$(SYNTH_11_WORK) VERILOG_FILES="$(sort $(addprefix $(REL11_RTL)/rtl/,$(RELEASE_NAMES)))" \
	  do-yosys-canonicalize do-yosys do-1_synth

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The patch reconnects spare gates in a copy of the base, the routing
# session routes the changed nets alone, and the final step writes the
# database, DEF and netlist of release 1.1 into a work area of the flow's
# own layout, from which the flow streams the GDS.
ECO_WORK    := $(CURDIR)/build/eco
ECO_FLOW    := $(ECO_WORK)/flow
ECO_RESULTS := $(ECO_FLOW)/results/ihp-sg13g2/skiff_baq/base
ECO_ORFS    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
               WORK_HOME=$(ECO_FLOW) ECO_WORK=$(ECO_WORK)
ECO_ODB     := $(ECO_RESULTS)/6_final.odb
ECO_GDS     := $(ECO_RESULTS)/6_final_1_1.gds

eco-1.1: $(ECO_GDS)

$(ECO_WORK)/patched.odb: $(BASE_CHECK)/pass eco/patch.py
	mkdir -p $(ECO_WORK)
	ECO_BASE=$(FINAL_ODB) ECO_WORK=$(ECO_WORK) openroad -no_splash -exit -python eco/patch.py \
	  | tee $(ECO_WORK)/patch.log

$(ECO_WORK)/routed.odb: $(ECO_WORK)/patched.odb eco/route.py
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.py RUN_LOG_NAME_STEM=route

$(ECO_ODB): $(ECO_WORK)/routed.odb eco/final.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/final.tcl RUN_LOG_NAME_STEM=final
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# The new wiring is streamed and filled by the flow's own steps, and the
# layers that must not change are then copied from release 1.0.
$(ECO_RESULTS)/6_1_merged.gds: $(ECO_ODB)
	$(ECO_ORFS) do-gds

$(ECO_WORK)/filled.gds: $(ECO_RESULTS)/6_1_merged.gds flow/fill_seal.py
	$(KLAYOUT) -r flow/fill_seal.py -rd input=$< -rd output=$@ | tee $(ECO_WORK)/fill.log

$(ECO_GDS): $(ECO_WORK)/filled.gds $(FINAL_GDS) eco/gds.py
	klayout -zz -r eco/gds.py -rd base=$(FINAL_GDS) -rd filled=$< \
	  -rd wires=$(ECO_WORK)/old_wires.txt,$(ECO_WORK)/new_wires.txt -rd output=$@ | tee $(ECO_WORK)/gds.log

check-xor: $(ECO_GDS)
	$(PYTHON_EXE) scripts/check_xor.py $(FINAL_GDS) $(ECO_GDS)

# ----------------------------------------------------------------------------
# Release 1.1 database of record
# ----------------------------------------------------------------------------

# The release 1.1 database must equal the one of record (run 021) in its
# final DEF and netlist and in every GDS layer, so that no change made for
# the two-butterfly part reaches it unseen.
REL11_REFERENCE := eco/release-1.1.sha256
REL11_CHECK     := $(ECO_WORK)/release-check

eco-check: $(REL11_CHECK)/pass

$(REL11_CHECK)/pass: $(ECO_GDS) $(REL11_REFERENCE) scripts/check_base.py scripts/gds_layer_digest.py
	rm -rf $(REL11_CHECK) && mkdir -p $(REL11_CHECK)
	$(PYTHON_EXE) scripts/check_base.py --release 1.1 $(REL11_REFERENCE) $(ECO_RESULTS)/6_final.def \
	  $(ECO_RESULTS)/6_final.v $(ECO_GDS) | tee $(REL11_CHECK)/check.log
	touch $@

# A copy of the release 1.1 GDS with one Metal2 shape moved by one grid step
# (5 nm) must fail on Metal2 and on the combined digest alone.
eco-check-bad:
	rm -rf build/eco-check-bad && mkdir -p build/eco-check-bad
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shapes = layout.top_cell().shapes(layout.layer(8, 0)); shape = next(iter(shapes.each())); \
	  shape.transform(db.Trans(db.Vector(5, 0))); layout.write(sys.argv[2])' \
	  $(ECO_GDS) build/eco-check-bad/metal2_moved.gds
	! $(PYTHON_EXE) scripts/check_base.py --release 1.1 $(REL11_REFERENCE) $(ECO_RESULTS)/6_final.def \
	  $(ECO_RESULTS)/6_final.v build/eco-check-bad/metal2_moved.gds > build/eco-check-bad/check.log
	cat build/eco-check-bad/check.log
	grep -E '^FAIL +gds:8/0 ' build/eco-check-bad/check.log
	test $$(grep -c '^FAIL ' build/eco-check-bad/check.log) -eq 3
	@echo "RELEASE 1.1 CHECK FAILS ON THE MOVED METAL2 SHAPE"
