--- a/rtl/tld_csr.sv
+++ b/rtl/tld_csr.sv
@@ -145,7 +145,7 @@
     if (!cfg_rst_n) begin
       command <= '0;
       error_clear <= '0;
-      irq_enable <= '0;
+      irq_enable <= 9'h0C0;
       cfg_irq <= 1'b0;
     end else begin
       command <= write_fire && write_word == WORD_CONTROL ? write_value[1:0] : 2'b00;
@@ -235,7 +235,7 @@
 
   always_comb begin
     case (s_axil_araddr[11:2])
-      WORD_ID:              read_value = 32'h544C_4402;
+      WORD_ID:              read_value = 32'h544C_4403;
       WORD_STATUS:          read_value = status;
       WORD_ERROR:           read_value = {23'd0, error};
       WORD_IRQ_ENABLE:      read_value = {23'd0, irq_enable};
