# ============================================================================
# config.mk
# ORFS settings for skiff_baq
# ============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = skiff_baq
export DESIGN_NICKNAME = skiff_baq
export NUM_CORES      ?= 8

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
STD_LIB    = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell
MACROS     = RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist

# The kit's I/O Liberty is used in place of the platform's because only the
# kit's has sg13g2_IOPadAnalog.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STD_LIB)_slow_1p08V_125C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STD_LIB)_fast_1p32V_m40C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE              ?= $(PROJECT)/constraints/func.sdc
export SYNTH_SCRIPT           = $(PROJECT)/flow/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Pad cells have a buffer function in Liberty, so they are kept away from
# mapping and sizing.
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA \
                        sg13g2_IOPadOut30mA sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA \
                        sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA \
                        sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die of 2,362 um and an L-shaped core on the site grid (0.48 by 3.78 um):
# 3,460 sites by 439 rows, with the notch at the northeast 1,038 sites by
# 132 rows.
export DIE_AREA  = 0 0 2362 0 2362 2362 0 2362
export CORE_AREA = 350.40 351.54 2011.20 351.54 2011.20 1512.00 \
                   1512.96 1512.00 1512.96 2010.96 350.40 2010.96

export FOOTPRINT_TCL      = $(PROJECT)/flow/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan.tcl
export TAPCELL_TCL        = $(PROJECT)/flow/rows.tcl
export PDN_TCL            = $(PROJECT)/flow/pdn.tcl
export MAKE_TRACKS        = $(PROJECT)/flow/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT)/flow/fastroute.tcl

# The floorplan hook shares out the tie cells itself.
export REMOVE_ABC_BUFFERS     = 1
export SKIP_REPAIR_TIE_FANOUT = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Ports connect only to pad pins, so they take no buffer.
export PLACE_DENSITY         = 0.60
export DONT_BUFFER_PORTS     = 1
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_repair.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
