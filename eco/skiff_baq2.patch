diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index ae40731..fd2f7bf 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -3,7 +3,10 @@
 // Configuration and status registers, table loading
 // ============================================================================
 
-module cfg_regs (
+module cfg_regs #(
+  // Part identity read at ADDR_ID; the default is skiff_baq's value
+  parameter logic [31:0] CHIP_ID = 32'h5B40_0001
+) (
   input  logic        clk,
   input  logic        rst_n,
 
@@ -67,8 +70,6 @@ module cfg_regs (
   localparam logic [6:0] ADDR_CODING_CYCLES   = 7'h10;
   localparam logic [6:0] ADDR_PASS_LATENCY    = 7'h11;
 
-  localparam logic [31:0] CHIP_ID = 32'h5B40_0001;
-
   // Target of the table port
   localparam logic [1:0] TARGET_TWIDDLE  = 2'd0;
   localparam logic [1:0] TARGET_REPLICA0 = 2'd1;
diff --git a/rtl/input_ring.sv b/rtl/input_ring.sv
index e6835ff..19f1d6f 100644
--- a/rtl/input_ring.sv
+++ b/rtl/input_ring.sv
@@ -208,7 +208,8 @@ module input_ring (
   // Checks
   // --------------------------------------------------------------------------
 
-  // Every word of the block is read before a new sample overwrites it.
+  // Every word of the block is read before a new sample overwrites it. The
+  // soft reset ends the load in flight, as it clears the sequencer.
   logic        loading;
   logic [10:0] requested;
   logic [9:0]  write_offset;
@@ -217,6 +218,9 @@ module input_ring (
     if (!rst_n) begin
       loading   <= 1'b0;
       requested <= '0;
+    end else if (soft_reset) begin
+      loading   <= 1'b0;
+      requested <= '0;
     end else if (load_start) begin
       loading   <= 1'b1;
       requested <= '0;
diff --git a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
index 7850e2d..2fa672c 100644
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -3,7 +3,10 @@
 // IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST registers
 // ============================================================================
 
-module jtag_tap (
+module jtag_tap #(
+  // Part identity; the default is skiff_baq's release 1.1 value
+  parameter logic [31:0] IDCODE = 32'h25B4_0001
+) (
   input  logic        jtag_tck,
   input  logic        jtag_tms,
   input  logic        jtag_tdi,
@@ -43,8 +46,6 @@ module jtag_tap (
   localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
   localparam logic [3:0] IR_CAPTURE      = 4'b0101;
 
-  localparam logic [31:0] IDCODE = 32'h25B4_0001;
-
   // Reset
   // Either reset clears the TAP, so a board that leaves TRST high and TCK
   // stopped still gets a known TAP from rst_n.
diff --git a/rtl/skiff_baq.sv b/rtl/skiff_baq.sv
index dcfc3b6..de4bf78 100644
--- a/rtl/skiff_baq.sv
+++ b/rtl/skiff_baq.sv
@@ -1,200 +1,22 @@
 // ============================================================================
 // skiff_baq.sv
-// Chip top with the pad ring and the core
+// Chip top with the pad ring and the core, one butterfly
 // ============================================================================
 
-// The pads' supply pins are joined by the flow and padres of the analog
-// pads leads into the analog corner, so both stay open here.
 /* verilator lint_off PINMISSING */
 /* verilator lint_off PINCONNECTEMPTY */
 
 module skiff_baq (
-  input  wire        clk,
-  input  wire        rst_n,
-
-  input  wire        adc_clk,
-  input  wire [11:0] adc_data,
-  input  wire        adc_valid,
-
-  output wire        link_clk,
-  output wire [7:0]  link_data,
-  output wire        link_valid,
-
-  input  wire        spi_sclk,
-  input  wire        spi_cs_n,
-  input  wire        spi_mosi,
-  output wire        spi_miso,
-
-  input  wire        jtag_tck,
-  input  wire        jtag_tms,
-  input  wire        jtag_tdi,
-  output wire        jtag_tdo,
-  input  wire        jtag_trst_n,
-
-  output wire        status_irq,
-  output wire        status_busy,
-  output wire        status_error,
-
-  input  wire        test_mode,
-  input  wire        scan_en,
-
-  inout  wire        mon_dose,
-  inout  wire        mon_temp,
-  inout  wire        mon_ref,
-  inout  wire        mon_bias
+`include "skiff_top_ports.svh"
 );
 
-  // Core side of the pads
-  wire        clk_core;
-  wire        rst_n_core;
-  wire        adc_clk_core;
-  wire [11:0] adc_data_core;
-  wire        adc_valid_core;
-  wire        link_clk_core;
-  wire [7:0]  link_data_core;
-  wire        link_valid_core;
-  wire        spi_sclk_core;
-  wire        spi_cs_n_core;
-  wire        spi_mosi_core;
-  wire        spi_miso_core;
-  wire        jtag_tck_core;
-  wire        jtag_tms_core;
-  wire        jtag_tdi_core;
-  wire        jtag_tdo_core;
-  wire        jtag_trst_n_core;
-  wire        status_irq_core;
-  wire        status_busy_core;
-  wire        status_error_core;
-  wire        test_mode_core;
-  wire        scan_en_core;
-
-  // ==========================================================================
-  // South: clock, reset, SPI, JTAG
-  // ==========================================================================
-
-  sg13g2_IOPadIn      u_pad_clk         (.pad(clk),         .p2c(clk_core));
-  sg13g2_IOPadIn      u_pad_rst_n       (.pad(rst_n),       .p2c(rst_n_core));
-
-  sg13g2_IOPadIn      u_pad_spi_sclk    (.pad(spi_sclk),    .p2c(spi_sclk_core));
-  sg13g2_IOPadIn      u_pad_spi_cs_n    (.pad(spi_cs_n),    .p2c(spi_cs_n_core));
-  sg13g2_IOPadIn      u_pad_spi_mosi    (.pad(spi_mosi),    .p2c(spi_mosi_core));
-  sg13g2_IOPadOut16mA u_pad_spi_miso    (.pad(spi_miso),    .c2p(spi_miso_core));
-
-  sg13g2_IOPadIn      u_pad_jtag_tck    (.pad(jtag_tck),    .p2c(jtag_tck_core));
-  sg13g2_IOPadIn      u_pad_jtag_tms    (.pad(jtag_tms),    .p2c(jtag_tms_core));
-  sg13g2_IOPadIn      u_pad_jtag_tdi    (.pad(jtag_tdi),    .p2c(jtag_tdi_core));
-  sg13g2_IOPadOut16mA u_pad_jtag_tdo    (.pad(jtag_tdo),    .c2p(jtag_tdo_core));
-  sg13g2_IOPadIn      u_pad_jtag_trst_n (.pad(jtag_trst_n), .p2c(jtag_trst_n_core));
-
-  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0   ();
-  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1   ();
-  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0   ();
-  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1   ();
-  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
-  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
-  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
-  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
-
-  // ==========================================================================
-  // West: ADC
-  // ==========================================================================
-
-  sg13g2_IOPadIn      u_pad_adc_clk     (.pad(adc_clk),     .p2c(adc_clk_core));
-  sg13g2_IOPadIn      u_pad_adc_valid   (.pad(adc_valid),   .p2c(adc_valid_core));
-  sg13g2_IOPadIn      u_pad_adc_data_0  (.pad(adc_data[0]),  .p2c(adc_data_core[0]));
-  sg13g2_IOPadIn      u_pad_adc_data_1  (.pad(adc_data[1]),  .p2c(adc_data_core[1]));
-  sg13g2_IOPadIn      u_pad_adc_data_2  (.pad(adc_data[2]),  .p2c(adc_data_core[2]));
-  sg13g2_IOPadIn      u_pad_adc_data_3  (.pad(adc_data[3]),  .p2c(adc_data_core[3]));
-  sg13g2_IOPadIn      u_pad_adc_data_4  (.pad(adc_data[4]),  .p2c(adc_data_core[4]));
-  sg13g2_IOPadIn      u_pad_adc_data_5  (.pad(adc_data[5]),  .p2c(adc_data_core[5]));
-  sg13g2_IOPadIn      u_pad_adc_data_6  (.pad(adc_data[6]),  .p2c(adc_data_core[6]));
-  sg13g2_IOPadIn      u_pad_adc_data_7  (.pad(adc_data[7]),  .p2c(adc_data_core[7]));
-  sg13g2_IOPadIn      u_pad_adc_data_8  (.pad(adc_data[8]),  .p2c(adc_data_core[8]));
-  sg13g2_IOPadIn      u_pad_adc_data_9  (.pad(adc_data[9]),  .p2c(adc_data_core[9]));
-  sg13g2_IOPadIn      u_pad_adc_data_10 (.pad(adc_data[10]), .p2c(adc_data_core[10]));
-  sg13g2_IOPadIn      u_pad_adc_data_11 (.pad(adc_data[11]), .p2c(adc_data_core[11]));
-
-  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0   ();
-  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0   ();
-  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
-  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
-  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
-  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
-
-  // ==========================================================================
-  // East: output link
-  // ==========================================================================
-
-  sg13g2_IOPadOut16mA u_pad_link_clk    (.pad(link_clk),     .c2p(link_clk_core));
-  sg13g2_IOPadOut16mA u_pad_link_valid  (.pad(link_valid),   .c2p(link_valid_core));
-  sg13g2_IOPadOut16mA u_pad_link_data_0 (.pad(link_data[0]), .c2p(link_data_core[0]));
-  sg13g2_IOPadOut16mA u_pad_link_data_1 (.pad(link_data[1]), .c2p(link_data_core[1]));
-  sg13g2_IOPadOut16mA u_pad_link_data_2 (.pad(link_data[2]), .c2p(link_data_core[2]));
-  sg13g2_IOPadOut16mA u_pad_link_data_3 (.pad(link_data[3]), .c2p(link_data_core[3]));
-  sg13g2_IOPadOut16mA u_pad_link_data_4 (.pad(link_data[4]), .c2p(link_data_core[4]));
-  sg13g2_IOPadOut16mA u_pad_link_data_5 (.pad(link_data[5]), .c2p(link_data_core[5]));
-  sg13g2_IOPadOut16mA u_pad_link_data_6 (.pad(link_data[6]), .c2p(link_data_core[6]));
-  sg13g2_IOPadOut16mA u_pad_link_data_7 (.pad(link_data[7]), .c2p(link_data_core[7]));
-
-  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0   ();
-  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0   ();
-  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
-  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
-  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
-  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
-
-  // ==========================================================================
-  // North: status and test
-  // ==========================================================================
-
-  sg13g2_IOPadOut16mA u_pad_status_irq   (.pad(status_irq),   .c2p(status_irq_core));
-  sg13g2_IOPadOut16mA u_pad_status_busy  (.pad(status_busy),  .c2p(status_busy_core));
-  sg13g2_IOPadOut16mA u_pad_status_error (.pad(status_error), .c2p(status_error_core));
-  sg13g2_IOPadIn      u_pad_test_mode    (.pad(test_mode),    .p2c(test_mode_core));
-  sg13g2_IOPadIn      u_pad_scan_en      (.pad(scan_en),      .p2c(scan_en_core));
-
-  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0   ();
-  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0   ();
-  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
-  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
-
-  // ==========================================================================
-  // Analog group at the notch
-  // ==========================================================================
-
-  sg13g2_IOPadAnalog  u_pad_mon_dose     (.pad(mon_dose), .padres());
-  sg13g2_IOPadAnalog  u_pad_mon_temp     (.pad(mon_temp), .padres());
-  sg13g2_IOPadAnalog  u_pad_mon_ref      (.pad(mon_ref),  .padres());
-  sg13g2_IOPadAnalog  u_pad_mon_bias     (.pad(mon_bias), .padres());
-
-  // ==========================================================================
-  // Core
-  // ==========================================================================
+  // One butterfly and two 512x32 working banks. The identity is that of
+  // release 1.1: IDCODE version 2, part 0x5B40.
+  localparam int          BUTTERFLIES = 1;
+  localparam logic [31:0] IDCODE      = 32'h25B4_0001;
+  localparam logic [31:0] CHIP_ID     = 32'h5B40_0001;
 
-  skiff_core #(.BUTTERFLIES(1)) u_core (
-    .clk          (clk_core),
-    .rst_n        (rst_n_core),
-    .adc_clk      (adc_clk_core),
-    .adc_data     (adc_data_core),
-    .adc_valid    (adc_valid_core),
-    .link_clk     (link_clk_core),
-    .link_data    (link_data_core),
-    .link_valid   (link_valid_core),
-    .spi_sclk     (spi_sclk_core),
-    .spi_cs_n     (spi_cs_n_core),
-    .spi_mosi     (spi_mosi_core),
-    .spi_miso     (spi_miso_core),
-    .jtag_tck     (jtag_tck_core),
-    .jtag_tms     (jtag_tms_core),
-    .jtag_tdi     (jtag_tdi_core),
-    .jtag_trst_n  (jtag_trst_n_core),
-    .jtag_tdo     (jtag_tdo_core),
-    .status_irq   (status_irq_core),
-    .status_busy  (status_busy_core),
-    .status_error (status_error_core),
-    .test_mode    (test_mode_core),
-    .scan_en      (scan_en_core)
-  );
+`include "skiff_top_body.svh"
 
 endmodule
 
diff --git a/rtl/skiff_core.sv b/rtl/skiff_core.sv
index 5597708..0cf2cca 100644
--- a/rtl/skiff_core.sv
+++ b/rtl/skiff_core.sv
@@ -4,7 +4,10 @@
 // ============================================================================
 
 module skiff_core #(
-  parameter int BUTTERFLIES = 2
+  parameter int BUTTERFLIES = 2,
+  // Part identity, read by the TAP and the SPI ID register
+  parameter logic [31:0] IDCODE  = 32'h25B4_0001,
+  parameter logic [31:0] CHIP_ID = 32'h5B40_0001
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -99,7 +102,9 @@ module skiff_core #(
     .reg_rdata (reg_rdata)
   );
 
-  cfg_regs u_cfg_regs (
+  cfg_regs #(
+    .CHIP_ID (CHIP_ID)
+  ) u_cfg_regs (
     .clk                (clk),
     .rst_n              (core_rst_n),
     .reg_write          (reg_write),
@@ -154,7 +159,9 @@ module skiff_core #(
 
   // The TAP takes the pad reset directly, so that it leaves Test-Logic-Reset
   // only when both resets are released and needs no running clk.
-  jtag_tap u_jtag_tap (
+  jtag_tap #(
+    .IDCODE (IDCODE)
+  ) u_jtag_tap (
     .jtag_tck      (jtag_tck),
     .jtag_tms      (jtag_tms),
     .jtag_tdi      (jtag_tdi),
@@ -276,6 +283,8 @@ module skiff_core #(
   logic [63:0]      replica_word;
 
   logic             butterfly_enable;
+  logic [1:0]       pass_decode;
+  logic             scale_decode;
   logic [1:0]       butterfly_pass;
   logic             butterfly_scale;
   logic [1:0]       coef_replica;
@@ -338,8 +347,8 @@ module skiff_core #(
     .replica_addr      (replica_addr),
     .replica_select    (replica_select),
     .butterfly_enable  (butterfly_enable),
-    .butterfly_pass    (butterfly_pass),
-    .butterfly_scale   (butterfly_scale),
+    .butterfly_pass    (pass_decode),
+    .butterfly_scale   (scale_decode),
     .coef_replica      (coef_replica),
     .coef_high         (coef_high),
     .result_data       (result_data),
@@ -429,6 +438,48 @@ module skiff_core #(
 
   logic butterfly_clk;
 
+  // Pass and scale register
+  //
+  // With two butterflies the decode of the stage register reaches both of
+  // them across the bar, so it is registered once. The decode changes only
+  // when the pipeline has drained, and the first operation of a stage is
+  // read in the cycle after, so the butterflies see the same values in
+  // every cycle in which they hold an operation.
+  if (BUTTERFLIES == 2) begin : g_pass_register
+    always_ff @(posedge clk or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        butterfly_pass  <= '0;
+        butterfly_scale <= 1'b0;
+      end else begin
+        butterfly_pass  <= pass_decode;
+        butterfly_scale <= scale_decode;
+      end
+    end
+
+    // Reads of the last 11 cycles, which cover the operation delay line
+    // from the read to the write of the result. The soft reset drops the
+    // operations in flight.
+    logic [11:1] recent_reads;
+
+    always_ff @(posedge clk or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        recent_reads <= '0;
+      end else if (soft_reset) begin
+        recent_reads <= '0;
+      end else begin
+        recent_reads <= {recent_reads[10:1], |read_enable};
+      end
+    end
+
+    pass_register_current: assert property (
+      @(posedge clk) disable iff (!core_rst_n || soft_reset)
+      recent_reads != '0 |-> butterfly_pass == pass_decode && butterfly_scale == scale_decode
+    );
+  end else begin : g_pass_register
+    assign butterfly_pass  = pass_decode;
+    assign butterfly_scale = scale_decode;
+  end
+
   clock_gate u_butterfly_gate (
     .clk         (clk),
     .enable      (butterfly_enable),
