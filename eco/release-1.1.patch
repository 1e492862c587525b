diff --git a/rtl/bank_array.sv b/rtl/bank_array.sv
index bab34ee..bae5783 100644
--- a/rtl/bank_array.sv
+++ b/rtl/bank_array.sv
@@ -162,28 +162,32 @@ module bank_array #(
       .clk, .rst_n,
       .a_en(a_en[0]), .a_we(a_we[0]), .a_addr(a_addr[0][7:0]), .a_wdata(store_data[0]), .a_rdata(a_rdata[0]),
       .b_en(b_en[0]), .b_we(1'b0), .b_addr(b_addr[0][7:0]), .b_wdata(32'h0), .b_rdata(b_rdata[0]),
-      .bist_cmd, .bist_select(bist_select[0]), .bist_fail(bist_fail[0])
+      .bist_cmd, .bist_select(bist_select[0]), .bist_fail(bist_fail[0]),
+      .bist_active()
     );
 
     sram_2p_256x32 u_bank1 (
       .clk, .rst_n,
       .a_en(a_en[1]), .a_we(a_we[1]), .a_addr(a_addr[1][7:0]), .a_wdata(store_data[1]), .a_rdata(a_rdata[1]),
       .b_en(b_en[1]), .b_we(1'b0), .b_addr(b_addr[1][7:0]), .b_wdata(32'h0), .b_rdata(b_rdata[1]),
-      .bist_cmd, .bist_select(bist_select[1]), .bist_fail(bist_fail[1])
+      .bist_cmd, .bist_select(bist_select[1]), .bist_fail(bist_fail[1]),
+      .bist_active()
     );
 
     sram_2p_256x32 u_bank2 (
       .clk, .rst_n,
       .a_en(a_en[2]), .a_we(a_we[2]), .a_addr(a_addr[2][7:0]), .a_wdata(store_data[2]), .a_rdata(a_rdata[2]),
       .b_en(b_en[2]), .b_we(1'b0), .b_addr(b_addr[2][7:0]), .b_wdata(32'h0), .b_rdata(b_rdata[2]),
-      .bist_cmd, .bist_select(bist_select[2]), .bist_fail(bist_fail[2])
+      .bist_cmd, .bist_select(bist_select[2]), .bist_fail(bist_fail[2]),
+      .bist_active()
     );
 
     sram_2p_256x32 u_bank3 (
       .clk, .rst_n,
       .a_en(a_en[3]), .a_we(a_we[3]), .a_addr(a_addr[3][7:0]), .a_wdata(store_data[3]), .a_rdata(a_rdata[3]),
       .b_en(b_en[3]), .b_we(1'b0), .b_addr(b_addr[3][7:0]), .b_wdata(32'h0), .b_rdata(b_rdata[3]),
-      .bist_cmd, .bist_select(bist_select[3]), .bist_fail(bist_fail[3])
+      .bist_cmd, .bist_select(bist_select[3]), .bist_fail(bist_fail[3]),
+      .bist_active()
     );
   end else begin : g_banks
     sram_2p_512x32 u_bank0 (
diff --git a/rtl/baq_stats.sv b/rtl/baq_stats.sv
index 3839675..90a6057 100644
--- a/rtl/baq_stats.sv
+++ b/rtl/baq_stats.sv
@@ -34,6 +34,13 @@ module baq_stats (
   logic       block_parity;
   logic [6:0] block_base;
   logic [6:0] count [2];
+  logic       stats_bist;
+  logic       count_clear;
+
+  // A BIST run on the statistics macro overwrites the sums that the counts
+  // point into, so the counts clear while the port wrapper's BIST enable
+  // is set, as they do on a soft reset.
+  assign count_clear = soft_reset | stats_bist;
 
   // The other parity's count is taken at the load start, because the next
   // line can start, and clear that count, while this block is still coded.
@@ -46,10 +53,16 @@ module baq_stats (
       block_parity <= 1'b0;
       block_base   <= '0;
       prev_count   <= '0;
-    end else if (block_start) begin
-      block_parity <= line_parity;
-      block_base   <= {block_index, 3'b000} + {1'b0, block_index, 2'b00};
-      prev_count   <= count[!line_parity];
+    end else begin
+      if (block_start) begin
+        block_parity <= line_parity;
+        block_base   <= {block_index, 3'b000} + {1'b0, block_index, 2'b00};
+      end
+      if (count_clear) begin
+        prev_count <= '0;
+      end else if (block_start) begin
+        prev_count <= count[!line_parity];
+      end
     end
   end
 
@@ -58,7 +71,7 @@ module baq_stats (
     if (!rst_n) begin
       count[0] <= '0;
       count[1] <= '0;
-    end else if (soft_reset) begin
+    end else if (count_clear) begin
       count[0] <= '0;
       count[1] <= '0;
     end else begin
@@ -332,7 +345,8 @@ module baq_stats (
     .b_rdata     (read_word),
     .bist_cmd    (bist_cmd),
     .bist_select (bist_select),
-    .bist_fail   (bist_fail)
+    .bist_fail   (bist_fail),
+    .bist_active (stats_bist)
   );
 
   // ==========================================================================
diff --git a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
index dab1672..7850e2d 100644
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -43,7 +43,7 @@ module jtag_tap (
   localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
   localparam logic [3:0] IR_CAPTURE      = 4'b0101;
 
-  localparam logic [31:0] IDCODE = 32'h15B4_0001;
+  localparam logic [31:0] IDCODE = 32'h25B4_0001;
 
   // Reset
   // Either reset clears the TAP, so a board that leaves TRST high and TCK
diff --git a/rtl/out_buffer.sv b/rtl/out_buffer.sv
index 0e49dcc..05c3ef4 100644
--- a/rtl/out_buffer.sv
+++ b/rtl/out_buffer.sv
@@ -93,7 +93,8 @@ module out_buffer (
     .b_rdata     (word_out),
     .bist_cmd    (bist_cmd),
     .bist_select (bist_select),
-    .bist_fail   (bist_fail)
+    .bist_fail   (bist_fail),
+    .bist_active ()
   );
 
   // ==========================================================================
diff --git a/rtl/sram_2p_256x32.sv b/rtl/sram_2p_256x32.sv
index 462651c..dd28ae3 100644
--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -21,7 +21,8 @@ module sram_2p_256x32 (
 
   input  logic [15:0] bist_cmd,
   input  logic        bist_select,
-  output logic        bist_fail
+  output logic        bist_fail,
+  output logic        bist_active
 );
 
   // Port registers
@@ -50,7 +51,8 @@ module sram_2p_256x32 (
     .macro_dout(b_dout)
   );
 
-  assign bist_fail = a_fail | b_fail;
+  assign bist_fail   = a_fail | b_fail;
+  assign bist_active = a_bist_en;
 
   // Macro
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
