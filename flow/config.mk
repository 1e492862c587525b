# ============================================================================
# config.mk
# ORFS settings for skiff_baq
# ============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = skiff_baq
export DESIGN_NICKNAME = skiff_baq

# Runs repeat exactly only at a fixed thread count, so neither the
# environment nor the command line can change it.
override NUM_CORES := 8
export NUM_CORES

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
# The LEFs are the run-time copies that the Makefile writes with
# scripts/sram_lef.py, whose gate areas carry each macro's own wire.
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PROJECT)/build/sram_lef/$(macro).lef)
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

# Die of 2,411 um and an L-shaped core on the site grid (0.48 by 3.78 um):
# 3,559 sites by 452 rows, with the notch at the northeast 1,068 sites by
# 136 rows.
export DIE_AREA  = 0 0 2411 0 2411 2411 0 2411
export CORE_AREA = 350.40 351.54 2058.72 351.54 2058.72 1546.02 \
                   1546.08 1546.02 1546.08 2060.10 350.40 2060.10

export FOOTPRINT_TCL      = $(PROJECT)/flow/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan.tcl
export TAPCELL_TCL        = $(PROJECT)/flow/rows.tcl
export PDN_TCL            = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL       = $(PROJECT)/flow/pdn_post.tcl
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

# Repair aims 25% inside the slew and capacitance limits. Sign-off extracts
# the slow corner at 1.12 times the nominal capacitance, and routed nets run
# longer than placed ones, so the layout of run 012 left 105 slew and 34
# capacitance misses there (run 013).
export SLEW_MARGIN           = 25
export CAP_MARGIN            = 25
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/gpl_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The flow times the functional constraints with the test pins free from
# here on. Repair after the tree is done by the post-tree hook, once the
# SRAM clock pins are back on the tree. Left to itself the tree builder
# took sg13g2_buf_16 alone, 45,000 um2 for about 1,000 buffers.
export FLOW_SDC               = $(PROJECT)/constraints/flow.sdc
export PRE_CTS_TCL           ?= $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL          ?= $(PROJECT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leaves hold 8 sinks at most, the Liberty fanout limit, on buf_4.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                                -distance_between_buffers 100 -root_buf sg13g2_buf_16 \
                                -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                                -sink_clustering_buffer sg13g2_buf_4
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.1
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Antenna repair runs in the post-route hook with a margin, in place of the
# flow's own. Decap goes in ahead of detailed routing, so the fill cells
# after routing carry none. Decap and fill then close every gap, so the
# flow's repair after detailed routing cannot place a diode. That repair is
# done by the ECO stage, which takes the fillers out first.
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT)/flow/grt_post.tcl
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT)/flow/decap.tcl
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Static IR drop is judged by sign-off from the supply pads, so the flow's
# own analysis, which feeds every top strap, is not run.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/final_pre.tcl
