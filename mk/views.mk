# ============================================================================
# views.mk
# Hand-off views of the final database
# ============================================================================

.PHONY: views views-check views-check-bad pinout pinout-update

VIEWS        := build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift bist
VIEW_TCL     := openroad -no_splash -exit -threads 4
VIEW_FILES   := $(VIEWS)/skiff_baq.gds $(VIEWS)/skiff_baq.lef $(VIEWS)/skiff_baq.v $(VIEWS)/skiff_baq_pg.v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/skiff_baq_$(corner).lib $(VIEWS)/skiff_baq_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS)/skiff_baq_$(mode).sdc)

views: scan-description pinout $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Layout, abstract and netlists
# ----------------------------------------------------------------------------

$(VIEWS)/skiff_baq.gds: $(SIGNED_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/skiff_baq.lef $(VIEWS)/skiff_baq.v $(VIEWS)/skiff_baq_pg.v &: $(SIGNED_ODB) scripts/views/abstract.tcl
	mkdir -p $(VIEWS)/logs
	VIEW_ODB=$(SIGNED_ODB) VIEWS=$(VIEWS) $(VIEW_TCL) -log $(VIEWS)/logs/skiff_baq_abstract.log \
	  scripts/views/abstract.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The flow's extraction script reads its stage and the routing constraints
# from the flow's results, so it runs in a work area of its own that links
# both. The typical corner takes the nominal extraction.
VIEW_EXTRACT := $(CURDIR)/$(VIEWS)/extract
VIEW_RCX     := $(VIEW_EXTRACT)/results/ihp-sg13g2/skiff_baq/base
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/skiff_baq_$(corner).spef)

$(VIEW_SPEFS) &: $(SIGNED_ODB) flow/extract.tcl flow/corner_spef.tcl
	rm -rf $(VIEW_EXTRACT) && mkdir -p $(VIEW_RCX)
	ln -s $(SIGNED_ODB) $(VIEW_RCX)/6_final.odb
	ln -s $(RESULTS)/5_1_grt.sdc $(VIEW_RCX)/5_1_grt.sdc
	$(ORFS) WORK_HOME=$(VIEW_EXTRACT) RUN_LOG_NAME_STEM=extract \
	  run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl EXTRACT_STAGE=6_final
	mv $(VIEW_RCX)/6_final.slow.spef $(VIEWS)/skiff_baq_slow_1p08V_125C.spef
	mv $(VIEW_RCX)/6_final.spef $(VIEWS)/skiff_baq_typ_1p20V_25C.spef
	mv $(VIEW_RCX)/6_final.fast.spef $(VIEWS)/skiff_baq_fast_1p32V_m40C.spef

# ----------------------------------------------------------------------------
# Constraints and timing models
# ----------------------------------------------------------------------------

$(VIEWS)/skiff_baq_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

# The board's drive and load belong to the integrator's own board, so the
# models are written without them.
$(VIEWS)/skiff_baq_func_model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS)
	grep -v -E '^\s*(set_driving_cell|set_load)\s' $< > $@
	! cmp -s $< $@

$(VIEWS)/skiff_baq_%.lib: $(VIEWS)/skiff_baq_%.spef $(VIEWS)/skiff_baq_func_model.sdc $(SIGNED_ODB) \
                          scripts/views/timing_model.tcl scripts/views/corner_libs.py signoff/skiff_baq.toml
	mkdir -p $(VIEWS)/logs
	libs=$$(python3 scripts/views/corner_libs.py $*) && \
	VIEW_LIBS="$$libs" VIEW_ODB=$(SIGNED_ODB) VIEW_SDC=$(VIEWS)/skiff_baq_func_model.sdc VIEW_SPEF=$< \
	  VIEW_CORNER=$* VIEW_LIB=$@ $(VIEW_TCL) -log $(VIEWS)/logs/skiff_baq_$*.log \
	  scripts/views/timing_model.tcl

# ----------------------------------------------------------------------------
# Pinout
# ----------------------------------------------------------------------------

# The pinout is generated afresh on every call, and the committed copy in
# the documents must equal it.
PINOUT     := doc/pinout/skiff_baq_pinout.csv
PINOUT_RUN := PINOUT_ODB=$(SIGNED_ODB) PINOUT_CSV=$(VIEWS)/skiff_baq_pinout.csv \
              $(VIEW_TCL) doc/pinout/generate_pinout.tcl

pinout: $(SIGNED_ODB)
	mkdir -p $(VIEWS)
	$(PINOUT_RUN)
	diff $(PINOUT) $(VIEWS)/skiff_baq_pinout.csv

pinout-update: $(SIGNED_ODB)
	mkdir -p $(VIEWS)
	$(PINOUT_RUN)
	cp $(VIEWS)/skiff_baq_pinout.csv $(PINOUT)

