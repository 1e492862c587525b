# ============================================================================
# scan.mk
# Scan description of the final database and its checks
# ============================================================================

.PHONY: scan-description sim-scan-bad

SCAN_DESCRIPTION := build/views/skiff_baq_scan.stil

scan-description: $(SCAN_DESCRIPTION)

# The database is named by its resolved path, so that make compares its date
# without taking the flow's rule for it, which would rebuild the layout.
$(SCAN_DESCRIPTION): scripts/views/scan_description.tcl $(realpath $(SIGNED_ODB))
	mkdir -p $(dir $@)
	SCAN_ODB=$(SIGNED_ODB) SCAN_STIL=$@ openroad -no_splash -exit scripts/views/scan_description.tcl

sim-scan-bad: $(SCAN_DESCRIPTION)
	tclsh scripts/sim/scan_shift_bad.tcl $(NETSIM) $(SCAN_DESCRIPTION)
