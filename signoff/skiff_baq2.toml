# ------------------------------------------------------------------------------
# skiff_baq2.toml : sign-off configuration of the two-butterfly part
# ------------------------------------------------------------------------------

# The part is pin-compatible with skiff_baq and keeps its core hierarchy, so
# the modes, macros, corners, pads, power window, scan and crossings are the
# shared ones. Its limits are its own locked file.
include = ["signoff/skiff_baq2.limits.toml", "signoff/skiff_common.toml"]
design  = "designs/skiff_baq2.json"

# The part is built from synthesis in a work area of its own.
[files]
synth = "build/skiff_baq2/flow/results/ihp-sg13g2/skiff_baq2/base/1_2_yosys.v"
odb   = "build/skiff_baq2/flow/results/ihp-sg13g2/skiff_baq2/base/6_final.odb"
gds   = "build/skiff_baq2/flow/results/ihp-sg13g2/skiff_baq2/base/6_final.gds"
