diff -ruN a/tb/chub_cde_tb.sv b/tb/chub_cde_tb.sv
--- a/tb/chub_cde_tb.sv	2026-12-22 05:25:29.371876007 +0000
+++ b/tb/chub_cde_tb.sv	2026-12-22 05:25:33.740540294 +0000
@@ -15,6 +15,7 @@
   localparam logic [13:0] ADDR_PEAK_OUTER = 14'h0009;
   localparam logic [13:0] ADDR_TRIAL = 14'h1000;
   localparam logic [13:0] ADDR_RESULT = 14'h2000;
+  localparam logic [13:0] ADDR_UNLISTED = 14'h0018;
 
   localparam logic [31:0] ID_BASE = 32'h4344_4501;
   localparam logic [31:0] ID_FINAL = 32'h4344_4502;
@@ -374,9 +375,15 @@
           acks_in_request++;
           ack_read = !reg_we;
           ack_data = reg_rdata;
+          if (!ack_read && reg_rdata !== '0)
+            fail($sformatf("reg_rdata reads %08h on the acknowledge of a write to %04h", reg_rdata, reg_addr));
         end else if (reg_ack && ack_seen && ack_read && reg_rdata != ack_data) begin
           fail($sformatf("reg_rdata changes from %08h to %08h while reg_ack is high", ack_data, reg_rdata));
           ack_data = reg_rdata;
+        end else if (reg_ack && ack_seen && !ack_read && reg_rdata !== ack_data) begin
+          fail($sformatf("reg_rdata changes from %08h to %08h while the acknowledge of a write is high",
+                         ack_data, reg_rdata));
+          ack_data = reg_rdata;
         end
         if (!reg_ack && ack_seen && reg_req)
           fail($sformatf("reg_ack fell while the request to %04h is still high", reg_addr));
@@ -655,6 +662,36 @@
     reg_expect(ADDR_PEAK_OUTER, peak_outer_value, '1, {"PEAK_OUTER ", when});
   endtask
 
+  // Every class of register is written before the first read after power-up,
+  // while the trial store's read register has never been loaded. A TRIAL word
+  // is then read back and each class written again, so that the register
+  // holds data. The port monitor requires 0 on every write's acknowledge.
+  task automatic write_every_class(input int word, input int line, input logic [31:0] value);
+    reg_write(ADDR_ID, random_next());
+    reg_write(ADDR_CTRL, random_next() & ~32'h1);
+    reg_write(ADDR_STATUS, random_next());
+    reg_write(ADDR_CAPTURE, random_next() & ~32'h1);
+    reg_write(ADDR_CONFIG, config_value);
+    reg_write(ADDR_RADIUS, radius_value);
+    reg_write(ADDR_BEST, random_next());
+    reg_write(ADDR_BEST_COST, random_next());
+    reg_write(ADDR_PEAK_MAIN, PEAK_MAIN_RESET);
+    reg_write(ADDR_PEAK_OUTER, '0);
+    reg_write(ADDR_UNLISTED, random_next());
+    reg_write(ADDR_TRIAL + 14'(word), value);
+    reg_write(ADDR_RESULT + 14'(line), random_next());
+  endtask
+
+  task automatic check_write_data();
+    int word = random_below(TRIAL_WORDS);
+    int line = random_below(RESULT_WORDS);
+    logic [31:0] value = random_next() | 32'h0001_0001;
+    write_every_class(word, line, value);
+    reg_expect(ADDR_TRIAL + 14'(word), value, '1, "TRIAL word written before any read");
+    write_every_class(word, line, ~value);
+    reg_expect(ADDR_TRIAL + 14'(word), ~value, '1, "TRIAL word written after a read");
+  endtask
+
   task automatic write_case_regs();
     config_value = case_regs[0] & CONFIG_FIELDS;
     radius_value = case_regs[1] & RADIUS_FIELDS;
@@ -1258,6 +1295,7 @@
   endtask
 
   task automatic run_reset_access();
+    check_write_data();
     check_identity();
     check_reset_state("after power-up");
     for (int i = 0; i < access_points; i++)
diff -ruN a/tests/checks/four_state_tb.sv b/tests/checks/four_state_tb.sv
--- a/tests/checks/four_state_tb.sv	2026-12-22 05:25:29.379850006 +0000
+++ b/tests/checks/four_state_tb.sv	2026-12-22 05:25:38.089898638 +0000
@@ -99,6 +99,10 @@
       check_known("cap_ready", cap_ready);
       check_known("ho_valid", ho_valid);
       check_known("reg_ack", reg_ack);
+      // Every acknowledge, of a write too, carries known read data.
+      if (reg_ack === 1'b1) begin
+        check_data("reg_rdata", reg_rdata);
+      end
 `ifdef NETLIST
       // In the netlist each scan_out bit is the last flop of a chain, and that
       // flop may have no reset, so scan_out is left out outside shift mode. The
@@ -106,9 +110,6 @@
       if (ho_valid === 1'b1) begin
         check_data("ho_data", ho_data);
       end
-      if (reg_ack === 1'b1 && reg_we === 1'b0) begin
-        check_data("reg_rdata", reg_rdata);
-      end
 `else
       for (int c = 0; c < 36; c++) begin
         check_known($sformatf("scan_out[%0d]", c), scan_out[c]);
@@ -257,6 +258,11 @@
     ho_ready = 1'b1;
     repeat (4) @(posedge reg_clk);
 
+    // A write of each register class comes before the first read. The trial
+    // word is the unit response that the netlist run loads.
+    reg_write(14'h0005, 32'h0000_3000);
+    reg_write(14'h1000, 32'h4000_0000);
+    reg_write(14'h2000, 32'h0000_0000);
     reg_read(14'h0000, data);
     reg_write(14'h0004, 32'h0000_0710);
     reg_read(14'h0002, data);
@@ -286,8 +292,8 @@
              ready_from, valid_from, ack_from);
 `ifdef NETLIST
     flop_census("end");
-    $display("DATA %0d transfer cycles, %0d unknown", data_checked, data_unknown);
 `endif
+    $display("DATA %0d transfer cycles, %0d unknown", data_checked, data_unknown);
     $display("CHECKED %0d cycles, %0d unknown", checked, unknown);
     if (unknown == 0 && data_unknown == 0 && timeouts == 0) begin
       $display("FOUR STATE PASS");
