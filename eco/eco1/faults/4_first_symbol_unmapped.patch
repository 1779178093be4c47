A copy of INPUT_MAP in the splitter, cleared by the datapath reset and loaded
at each pop, so the first symbol after the soft reset is not mapped.
Bench run: +test=input_map
--- a/rtl/tcm_splitter.sv
+++ b/rtl/tcm_splitter.sv
@@ -65,11 +65,19 @@
   logic [4:0] negated_q;
   logic [4:0] mapped_q;
   logic [9:0] mapped_data;
+  logic [1:0] map;
 
-  assign swapped_i = input_map[0] ? fifo_data[9:5] : fifo_data[4:0];
-  assign swapped_q = input_map[0] ? fifo_data[4:0] : fifo_data[9:5];
+  // local copy of INPUT_MAP, taken at each pop
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      map <= '0;
+    else if (fifo_pop)
+      map <= input_map;
+
+  assign swapped_i = map[0] ? fifo_data[9:5] : fifo_data[4:0];
+  assign swapped_q = map[0] ? fifo_data[4:0] : fifo_data[9:5];
   assign negated_q = swapped_q == 5'b10000 ? 5'b01111 : 5'(-swapped_q);
-  assign mapped_q = input_map[1] ? negated_q : swapped_q;
+  assign mapped_q = map[1] ? negated_q : swapped_q;
   assign mapped_data = {mapped_q, swapped_i};
 
   // Step assembly
