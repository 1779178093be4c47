NEGATE_Q negates the received Q, and SWAP_IQ then exchanges the coordinates.
Bench run: +test=input_map
--- a/rtl/tcm_splitter.sv
+++ b/rtl/tcm_splitter.sv
@@ -66,11 +66,11 @@
   logic [4:0] mapped_q;
   logic [9:0] mapped_data;
 
-  assign swapped_i = input_map[0] ? fifo_data[9:5] : fifo_data[4:0];
-  assign swapped_q = input_map[0] ? fifo_data[4:0] : fifo_data[9:5];
-  assign negated_q = swapped_q == 5'b10000 ? 5'b01111 : 5'(-swapped_q);
-  assign mapped_q = input_map[1] ? negated_q : swapped_q;
-  assign mapped_data = {mapped_q, swapped_i};
+  assign negated_q = fifo_data[9:5] == 5'b10000 ? 5'b01111 : 5'(-fifo_data[9:5]);
+  assign mapped_q = input_map[1] ? negated_q : fifo_data[9:5];
+  assign swapped_i = input_map[0] ? mapped_q : fifo_data[4:0];
+  assign swapped_q = input_map[0] ? fifo_data[4:0] : mapped_q;
+  assign mapped_data = {swapped_q, swapped_i};
 
   // Step assembly
   logic [39:0] symbols;
