// ============================================================================
// skiff_top_body.svh
// Pad ring and core of the chip tops, skiff_baq and skiff_baq2
// ============================================================================

// Included in each top after its port list. The top declares BUTTERFLIES,
// IDCODE and CHIP_ID, which set the core's butterfly count and identity.
// The pads' supply pins are joined by the flow and padres of the analog
// pads leads into the analog corner, so both stay open here.

  // Core side of the pads
  wire        clk_core;
  wire        rst_n_core;
  wire        adc_clk_core;
  wire [11:0] adc_data_core;
  wire        adc_valid_core;
  wire        link_clk_core;
  wire [7:0]  link_data_core;
  wire        link_valid_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        jtag_tck_core;
  wire        jtag_tms_core;
  wire        jtag_tdi_core;
  wire        jtag_tdo_core;
  wire        jtag_trst_n_core;
  wire        status_irq_core;
  wire        status_busy_core;
  wire        status_error_core;
  wire        test_mode_core;
  wire        scan_en_core;

  // ==========================================================================
  // South: clock, reset, SPI, JTAG
  // ==========================================================================

  sg13g2_IOPadIn      u_pad_clk         (.pad(clk),         .p2c(clk_core));
  sg13g2_IOPadIn      u_pad_rst_n       (.pad(rst_n),       .p2c(rst_n_core));

  sg13g2_IOPadIn      u_pad_spi_sclk    (.pad(spi_sclk),    .p2c(spi_sclk_core));
  sg13g2_IOPadIn      u_pad_spi_cs_n    (.pad(spi_cs_n),    .p2c(spi_cs_n_core));
  sg13g2_IOPadIn      u_pad_spi_mosi    (.pad(spi_mosi),    .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso    (.pad(spi_miso),    .c2p(spi_miso_core));

  sg13g2_IOPadIn      u_pad_jtag_tck    (.pad(jtag_tck),    .p2c(jtag_tck_core));
  sg13g2_IOPadIn      u_pad_jtag_tms    (.pad(jtag_tms),    .p2c(jtag_tms_core));
  sg13g2_IOPadIn      u_pad_jtag_tdi    (.pad(jtag_tdi),    .p2c(jtag_tdi_core));
  sg13g2_IOPadOut16mA u_pad_jtag_tdo    (.pad(jtag_tdo),    .c2p(jtag_tdo_core));
  sg13g2_IOPadIn      u_pad_jtag_trst_n (.pad(jtag_trst_n), .p2c(jtag_trst_n_core));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

  // ==========================================================================
  // West: ADC
  // ==========================================================================

  sg13g2_IOPadIn      u_pad_adc_clk     (.pad(adc_clk),     .p2c(adc_clk_core));
  sg13g2_IOPadIn      u_pad_adc_valid   (.pad(adc_valid),   .p2c(adc_valid_core));
  sg13g2_IOPadIn      u_pad_adc_data_0  (.pad(adc_data[0]),  .p2c(adc_data_core[0]));
  sg13g2_IOPadIn      u_pad_adc_data_1  (.pad(adc_data[1]),  .p2c(adc_data_core[1]));
  sg13g2_IOPadIn      u_pad_adc_data_2  (.pad(adc_data[2]),  .p2c(adc_data_core[2]));
  sg13g2_IOPadIn      u_pad_adc_data_3  (.pad(adc_data[3]),  .p2c(adc_data_core[3]));
  sg13g2_IOPadIn      u_pad_adc_data_4  (.pad(adc_data[4]),  .p2c(adc_data_core[4]));
  sg13g2_IOPadIn      u_pad_adc_data_5  (.pad(adc_data[5]),  .p2c(adc_data_core[5]));
  sg13g2_IOPadIn      u_pad_adc_data_6  (.pad(adc_data[6]),  .p2c(adc_data_core[6]));
  sg13g2_IOPadIn      u_pad_adc_data_7  (.pad(adc_data[7]),  .p2c(adc_data_core[7]));
  sg13g2_IOPadIn      u_pad_adc_data_8  (.pad(adc_data[8]),  .p2c(adc_data_core[8]));
  sg13g2_IOPadIn      u_pad_adc_data_9  (.pad(adc_data[9]),  .p2c(adc_data_core[9]));
  sg13g2_IOPadIn      u_pad_adc_data_10 (.pad(adc_data[10]), .p2c(adc_data_core[10]));
  sg13g2_IOPadIn      u_pad_adc_data_11 (.pad(adc_data[11]), .p2c(adc_data_core[11]));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // ==========================================================================
  // East: output link
  // ==========================================================================

  sg13g2_IOPadOut16mA u_pad_link_clk    (.pad(link_clk),     .c2p(link_clk_core));
  sg13g2_IOPadOut16mA u_pad_link_valid  (.pad(link_valid),   .c2p(link_valid_core));
  sg13g2_IOPadOut16mA u_pad_link_data_0 (.pad(link_data[0]), .c2p(link_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_link_data_1 (.pad(link_data[1]), .c2p(link_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_link_data_2 (.pad(link_data[2]), .c2p(link_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_link_data_3 (.pad(link_data[3]), .c2p(link_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_link_data_4 (.pad(link_data[4]), .c2p(link_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_link_data_5 (.pad(link_data[5]), .c2p(link_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_link_data_6 (.pad(link_data[6]), .c2p(link_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_link_data_7 (.pad(link_data[7]), .c2p(link_data_core[7]));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // ==========================================================================
  // North: status and test
  // ==========================================================================

  sg13g2_IOPadOut16mA u_pad_status_irq   (.pad(status_irq),   .c2p(status_irq_core));
  sg13g2_IOPadOut16mA u_pad_status_busy  (.pad(status_busy),  .c2p(status_busy_core));
  sg13g2_IOPadOut16mA u_pad_status_error (.pad(status_error), .c2p(status_error_core));
  sg13g2_IOPadIn      u_pad_test_mode    (.pad(test_mode),    .p2c(test_mode_core));
  sg13g2_IOPadIn      u_pad_scan_en      (.pad(scan_en),      .p2c(scan_en_core));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // ==========================================================================
  // Analog group at the notch
  // ==========================================================================

  sg13g2_IOPadAnalog  u_pad_mon_dose     (.pad(mon_dose), .padres());
  sg13g2_IOPadAnalog  u_pad_mon_temp     (.pad(mon_temp), .padres());
  sg13g2_IOPadAnalog  u_pad_mon_ref      (.pad(mon_ref),  .padres());
  sg13g2_IOPadAnalog  u_pad_mon_bias     (.pad(mon_bias), .padres());

  // ==========================================================================
  // Core
  // ==========================================================================

  skiff_core #(
    .BUTTERFLIES (BUTTERFLIES),
    .IDCODE      (IDCODE),
    .CHIP_ID     (CHIP_ID)
  ) u_core (
    .clk          (clk_core),
    .rst_n        (rst_n_core),
    .adc_clk      (adc_clk_core),
    .adc_data     (adc_data_core),
    .adc_valid    (adc_valid_core),
    .link_clk     (link_clk_core),
    .link_data    (link_data_core),
    .link_valid   (link_valid_core),
    .spi_sclk     (spi_sclk_core),
    .spi_cs_n     (spi_cs_n_core),
    .spi_mosi     (spi_mosi_core),
    .spi_miso     (spi_miso_core),
    .jtag_tck     (jtag_tck_core),
    .jtag_tms     (jtag_tms_core),
    .jtag_tdi     (jtag_tdi_core),
    .jtag_trst_n  (jtag_trst_n_core),
    .jtag_tdo     (jtag_tdo_core),
    .status_irq   (status_irq_core),
    .status_busy  (status_busy_core),
    .status_error (status_error_core),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core)
  );
