INPUT_MAP cleared when CTRL enters the soft reset.
Bench run: +test=input_map
--- a/rtl/tcm_regs.sv
+++ b/rtl/tcm_regs.sv
@@ -91,6 +91,8 @@
       rate <= 2'd3;
       length <= '0;
       input_map <= '0;
+    end else if (ctrl_soft_reset_next && !ctrl_soft_reset) begin
+      input_map <= '0;
     end else if (config_write) begin
       case (reg_addr)
         AddrRate: rate <= reg_wdata[1:0];
