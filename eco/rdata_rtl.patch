diff -ruN a/rtl/cde_regs_file.sv b/rtl/cde_regs_file.sv
--- a/rtl/cde_regs_file.sv	2026-12-22 05:24:05.509872368 +0000
+++ b/rtl/cde_regs_file.sv	2026-12-22 05:24:05.725973859 +0000
@@ -135,9 +135,13 @@
     end
   end
 
+  // A write clears the read data rather than taking the trial store's read
+  // register, which still holds the last TRIAL read, or nothing before one.
   always_ff @(posedge clk) begin
     if (!reg_rst_n_clk) begin
       access_rdata <= '0;
+    end else if (access_done && access_live && access_we) begin
+      access_rdata <= '0;
     end else if (access_done && access_live) begin
       access_rdata <= done_rdata;
     end
