--- a/design.json
+++ b/design.json
@@ -40,17 +40,17 @@
   ],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
   "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
-  "bench": {"top": "chub_cde_tb", "files": ["tb/chub_cde_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
-            "plusargs": ["+test=workload",
-                         "+test=fullscale",
+  "bench": {"top": "chub_cde_tb", "files": ["tb/chub_cde_tb.sv"], "inc": ["tb"], "data": ["tests/cases"], "seconds": 40,
+            "plusargs": ["+test=workload +case=peak_reset",
+                         "+test=fullscale +then=peak_extreme",
                          "+test=saturation",
                          "+test=rotation",
-                         "+test=p3",
-                         "+test=backpressure",
-                         "+test=collisions",
+                         "+test=p3 +then=peak_shift",
+                         "+test=backpressure +then=peak_narrow",
+                         "+test=collisions +then=peak_limit",
                          "+test=reset_scan",
-                         "+test=reset_access",
-                         "+test=reset_access +seed=2",
+                         "+test=reset_access +then=peak_resets",
+                         "+test=reset_access +seed=2 +then=peak_registers",
                          "+test=reset_reg",
                          "+test=test_mode"]},
   "spec": "doc/spec.rst",
--- a/tb/chub_cde_final_runs.sv
+++ b/tb/chub_cde_final_runs.sv
@@ -0,0 +1,329 @@
+  // FINAL REVISION RUNS
+  // Sign-off takes twelve runs at most and the base fills them, so each of
+  // these follows a base run in the same simulation, chosen by +then. A run
+  // with a case follows a base run that loaded the same trials, because a
+  // full load takes most of a run's time.
+  localparam logic [31:0] PEAK_OUTER_RESET = 32'h0000_0000;
+
+  string then_name = "";
+  logic [31:0] case_taps [2];
+  logic [31:0] held_trials [TRIAL_WORDS];
+  int tap_points = 8;
+
+  function automatic logic [31:0] tap_pattern(input logic [31:0] avoid);
+    logic [31:0] value = random_next();
+    if ((value & PEAK_FIELDS) == (avoid & PEAK_FIELDS))
+      value = value ^ 32'h0000_0041;
+    return value;
+  endfunction
+
+  task automatic expect_final_identity();
+    logic [31:0] id;
+    reg_read(ADDR_ID, id);
+    if (id != ID_FINAL)
+      fail($sformatf("ID reads %08h, expected %08h for the run %s", id, ID_FINAL, then_name));
+    final_revision = 1'b1;
+  endtask
+
+  task automatic expect_taps(input logic [31:0] main, input logic [31:0] outer, input string when);
+    reg_expect(ADDR_PEAK_MAIN, main & PEAK_FIELDS, '1, {"PEAK_MAIN ", when});
+    reg_expect(ADDR_PEAK_OUTER, outer & PEAK_FIELDS, '1, {"PEAK_OUTER ", when});
+  endtask
+
+  task automatic write_taps(input logic [31:0] main, input logic [31:0] outer);
+    reg_write(ADDR_PEAK_MAIN, main);
+    reg_write(ADDR_PEAK_OUTER, outer);
+    peak_main_value = main & PEAK_FIELDS;
+    peak_outer_value = outer & PEAK_FIELDS;
+  endtask
+
+  // CASE CHANGE
+  // The base run leaves its own trials in the stores, so only the words that
+  // the new case changes are written.
+  task automatic take_case(input string name);
+    string path;
+    int changed = 0;
+    for (int i = 0; i < TRIAL_WORDS; i++)
+      held_trials[i] = trial_words[i];
+    case_name = name;
+    load_case();
+    path = {"tests/cases/", case_name, "/peak.hex"};
+    if (count_lines(path) != 2)
+      abort({"cannot read two taps from ", path});
+    $readmemh(path, case_taps);
+    for (int i = 0; i < TRIAL_WORDS; i++) begin
+      if (trial_words[i] != held_trials[i]) begin
+        reg_write(ADDR_TRIAL + 14'(i), trial_words[i]);
+        changed++;
+      end
+    end
+    $display("case %s: taps %02h and %02h, %0d trial words written", case_name,
+             case_taps[0][7:0], case_taps[1][7:0], changed);
+    check_trial_rows(4);
+  endtask
+
+  // DONE of the base run's scan stays set through the capture.
+  task automatic capture_after_scan();
+    capture_mode = 0;
+    arm_capture();
+    capture_mode = 1;
+    wait_capture(BEATS);
+    wait_clk(2);
+    capture_mode = 0;
+    reg_expect(ADDR_STATUS, SNAPSHOT | DONE, ~ARMED, "STATUS after capture");
+  endtask
+
+  // The taps are the last accesses before START, so a scan that took them a
+  // few cycles late would still show.
+  task automatic prepare_peak_scan();
+    write_case_regs();
+    capture_after_scan();
+    write_taps(case_taps[0], case_taps[1]);
+  endtask
+
+  task automatic finish_peak_scan(input string label);
+    longint cycles = last_beat_cycle - start_cycle;
+    wait_clk(4);
+    check_best();
+    check_results(16);
+    expect_taps(case_taps[0], case_taps[1], "after the scan");
+    $display("%s scan: %0d cycles", label, cycles);
+    if (cycles > SCAN_LIMIT)
+      fail($sformatf("scan takes %0d cycles, limit %0d", cycles, SCAN_LIMIT));
+  endtask
+
+  // TAP WRITES DURING A SCAN
+  // Every write is acknowledged and ignored. The first comes straight after
+  // START, and one is in flight as reg_rst_n falls.
+  task automatic busy_tap_writes();
+    logic [31:0] data;
+    bit acked;
+    int drop_edge;
+    reg_write(ADDR_PEAK_MAIN, PEAK_MAIN_RESET);
+    reg_write(ADDR_PEAK_OUTER, PEAK_OUTER_RESET);
+    expect_taps(case_taps[0], case_taps[1], "after reset values written during the scan");
+    reg_expect(ADDR_STATUS, SNAPSHOT | BUSY, ~ARMED, "STATUS after tap writes during the scan");
+
+    for (int n = 0; n < tap_points; n++) begin
+      wait_clk(500 + random_below(2500));
+      reg_write(n % 2 == 0 ? ADDR_PEAK_MAIN : ADDR_PEAK_OUTER, tap_pattern(case_taps[n % 2]));
+      expect_taps(case_taps[0], case_taps[1], $sformatf("after write %0d during the scan", n));
+    end
+
+    // reg_rst_n, once with the request dropped in the reset and once kept
+    for (int keep = 0; keep < 2; keep++) begin
+      drop_edge = 1 + random_below(RESET_EDGES);
+      reg_raise(1'b1, keep == 0 ? ADDR_PEAK_MAIN : ADDR_PEAK_OUTER, tap_pattern(case_taps[keep]));
+      #(1.3 + random_below(30));
+      reg_rst_n = 1'b0;
+      for (int edge_count = 1; edge_count <= reset_edges + 1; edge_count++) begin
+        @(posedge reg_clk);
+        if (keep == 0 && edge_count == drop_edge) begin
+          #(REG_DRIVE);
+          reg_req = 1'b0;
+        end
+      end
+      #(REG_DRIVE + random_below(8));
+      reg_rst_n = 1'b1;
+      if (keep == 1) begin
+        reg_wait_ack(data, acked);
+        if (!acked)
+          abort("tap write held through reg_rst_n during the scan is never served");
+        reg_lower();
+        reg_wait_release();
+      end
+      expect_taps(case_taps[0], case_taps[1], "after reg_rst_n during the scan");
+    end
+    reg_expect(ADDR_STATUS, SNAPSHOT | BUSY, ~ARMED, "STATUS after the last tap write");
+  endtask
+
+  // RUNS
+  task automatic run_peak_narrow();
+    take_case("peak_narrow");
+    prepare_peak_scan();
+    full_results = 1'b1;
+    start_scan();
+    busy_tap_writes();
+    wait_handoff();
+    finish_peak_scan("narrowed channel");
+    write_taps(PEAK_MAIN_RESET, PEAK_OUTER_RESET);
+    expect_taps(PEAK_MAIN_RESET, PEAK_OUTER_RESET, "written after the scan");
+  endtask
+
+  task automatic run_peak_case(input string name, input string label);
+    take_case(name);
+    prepare_peak_scan();
+    full_results = 1'b1;
+    start_scan();
+    wait_handoff();
+    finish_peak_scan(label);
+  endtask
+
+  // Every bit of each tap register alone, with the other register holding
+  // the complement, then the extremes and random pairs. Writes to ID, to the
+  // other registers and to unlisted addresses that share the low bits of
+  // PEAK_* must leave both taps.
+  task automatic run_peak_registers();
+    logic [31:0] pattern;
+    expect_taps(PEAK_MAIN_RESET, PEAK_OUTER_RESET, "after the base run");
+    for (int b = 0; b < 32; b++) begin
+      pattern = 32'h1 << b;
+      write_taps(pattern, ~pattern);
+      expect_taps(pattern, ~pattern, $sformatf("with bit %0d", b));
+      write_taps(~pattern, pattern);
+      expect_taps(~pattern, pattern, $sformatf("without bit %0d", b));
+    end
+    write_taps(32'hFFFF_FF7F, 32'h0000_0080);
+    expect_taps(32'h7F, 32'h80, "at the extremes");
+    write_taps(32'hFFFF_FF00, 32'hFFFF_FF00);
+    expect_taps('0, '0, "with bits 31:8 set");
+    for (int n = 0; n < tap_points; n++) begin
+      write_taps(random_next(), random_next());
+      expect_taps(peak_main_value, peak_outer_value, $sformatf("random pair %0d", n));
+    end
+
+    reg_write(ADDR_ID, 32'h0);
+    config_value = config_pattern() & CONFIG_FIELDS;
+    radius_value = 32'h0000_2468;
+    reg_write(ADDR_CONFIG, config_value);
+    reg_write(ADDR_RADIUS, radius_value);
+    reg_write(ADDR_BEST, 32'hFFFF_FFFF);
+    reg_write(14'h0018, 32'hFFFF_FFFF);
+    reg_write(14'h0108, 32'hFFFF_FFFF);
+    reg_write(14'h0808, 32'hFFFF_FFFF);
+    reg_write(14'h0F09, 32'hFFFF_FFFF);
+    reg_expect(14'h0018, '0, '1, "unlisted 0018");
+    reg_expect(14'h0108, '0, '1, "unlisted 0108");
+    reg_expect(14'h0808, '0, '1, "unlisted 0808");
+    reg_expect(14'h0F09, '0, '1, "unlisted 0F09");
+    reg_expect(ADDR_ID, ID_FINAL, '1, "ID after writes");
+    reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG after tap writes");
+    reg_expect(ADDR_RADIUS, radius_value, '1, "RADIUS after tap writes");
+    expect_taps(peak_main_value, peak_outer_value, "after writes to other addresses");
+  endtask
+
+  // rst_n falls a set time after a PEAK_OUTER write is raised, in the same
+  // scenes as the base. The write is left written or at reset, and written
+  // when it was requested during the reset. The old value is neither.
+  task automatic peak_clk_reset_in_write(input real offset, input int scene);
+    logic [31:0] written = tap_pattern(PEAK_OUTER_RESET);
+    logic [31:0] data;
+    bit acked;
+    write_taps(tap_pattern(PEAK_MAIN_RESET), (~written & 32'h0000_007F) | 32'h0000_0001);
+    enter_scene(scene);
+    if (offset < 0.0) begin
+      clk_reset_request(0.0, RESET_EDGES + 60 + random_below(8));
+      #(-offset);
+      reg_raise(1'b1, ADDR_PEAK_OUTER, written);
+    end else begin
+      reg_raise(1'b1, ADDR_PEAK_OUTER, written);
+      clk_reset_request(offset, RESET_EDGES + random_below(3));
+    end
+    reg_wait_ack(data, acked);
+    if (!acked)
+      abort($sformatf("tap write in flight at rst_n is never acknowledged (offset %.2f ns)", offset));
+    reg_lower();
+    reg_wait_release();
+    clk_reset_wait();
+    capture_mode = 0;
+    wait_clk(8);
+    reg_read(ADDR_PEAK_OUTER, data);
+    if (offset < 0.0 && data != (written & PEAK_FIELDS))
+      fail($sformatf("tap write requested during rst_n is lost: PEAK_OUTER %08h", data));
+    else if (data != (written & PEAK_FIELDS) && data != PEAK_OUTER_RESET)
+      fail($sformatf("tap write in flight at rst_n (offset %.2f ns) leaves PEAK_OUTER %08h", offset, data));
+    peak_outer_value = data;
+    reg_expect(ADDR_PEAK_MAIN, PEAK_MAIN_RESET, '1, "PEAK_MAIN after rst_n in a tap write");
+  endtask
+
+  // reg_rst_n falls a set time after a PEAK_MAIN write is raised. A request
+  // kept high is served once after the release. A dropped one may have been
+  // performed, and the next access is raised at the first reg_clk edge after
+  // the release.
+  task automatic peak_reg_reset_in_write(input real offset, input bit keep);
+    logic [31:0] written = tap_pattern(peak_main_value);
+    logic [31:0] previous = peak_main_value;
+    logic [31:0] data;
+    bit acked;
+    int drop_edge = 1 + random_below(RESET_EDGES);
+    reg_raise(1'b1, ADDR_PEAK_MAIN, written);
+    #(offset);
+    reg_rst_n = 1'b0;
+    for (int edge_count = 1; edge_count <= reset_edges + 1; edge_count++) begin
+      @(posedge reg_clk);
+      if (!keep && edge_count == drop_edge) begin
+        #(REG_DRIVE);
+        reg_req = 1'b0;
+      end
+    end
+    #(REG_DRIVE + random_below(8));
+    reg_rst_n = 1'b1;
+    if (keep) begin
+      reg_wait_ack(data, acked);
+      if (!acked)
+        abort($sformatf("tap write held through reg_rst_n is never served (offset %.2f ns)", offset));
+      reg_lower();
+      reg_wait_release();
+    end
+    reg_read(ADDR_PEAK_MAIN, data);
+    if (keep && data != (written & PEAK_FIELDS))
+      fail($sformatf("tap write held through reg_rst_n leaves PEAK_MAIN %08h", data));
+    else if (data != previous && data != (written & PEAK_FIELDS))
+      fail($sformatf("PEAK_MAIN %08h after reg_rst_n in a tap write (offset %.2f ns)", data, offset));
+    peak_main_value = data;
+    reg_expect(ADDR_PEAK_OUTER, peak_outer_value, '1, "PEAK_OUTER after reg_rst_n");
+  endtask
+
+  task automatic run_peak_resets();
+    // rst_n alone
+    for (int i = 0; i < quiet_points; i++) begin
+      write_taps(tap_pattern(PEAK_MAIN_RESET), tap_pattern(PEAK_OUTER_RESET));
+      enter_scene(i % 3);
+      clk_reset_request(0.0, RESET_EDGES + random_below(4));
+      clk_reset_wait();
+      expect_taps(PEAK_MAIN_RESET, PEAK_OUTER_RESET, $sformatf("in the first access after rst_n, scene %0d", i % 3));
+      reg_expect(ADDR_CONFIG, CONFIG_RESET, '1, "CONFIG after rst_n");
+      capture_mode = 0;
+    end
+
+    // rst_n across a tap write
+    for (int i = 0; i < 2 * tap_points; i++)
+      peak_clk_reset_in_write(-12.0 + 6.7 * i, i % 3);
+
+    // reg_rst_n alone
+    for (int i = 0; i < quiet_points; i++) begin
+      write_taps(tap_pattern(peak_main_value), tap_pattern(peak_outer_value));
+      @(posedge reg_clk);
+      #(REG_DRIVE);
+      reg_rst_n = 1'b0;
+      repeat (reset_edges + 1) @(posedge reg_clk);
+      #(REG_DRIVE + random_below(8));
+      reg_rst_n = 1'b1;
+      expect_taps(peak_main_value, peak_outer_value, "in the first access after reg_rst_n");
+    end
+
+    // reg_rst_n across a tap write
+    for (int i = 0; i < tap_points; i++)
+      peak_reg_reset_in_write(1.3 + 4.1 * i, i % 2 == 0);
+  endtask
+
+  // DISPATCH
+  task automatic run_then();
+    if (!$value$plusargs("then=%s", then_name))
+      return;
+    if (then_name != "peak_registers" && then_name != "peak_resets"
+        && (test_name == "reset_access" || test_name == "reset_reg" || test_name == "test_mode"))
+      abort($sformatf("run %s cannot follow %s, which loads no trials", then_name, test_name));
+    test_name = then_name;
+    wait_clk(20);
+    expect_final_identity();
+    case (then_name)
+      "peak_registers": run_peak_registers();
+      "peak_resets": run_peak_resets();
+      "peak_narrow": run_peak_narrow();
+      "peak_limit": run_peak_case("peak_limit", "largest carried gain");
+      "peak_extreme": run_peak_case("peak_extreme", "extreme taps");
+      "peak_shift": run_peak_case("peak_shift", "SHIFT trade");
+      default: abort({"unknown run ", then_name});
+    endcase
+  endtask
--- a/tb/chub_cde_tb.sv
+++ b/tb/chub_cde_tb.sv
@@ -1417,6 +1417,8 @@
     end
   endtask
 
+  `include "chub_cde_final_runs.sv"
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1453,6 +1455,7 @@
       "reset_reg": run_reset_reg();
       default: abort({"unknown test ", test_name});
     endcase
+    run_then();
 
     wait_clk(20);
     if (errors != 0) begin
