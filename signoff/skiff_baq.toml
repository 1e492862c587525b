# ------------------------------------------------------------------------------
# skiff_baq.toml : sign-off configuration of the chip
# ------------------------------------------------------------------------------

include = "signoff/skiff_baq.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/skiff_baq/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/skiff_baq/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/skiff_baq/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
