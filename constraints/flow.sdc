# ============================================================================
# flow.sdc
# Flow constraints from clock tree to routing
# ============================================================================

# The flow times the functional constraints with the test pins left free,
# so that shift paths through SCD, the clock muxes and the scan-out muxes
# are timed and repaired with the rest. Sign-off holds each mode apart.
source [file join [file dirname [info script]] func.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both inputs of each clock mux pass their clock, so the ADC registers are
# clocked by adc_clk and, as in shift, by clk.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from A1 -to X [get_cells *u_mux]
unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# The tester changes test_mode and scan_en with clk stopped or a shift
# period ahead of the next edge, so they are bounded to the 40 ns shift
# period and take no hold check.
set test_inputs [get_ports {test_mode scan_en}]
set_max_delay 40.0 -from $test_inputs
set_false_path -hold -from $test_inputs

# ----------------------------------------------------------------------------
# Scan inputs and ADC pins
# ----------------------------------------------------------------------------

# The ADC pins reach registers clocked by clk only in shift and capture,
# where the tester drives them against clk. Their adc_clk timing into the
# clk domain is cut at the pads, and the shift hold check is kept against
# clk. The setup side waits for the shift period, which sign-off checks in
# the shift mode.
set_false_path -from [get_clocks adc_clk] -through [get_pins {u_pad_adc_data_*/p2c u_pad_adc_valid/p2c}] -to [get_clocks clk]
set_input_delay -clock clk -min 0.0 -add_delay [get_ports {adc_data[*] adc_valid}]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The scan-out muxes in front of link_data pass the last register of each
# chain in shift, where the tester strobes the pins against clk.
set_output_delay -clock clk -min 0.0 -add_delay [get_ports {link_data[*]}]
