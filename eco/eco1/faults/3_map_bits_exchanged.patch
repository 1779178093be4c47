The INPUT_MAP bits exchanged: bit 0 acts as NEGATE_Q and bit 1 as SWAP_IQ.
Bench run: +test=input_map
--- a/rtl/tcm_splitter.sv
+++ b/rtl/tcm_splitter.sv
@@ -66,10 +66,10 @@
   logic [4:0] mapped_q;
   logic [9:0] mapped_data;
 
-  assign swapped_i = input_map[0] ? fifo_data[9:5] : fifo_data[4:0];
-  assign swapped_q = input_map[0] ? fifo_data[4:0] : fifo_data[9:5];
+  assign swapped_i = input_map[1] ? fifo_data[9:5] : fifo_data[4:0];
+  assign swapped_q = input_map[1] ? fifo_data[4:0] : fifo_data[9:5];
   assign negated_q = swapped_q == 5'b10000 ? 5'b01111 : 5'(-swapped_q);
-  assign mapped_q = input_map[1] ? negated_q : swapped_q;
+  assign mapped_q = input_map[0] ? negated_q : swapped_q;
   assign mapped_data = {mapped_q, swapped_i};
 
   // Step assembly
