INPUT_MAP not reset by rst_n.
Bench run: +test=input_map
--- a/rtl/tcm_regs.sv
+++ b/rtl/tcm_regs.sv
@@ -90,7 +90,6 @@
     if (!rst_n) begin
       rate <= 2'd3;
       length <= '0;
-      input_map <= '0;
     end else if (config_write) begin
       case (reg_addr)
         AddrRate: rate <= reg_wdata[1:0];
