# ============================================================================
# views.mk
# Hand-off views of the final database
# ============================================================================

.PHONY: views views-check views-check-bad pinout pinout-update
.PHONY: views-2 views-check-2 views-check-2-bad views-digest-2 views-digest-check-2 views-digest-check-2-bad
.PHONY: views-digest views-digest-check

VIEWS        := build/views
VIEWS_2      := build/skiff_baq2/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift bist
VIEW_TCL     := openroad -no_splash -exit -threads 4

# view_files(folder, part)
view_files = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v $(1)/$(2)_pg.v \
             $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(1)/$(2)_$(mode).sdc)

VIEW_FILES   := $(call view_files,$(VIEWS),skiff_baq)
VIEW_FILES_2 := $(call view_files,$(VIEWS_2),skiff_baq2)

views: scan-description pinout $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Recipes of both parts
# ----------------------------------------------------------------------------

# view_rcx(folder, part)
view_rcx = $(CURDIR)/$(1)/extract/results/ihp-sg13g2/$(2)/base

# view_spefs(flow, database, flow constraints, folder, part)
# The flow's extraction script reads its stage and the routing constraints
# from the flow's results, so it runs in a work area of its own that links
# both. The typical corner takes the nominal extraction.
define view_spefs
	rm -rf $(CURDIR)/$(4)/extract && mkdir -p $(call view_rcx,$(4),$(5))
	ln -s $(abspath $(2)) $(call view_rcx,$(4),$(5))/6_final.odb
	ln -s $(abspath $(3)) $(call view_rcx,$(4),$(5))/5_1_grt.sdc
	$(1) WORK_HOME=$(CURDIR)/$(4)/extract RUN_LOG_NAME_STEM=extract \
	  run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl EXTRACT_STAGE=6_final
	mv $(call view_rcx,$(4),$(5))/6_final.slow.spef $(4)/$(5)_slow_1p08V_125C.spef
	mv $(call view_rcx,$(4),$(5))/6_final.spef $(4)/$(5)_typ_1p20V_25C.spef
	mv $(call view_rcx,$(4),$(5))/6_final.fast.spef $(4)/$(5)_fast_1p32V_m40C.spef
endef

# view_lib(database, folder, part, settings), at the corner of the stem
define view_lib
	mkdir -p $(2)/logs
	libs=$$(python3 scripts/views/corner_libs.py $* $(4)) && \
	VIEW_LIBS="$$libs" VIEW_ODB=$(1) VIEW_SDC=$(2)/$(3)_func_model.sdc VIEW_SPEF=$< \
	  VIEW_CORNER=$* VIEW_LIB=$@ $(VIEW_TCL) -log $(2)/logs/$(3)_$*.log \
	  scripts/views/timing_model.tcl
endef

# view_check_bad(folder, part, test folder)
# Each broken copy must fail on the comparison that reads the broken file.
define view_check_bad
	rm -rf $(3) && mkdir -p $(3)/lef $(3)/lib
	cp $(1)/$(2)[._]* $(3)/lef && cp $(1)/$(2)[._]* $(3)/lib
	awk '/^ *PIN / && !done { skip = 1; name = $$2 } skip { if ($$1 == "END" && $$2 == name) { skip = 0; done = 1 } next } 1' \
	  $(1)/$(2).lef > $(3)/lef/$(2).lef
	sed '0,/direction : input;/s//direction : output;/' $(1)/$(2)_typ_1p20V_25C.lib \
	  > $(3)/lib/$(2)_typ_1p20V_25C.lib
	! cmp -s $(1)/$(2).lef $(3)/lef/$(2).lef
	! cmp -s $(1)/$(2)_typ_1p20V_25C.lib $(3)/lib/$(2)_typ_1p20V_25C.lib
	! python3 scripts/views/check_views.py $(3)/lef $(2) > $(3)/lef.log
	! python3 scripts/views/check_views.py $(3)/lib $(2) > $(3)/lib.log
	grep -E '^FAIL .*$(2)\.lef' $(3)/lef.log
	grep -E '^FAIL .*$(2)_typ_1p20V_25C\.lib' $(3)/lib.log
	@echo "VIEWS CHECK FAILS ON BOTH BROKEN COPIES"
endef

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

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/skiff_baq_$(corner).spef)

$(VIEW_SPEFS) &: $(SIGNED_ODB) flow/extract.tcl flow/corner_spef.tcl
	$(call view_spefs,$(ORFS),$(SIGNED_ODB),$(RESULTS)/5_1_grt.sdc,$(VIEWS),skiff_baq)

# ----------------------------------------------------------------------------
# Constraints and timing models
# ----------------------------------------------------------------------------

$(VIEWS)/skiff_baq_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

# The board's drive and load belong to the integrator's own board, so the
# models of both parts are written without them.
$(VIEWS)/skiff_baq_func_model.sdc $(VIEWS_2)/skiff_baq2_func_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v -E '^\s*(set_driving_cell|set_load)\s' $< > $@
	! cmp -s $< $@

$(VIEWS)/skiff_baq_%.lib: $(VIEWS)/skiff_baq_%.spef $(VIEWS)/skiff_baq_func_model.sdc $(SIGNED_ODB) \
                          scripts/views/timing_model.tcl scripts/views/corner_libs.py signoff/skiff_baq.toml
	$(call view_lib,$(SIGNED_ODB),$(VIEWS),skiff_baq,signoff/skiff_baq.toml)

