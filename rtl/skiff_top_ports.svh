// ============================================================================
// skiff_top_ports.svh
// Port list of the chip tops, skiff_baq and skiff_baq2
// ============================================================================

// Both parts have the same pads, names and order, so the list is written
// once and included in each top's port list.
  input  wire        clk,
  input  wire        rst_n,

  input  wire        adc_clk,
  input  wire [11:0] adc_data,
  input  wire        adc_valid,

  output wire        link_clk,
  output wire [7:0]  link_data,
  output wire        link_valid,

  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,

  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo,
  input  wire        jtag_trst_n,

  output wire        status_irq,
  output wire        status_busy,
  output wire        status_error,

  input  wire        test_mode,
  input  wire        scan_en,

  inout  wire        mon_dose,
  inout  wire        mon_temp,
  inout  wire        mon_ref,
  inout  wire        mon_bias
