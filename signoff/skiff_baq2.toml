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

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Synthesis keeps one register for the top Gray bit and the top binary bit
# of each ADC FIFO pointer. In this part the read pointer's is named after
# the Gray pointer and the write pointer's after the binary one (run 027).
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_adc_rx.read_gray", "u_core.u_adc_rx.write_gray",
          "u_core.u_adc_rx.write_binary[3]"]
reason = "Gray pointers of the ADC FIFO; the top Gray bit equals the top binary bit, and synthesis keeps one register for both, under the Gray name for the read pointer and the binary name for the write pointer"
