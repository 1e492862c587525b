# ------------------------------------------------------------------------------
# skiff_baq_1_1.toml : sign-off configuration of release 1.1
# ------------------------------------------------------------------------------

include = ["signoff/skiff_baq.limits.toml", "signoff/skiff_common.toml"]
name    = "skiff_baq"
design  = "design.json"

# The netlist of release 1.1 is the synthesis of its sources, and the
# layout is the release 1.0 database with the metal-only change of eco/.
# Release 1.2 is signed off with signoff/skiff_baq.toml; this file is run
# with the Makefile of commit 6b0e85e (mk/eco.mk).
[files]
synth = "build/synth-1.1/results/ihp-sg13g2/skiff_baq/base/1_2_yosys.v"
odb   = "build/eco/flow/results/ihp-sg13g2/skiff_baq/base/6_final.odb"
gds   = "build/eco/flow/results/ihp-sg13g2/skiff_baq/base/6_final_1_1.gds"

# Only Metal1 to Metal5 and their vias may differ from release 1.0, so the
# cells, the clock tree, the pins and the top metals are held.
[frozen]
start  = "build/flow/results/ihp-sg13g2/skiff_baq/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 reconnects spare gates on Metal1 to Metal5 and keeps everything else of release 1.0"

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
