INPUT_MAP takes writes outside the soft reset.
Bench run: +test=registers
--- a/rtl/tcm_regs.sv
+++ b/rtl/tcm_regs.sv
@@ -91,7 +91,7 @@
       rate <= 2'd3;
       length <= '0;
       input_map <= '0;
-    end else if (config_write) begin
+    end else if (config_write || write_strobe && reg_addr == AddrInputMap) begin
       case (reg_addr)
         AddrRate: rate <= reg_wdata[1:0];
         AddrInputMap: input_map <= reg_wdata[1:0];
