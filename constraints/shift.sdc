# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.200 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# ----------------------------------------------------------------------------
# ADC forwarded clock
# ----------------------------------------------------------------------------

create_clock -name adc_clk -period 83.33 [get_ports adc_clk]
set_clock_uncertainty -setup 2.500 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.050 [get_clocks adc_clk]

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 3.000 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.050 [get_clocks jtag_tck]

# ----------------------------------------------------------------------------
# Forwarded link clock
# ----------------------------------------------------------------------------

create_generated_clock -name link_clk -source [get_ports clk] -divide_by 4 [get_ports link_clk]
set_clock_uncertainty -setup 4.800 [get_clocks link_clk]
set_clock_uncertainty -hold 0.050 [get_clocks link_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds both test pins high, so the clock muxes pass clk to the
# ADC registers and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The timer keeps both data arcs of a mux whose select is constant, so the
# adc_clk input (A0) of every clock_mux is disabled to leave clk alone on the
# ADC registers.
set_disable_timing -from A0 -to X [get_cells *u_mux]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

# The board drives and loads the digital pins only. The monitor pins mon_*
# are analog inout pads, wired straight to their pad (no digital driver or
# receiver behind them), so they take neither.
set board_inputs [get_ports * -filter "direction == input"]
set board_outputs [get_ports * -filter "direction == output"]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs
set_load 10.0 $board_outputs

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The analog pads have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_cells u_pad_mon_*]
set_timing_derate -cell_delay -late 1.10 [get_cells u_pad_mon_*]

# ----------------------------------------------------------------------------
# Scan inputs and ADC pins
# ----------------------------------------------------------------------------

# adc_data[7:0] carry the scan inputs. All ADC pins reach registers clocked by
# clk in this mode, and the tester drives them half a period ahead.
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock clk -max 20.0 $adc_inputs
set_input_delay -clock clk -min 0.0 $adc_inputs

# ----------------------------------------------------------------------------
# Scan outputs and link pins
# ----------------------------------------------------------------------------

# link_data[7:0] carry the scan outputs, and the tester strobes every link pin
# half a period after clk.
set link_outputs [get_ports {link_data[*] link_valid}]
set_output_delay -clock clk -max 20.0 $link_outputs
set_output_delay -clock clk -min 0.0 $link_outputs

# ----------------------------------------------------------------------------
# JTAG
# ----------------------------------------------------------------------------

# The probe launches TDI and TMS on the falling edge of TCK and samples TDO
# on the next falling edge.
set_input_delay -clock jtag_tck -clock_fall -max 40.0 [get_ports {jtag_tdi jtag_tms}]
set_input_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports {jtag_tdi jtag_tms}]
set_output_delay -clock jtag_tck -clock_fall -max 45.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set async_inputs [get_ports {rst_n jtag_trst_n spi_sclk spi_cs_n spi_mosi}]

# The SPI pins pass sync_2ff and the resets assert asynchronously, so each
# path is bounded to one core period and has no hold check.
set_max_delay 8.695 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# ----------------------------------------------------------------------------
# Status and SPI outputs
# ----------------------------------------------------------------------------

set host_outputs [get_ports {status_irq status_busy status_error spi_miso}]

# The host samples these pins asynchronously and needs every bit within one
# core period of its register, so the bound ignores the clock tree and no
# hold check applies.
set_max_delay 8.695 -ignore_clock_latency -to $host_outputs
set_false_path -hold -to $host_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The TAP and the MBIST engine exchange levels through sync_2ff, so each
# path is bounded to one core period and has no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
