# ------------------------------------------------------------------------------
# skiff_baq.toml : sign-off configuration of the chip
# ------------------------------------------------------------------------------

include = ["signoff/skiff_baq.limits.toml", "signoff/skiff_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/skiff_baq/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/skiff_baq/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/skiff_baq/base/6_final.gds"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Synthesis keeps one register for the top Gray bit and the top binary bit
# of each ADC FIFO pointer, named after the binary pointer in this part.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_adc_rx.read_gray", "u_core.u_adc_rx.write_gray",
          "u_core.u_adc_rx.read_binary[3]", "u_core.u_adc_rx.write_binary[3]"]
reason = "Gray pointers of the ADC FIFO; the top Gray bit equals the top binary bit, and synthesis keeps one register for both under the binary name"
