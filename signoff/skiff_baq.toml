# ------------------------------------------------------------------------------
# skiff_baq.toml : sign-off configuration of the chip
# ------------------------------------------------------------------------------

include = ["signoff/skiff_baq.limits.toml", "signoff/skiff_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/skiff_baq/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/skiff_baq/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/skiff_baq/base/6_final.gds"
