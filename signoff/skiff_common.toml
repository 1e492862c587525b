# ------------------------------------------------------------------------------
# skiff_common.toml : sign-off settings shared by both parts
# ------------------------------------------------------------------------------

# skiff_baq and skiff_baq2 have the same modes, macros, corners, pads,
# power window, scan and crossings, and the same core hierarchy under the
# top (u_core and below). Only the names of the ADC FIFO's merged pointer
# registers differ, so that crossing stands in each part's file. Each part's configuration includes its locked
# limits and this file, and names its design description and files.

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

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The pads' Liberty comes from the kit's I/O library at each corner.
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.analog_port]]
name   = ["mon_dose", "mon_temp", "mon_ref", "mon_bias"]
reason = "analog pads of the monitor group; their pad pins lead only into the reserved corner"

# The board load of 10 pF lies above the output pads' Liberty limits (0.66 to
# 2.63 pF), though their delay tables reach it.
[[timing.macro_pin]]
name   = ["u_pad_link_clk/pad", "u_pad_link_data_*/pad", "u_pad_link_valid/pad",
          "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad", "u_pad_status_*/pad"]
reason = "output pad pins drive the specification's 10 pF board load, beyond the pads' Liberty capacitance limit"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload run prints the window of the butterfly passes of a
# steady-state block while the ring fills.
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, chain stitching and the chain-end muxes before link_data are added by the flow after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins oversampled on clk through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_adc_rx.entry"]
reason = "ADC FIFO words, read only below the synchronized write pointer"

# START and SELECT: the host writes SELECT before it sets START, and the
# engine takes the mask from the select synchronizers at the edge at which
# it sees START rise, so the two cross as one.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_jtag_tap.mbist_ctrl"]
reason = "MBIST SELECT and START from the TAP, one synchronizer a bit; SELECT stands before START rises, and the mask is taken at the edge that sees the start"

# DONE, FAIL, REFUSED and RUNNING: FAIL is loaded two clk cycles before DONE
# rises and held while DONE is set, so the bits are not independent at the
# capture that first shows DONE. The mbist_ctrl assertion on FAIL before
# DONE checks the order in every bench run.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mbist_ctrl.done", "u_core.u_mbist_ctrl.fail",
          "u_core.u_mbist_ctrl.refused", "u_core.u_mbist_ctrl.run_status"]
reason = "MBIST status levels into the TAP, one synchronizer a bit; FAIL stands two clk cycles before DONE rises and while DONE is set, so a capture that shows DONE shows the final FAIL bits"

[[crossing]]
scheme = "other"
from   = ["rst_n", "jtag_trst_n"]
to     = ["u_core.u_jtag_tap*"]
reason = "IEEE 1149.1 test reset, asynchronous in assertion and release; the TAP leaves Test-Logic-Reset only on TMS low at a TCK edge, so its release needs no synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "chip reset, asynchronous in assertion and released through reset_sync in the clk and adc_clk domains"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode both reset synchronizers are bypassed so that shifting through them cannot reset the chains; rst_n is held high while shifting"
