--- a/rtl/tcm_core.sv
+++ b/rtl/tcm_core.sv
@@ -92,6 +92,7 @@
   // Register configuration
   logic [1:0]  rate;
   logic [31:0] length;
+  logic [1:0]  input_map;
 
   // Input link and FIFO
   logic       fifo_wr_en;
@@ -156,6 +157,7 @@
     .clk         (core_clk),
     .rst_n       (splitter_dp_rst_n),
     .length      (length),
+    .input_map   (input_map),
     .fifo_empty  (fifo_rd_empty),
     .fifo_data   (fifo_rd_data),
     .fifo_pop    (fifo_rd_en),
@@ -439,6 +441,7 @@
     .reg_rdata   (reg_rdata),
     .rate        (rate),
     .length      (length),
+    .input_map   (input_map),
     .soft_reset  (soft_reset),
     .bist_start  (bist_start),
     .stream_done (stream_done),
--- a/rtl/tcm_regs.sv
+++ b/rtl/tcm_regs.sv
@@ -2,9 +2,9 @@
 //
 // Accesses arrive from the SPI slave as one-cycle strobes with a stable
 // address and data. The datapath soft reset is CTRL.SOFT_RESET, which comes
-// out of rst_n set, or a running BIST, and RATE and LENGTH take writes only
-// while CTRL.SOFT_RESET is set. A core event that sets an IRQ_STATUS bit wins
-// over a write-1-to-clear of that bit in the same cycle.
+// out of rst_n set, or a running BIST, and RATE, LENGTH and INPUT_MAP take
+// writes only while CTRL.SOFT_RESET is set. A core event that sets an
+// IRQ_STATUS bit wins over a write-1-to-clear of that bit in the same cycle.
 module tcm_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -17,6 +17,7 @@
 
   output logic [1:0]  rate,
   output logic [31:0] length,
+  output logic [1:0]  input_map,
   output logic        soft_reset,
   output logic        bist_start,
 
@@ -45,6 +46,7 @@
   localparam logic [6:0] AddrBistFail2 = 7'h0c;
   localparam logic [6:0] AddrBlocks0 = 7'h0d;
   localparam logic [6:0] AddrBlocks1 = 7'h0e;
+  localparam logic [6:0] AddrInputMap = 7'h0f;
   localparam logic [7:0] ChipId = 8'hd4;
 
   logic write_strobe;
@@ -88,9 +90,11 @@
     if (!rst_n) begin
       rate <= 2'd3;
       length <= '0;
+      input_map <= '0;
     end else if (config_write) begin
       case (reg_addr)
         AddrRate: rate <= reg_wdata[1:0];
+        AddrInputMap: input_map <= reg_wdata[1:0];
         AddrLength0: length[7:0] <= reg_wdata;
         AddrLength1: length[15:8] <= reg_wdata;
         AddrLength2: length[23:16] <= reg_wdata;
@@ -170,6 +174,7 @@
       AddrBistFail2: reg_rdata = {7'd0, bist_fail[12]};
       AddrBlocks0: reg_rdata = blocks[7:0];
       AddrBlocks1: reg_rdata = blocks_high_hold;
+      AddrInputMap: reg_rdata = {6'd0, input_map};
       default: reg_rdata = 8'd0;
     endcase
   end
--- a/rtl/tcm_splitter.sv
+++ b/rtl/tcm_splitter.sv
@@ -12,6 +12,7 @@
   input  logic        rst_n,
 
   input  logic [31:0] length,
+  input  logic [1:0]  input_map,
 
   input  logic        fifo_empty,
   input  logic [9:0]  fifo_data,
@@ -56,6 +57,21 @@
       last_symbol <= length - 32'd1;
     end
 
+  // Input symbol map
+  // The FIFO word is {Q, I}. SWAP_IQ exchanges the coordinates first, then
+  // NEGATE_Q negates the new Q; -(-16) saturates to +15.
+  logic [4:0] swapped_i;
+  logic [4:0] swapped_q;
+  logic [4:0] negated_q;
+  logic [4:0] mapped_q;
+  logic [9:0] mapped_data;
+
+  assign swapped_i = input_map[0] ? fifo_data[9:5] : fifo_data[4:0];
+  assign swapped_q = input_map[0] ? fifo_data[4:0] : fifo_data[9:5];
+  assign negated_q = swapped_q == 5'b10000 ? 5'b01111 : 5'(-swapped_q);
+  assign mapped_q = input_map[1] ? negated_q : swapped_q;
+  assign mapped_data = {mapped_q, swapped_i};
+
   // Step assembly
   logic [39:0] symbols;
   logic [3:0]  erased;
@@ -80,7 +96,7 @@
       erased <= '0;
       fill <= '0;
     end else if (fifo_pop) begin
-      symbols <= {fifo_data, symbols[39:10]};
+      symbols <= {mapped_data, symbols[39:10]};
       erased <= {1'b0, erased[3:1]};
       fill <= fill + 3'd1;
     end else if (erase_fill) begin