# ----------------------------------------------------------------------------
# skiff_baq2
# ----------------------------------------------------------------------------

# The part's views read FINAL_ODB_2 and FINAL_GDS_2 without naming them as
# prerequisites and are written afresh on every call, as its checks are.
# A copy named on the command line takes over the flow's rule for that
# name, and make would then build the flow up to it.
VIEW_SPEFS_2 := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_2)/skiff_baq2_$(corner).spef)

.PHONY: FORCE
FORCE:

views-2: scan-description-2 pinout-2 $(VIEW_FILES_2)

$(VIEWS_2)/skiff_baq2.gds: FORCE
	mkdir -p $(VIEWS_2)
	cp $(FINAL_GDS_2) $@

$(VIEWS_2)/skiff_baq2.lef $(VIEWS_2)/skiff_baq2.v $(VIEWS_2)/skiff_baq2_pg.v &: FORCE
	mkdir -p $(VIEWS_2)/logs
	VIEW_ODB=$(FINAL_ODB_2) VIEWS=$(VIEWS_2) $(VIEW_TCL) -log $(VIEWS_2)/logs/skiff_baq2_abstract.log \
	  scripts/views/abstract.tcl

# The routing constraints are the flow's own, beside the final database.
$(VIEW_SPEFS_2) &: FORCE
	$(call view_spefs,$(ORFS_2),$(FINAL_ODB_2),$(dir $(FINAL_ODB_2))5_1_grt.sdc,$(VIEWS_2),skiff_baq2)

$(VIEWS_2)/skiff_baq2_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_2)
	cp $< $@

$(VIEWS_2)/skiff_baq2_%.lib: $(VIEWS_2)/skiff_baq2_%.spef $(VIEWS_2)/skiff_baq2_func_model.sdc FORCE
	$(call view_lib,$(FINAL_ODB_2),$(VIEWS_2),skiff_baq2,signoff/skiff_baq2.toml)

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

views-check-bad:
	$(call view_check_bad,$(VIEWS),skiff_baq,build/views-test)

views-check-2:
	python3 scripts/views/check_views.py $(VIEWS_2) skiff_baq2

views-check-2-bad:
	$(call view_check_bad,$(VIEWS_2),skiff_baq2,build/views-dev/check-2)

# ----------------------------------------------------------------------------
# Release digest of skiff_baq2
# ----------------------------------------------------------------------------

# Each part's digest is written from the signed-off build and committed
# with the release. It holds every view, the final database in both forms
# and the tool versions, and its check compares all of them. The digests of
# earlier releases stay in release/ as their record.
# digest_files(folder, part, database)
digest_files = $(call view_files,$(1),$(2)) $(addprefix $(1)/$(2)_,func_model.sdc scan.stil pinout.csv) \
               $(3) $(basename $(3)).def

DIGEST_1       ?= release/skiff_baq-1.2.sha256
DIGEST_FILES_1  = $(call digest_files,$(VIEWS),skiff_baq,$(SIGNED_ODB))
DIGEST_2       ?= release/skiff_baq2-1.1.sha256
DIGEST_FILES_2  = $(call digest_files,$(VIEWS_2),skiff_baq2,$(FINAL_ODB_2))
DIGEST_TEST_2  := build/views-dev/digest-2

views-digest: views-check
	python3 scripts/views/view_digest.py write $(DIGEST_1) $(DIGEST_FILES_1)

views-digest-check:
	python3 scripts/views/view_digest.py check $(DIGEST_1) $(DIGEST_FILES_1)

views-digest-2: views-check-2
	python3 scripts/views/view_digest.py write $(DIGEST_2) $(DIGEST_FILES_2)

views-digest-check-2:
	python3 scripts/views/view_digest.py check $(DIGEST_2) $(DIGEST_FILES_2)

# A copy of the LEF with the direction of its first input pin turned must
# fail on the LEF alone.
views-digest-check-2-bad:
	rm -rf $(DIGEST_TEST_2) && mkdir -p $(DIGEST_TEST_2)
	sed '0,/DIRECTION INPUT ;/s//DIRECTION OUTPUT ;/' $(VIEWS_2)/skiff_baq2.lef > $(DIGEST_TEST_2)/skiff_baq2.lef
	! cmp -s $(VIEWS_2)/skiff_baq2.lef $(DIGEST_TEST_2)/skiff_baq2.lef
	! python3 scripts/views/view_digest.py check $(DIGEST_2) \
	  $(patsubst $(VIEWS_2)/skiff_baq2.lef,$(DIGEST_TEST_2)/skiff_baq2.lef,$(DIGEST_FILES_2)) > $(DIGEST_TEST_2)/check.log
	cat $(DIGEST_TEST_2)/check.log
	grep -E '^FAIL +skiff_baq2\.lef +[0-9a-f]{64} where the digest has [0-9a-f]{64}$$' $(DIGEST_TEST_2)/check.log
	test $$(grep -c '^FAIL ' $(DIGEST_TEST_2)/check.log) -eq 1
	@echo "DIGEST CHECK FAILS ON THE CHANGED LEF ALONE"
