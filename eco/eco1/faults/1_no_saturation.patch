Negation without saturation: -(-16) gives -16 instead of +15.
Bench run: +test=input_map
--- a/rtl/tcm_splitter.sv
+++ b/rtl/tcm_splitter.sv
@@ -68,7 +68,7 @@
 
   assign swapped_i = input_map[0] ? fifo_data[9:5] : fifo_data[4:0];
   assign swapped_q = input_map[0] ? fifo_data[4:0] : fifo_data[9:5];
-  assign negated_q = swapped_q == 5'b10000 ? 5'b01111 : 5'(-swapped_q);
+  assign negated_q = 5'(-swapped_q);
   assign mapped_q = input_map[1] ? negated_q : swapped_q;
   assign mapped_data = {mapped_q, swapped_i};
 
