# ============================================================================
# config.mk
# ORFS settings for skiff_baq2
# ============================================================================

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../config.mk)

export DESIGN_NAME     = skiff_baq2
export DESIGN_NICKNAME = skiff_baq2

# The part's runs repeat exactly at this thread count.
override NUM_CORES := 8
export NUM_CORES

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_INCLUDE_DIRS = $(PROJECT)/rtl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die of 2,581 um and an L-shaped core on the site grid (0.48 by 3.78 um):
# 3,917 sites by 497 rows, with the notch at the northeast 1,176 sites by
# 150 rows, the first counts at or over 30% of the core.
export DIE_AREA  = 0 0 2581 0 2581 2581 0 2581
export CORE_AREA = 350.40 351.54 2230.56 351.54 2230.56 1663.20 \
                   1666.08 1663.20 1666.08 2230.20 350.40 2230.20

export POST_FLOORPLAN_TCL = $(PROJECT)/flow/skiff_baq2/floorplan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/skiff_baq2/gpl_post.tcl
export COEF_REGISTERS        = 64

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Every macro clock pin gets a chain of its own from an ungated tap of the
# register tree, because the east column holds only leaves and gated nets
# within reach of banks 2 and 3.
export PRE_CTS_TCL  = $(PROJECT)/flow/skiff_baq2/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/skiff_baq2/cts_post.tcl

# Spare groups at 2.75% of the placed cells. Run 027's cells grew by 9.7%
# from placement to the final database, which took the shared 2.3% to
# 1.97%; this share leaves about 2.35% at the end.
export SPARE_SHARE = 0.0275

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/skiff_baq2/grt_pre.tcl