# skiff_baq2 takes its pinout from its own floorplan until its layout is
# finished. Its pads must keep the order, sides and names of skiff_baq's
# pinout, with bond pads on its own die.
PINOUT_2      := doc/pinout/skiff_baq2_pinout.csv
PINOUT_ODB_2  := $(CURDIR)/build/skiff_baq2/flow/results/ihp-sg13g2/skiff_baq2/base/2_floorplan.odb
VIEWS_2       := build/skiff_baq2/views
PINOUT_DIE_2   = $(word 3,$(shell grep -E '^export DIE_AREA' flow/skiff_baq2/config.mk | cut -d= -f2))
PINOUT_RUN_2  := PINOUT_ODB=$(PINOUT_ODB_2) PINOUT_CSV=$(VIEWS_2)/skiff_baq2_pinout.csv PINOUT_STAGE=floorplan \
                 $(VIEW_TCL) doc/pinout/generate_pinout.tcl
PINOUT_CHECK  := python3 doc/pinout/check_pinout_order.py $(PINOUT)

.PHONY: pinout-2 pinout-2-update pinout-2-bad

pinout-2: $(PINOUT_ODB_2)
	mkdir -p $(VIEWS_2)
	$(PINOUT_RUN_2)
	diff $(PINOUT_2) $(VIEWS_2)/skiff_baq2_pinout.csv
	$(PINOUT_CHECK) $(PINOUT_2) $(PINOUT_DIE_2)

pinout-2-update: $(PINOUT_ODB_2)
	mkdir -p $(VIEWS_2)
	$(PINOUT_RUN_2)
	$(PINOUT_CHECK) $(VIEWS_2)/skiff_baq2_pinout.csv $(PINOUT_DIE_2)
	cp $(VIEWS_2)/skiff_baq2_pinout.csv $(PINOUT_2)

# A copy with the names of pads 21 and 22 (link_data[0] and link_data[1])
# swapped must fail on those two pads alone.
pinout-2-bad:
	mkdir -p $(VIEWS_2)
	awk -F, -v OFS=, '$$1 == 21 { $$3 = "link_data[1]"; $$4 = "u_pad_link_data_1" } \
	  $$1 == 22 { $$3 = "link_data[0]"; $$4 = "u_pad_link_data_0" } 1' $(PINOUT_2) > $(VIEWS_2)/swapped_pinout.csv
	! cmp -s $(PINOUT_2) $(VIEWS_2)/swapped_pinout.csv
	! $(PINOUT_CHECK) $(VIEWS_2)/swapped_pinout.csv $(PINOUT_DIE_2) > $(VIEWS_2)/swapped_check.log
	cat $(VIEWS_2)/swapped_check.log
	grep -E '^FAIL +pad_order +pad 21: name link_data\[1\] where skiff_baq has link_data\[0\].*; pad 22: name link_data\[0\]' \
	  $(VIEWS_2)/swapped_check.log
	test $$(grep -o 'pad [0-9]*:' $(VIEWS_2)/swapped_check.log | wc -l) -eq 2
	grep -E '^PASS +bond_pads ' $(VIEWS_2)/swapped_check.log
	@echo "PINOUT ORDER CHECK FAILS ON THE SWAPPED PAIR"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

views-check:
	python3 scripts/views/check_views.py $(VIEWS)

# Each broken copy must fail on the comparison that reads the broken file.
VIEW_TEST := build/views-test
views-check-bad:
	rm -rf $(VIEW_TEST) && mkdir -p $(VIEW_TEST)
	cp -r $(VIEWS) $(VIEW_TEST)/lef && cp -r $(VIEWS) $(VIEW_TEST)/lib
	awk '/^ *PIN / && !done { skip = 1; name = $$2 } skip { if ($$1 == "END" && $$2 == name) { skip = 0; done = 1 } next } 1' \
	  $(VIEWS)/skiff_baq.lef > $(VIEW_TEST)/lef/skiff_baq.lef
	sed '0,/direction : input;/s//direction : output;/' $(VIEWS)/skiff_baq_typ_1p20V_25C.lib \
	  > $(VIEW_TEST)/lib/skiff_baq_typ_1p20V_25C.lib
	! cmp -s $(VIEWS)/skiff_baq.lef $(VIEW_TEST)/lef/skiff_baq.lef
	! cmp -s $(VIEWS)/skiff_baq_typ_1p20V_25C.lib $(VIEW_TEST)/lib/skiff_baq_typ_1p20V_25C.lib
	! python3 scripts/views/check_views.py $(VIEW_TEST)/lef > $(VIEW_TEST)/lef.log
	! python3 scripts/views/check_views.py $(VIEW_TEST)/lib > $(VIEW_TEST)/lib.log
	grep -E '^FAIL .*skiff_baq\.lef' $(VIEW_TEST)/lef.log
	grep -E '^FAIL .*skiff_baq_typ_1p20V_25C\.lib' $(VIEW_TEST)/lib.log
	@echo "VIEWS CHECK FAILS ON BOTH BROKEN COPIES"
