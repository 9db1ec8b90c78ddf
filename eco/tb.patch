--- a/tb/csched_tb.sv
+++ b/tb/csched_tb.sv
@@ -675,7 +675,7 @@
 
     // progress watchdog
     if (accepted_now != 0 || lanes_now != 0 || !(|susp_valid) || ready_mode == READY_NEVER ||
-        core_in_reset || !enable_allowed || mbist_closed)
+        core_in_reset || !enable_allowed || mbist_closed || !checks_on)
       stall_cycles = 0;
     else
       stall_cycles++;
@@ -3111,6 +3111,95 @@
     drain_and_check();
   endtask
 
+  // Scan shift held over the window of +macro_idle=FROM:TO (ns), which the
+  // SRAM models read too: they fail the run if any SRAM is enabled or clocked
+  // in it, or if any word changes. The registers hold no meaning after shift,
+  // so the port checks and the design's own assertions pause until a bus
+  // reset and a core reset, and traffic must then run again.
+  task automatic run_scan_hold();
+    string window;
+    real from_ns;
+    real to_ns;
+    int ids[$];
+    int hold_cycles;
+    int records_in;
+    int beats_out;
+    if (!$value$plusargs("macro_idle=%s", window) ||
+        $sscanf(window, "%f:%f", from_ns, to_ns) != 2) begin
+      fail("scan_hold needs +macro_idle=FROM:TO, the window in ns that the SRAM models judge");
+      return;
+    end
+    if (to_ns - from_ns < 1700 * clk_period_ns)
+      fail($sformatf("+macro_idle=%s holds scan_en for fewer than 1700 clk cycles", window));
+
+    // traffic through every slice, the launch queue and the descriptor table
+    for (int slice = 0; slice < 4; slice++)
+      for (int local_id = 0; local_id < 8; local_id++)
+        ids.push_back(slice_id(slice, local_id));
+    write_descriptors(ids);
+    write_reg(REG_AGE_LIMIT, 100);
+    set_enable(1);
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    for (int n = 0; n < int'((to_ns - $realtime) / clk_period_ns); n++)
+      for (int port = 0; port < 4; port++)
+        send(port, ids[$urandom_range(ids.size() - 1)]);
+    if ($realtime + 500 * clk_period_ns > from_ns) begin
+      fail($sformatf("+macro_idle=%s starts at %0.3f ns, before 500 cycles of traffic", window,
+                     from_ns));
+      return;
+    end
+    #(from_ns - $realtime);
+
+    // shift, with the suspend and launch ports still driven and the TAP in use
+    $assertoff(0, dut);
+    checks_on = 0;
+    bus_checks_on = 0;
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    hold_cycles = 0;
+    records_in = 0;
+    beats_out = 0;
+    fork
+      while ($realtime + clk_period_ns < to_ns) begin
+        @(posedge clk);
+        hold_cycles++;
+        records_in += popcount4(susp_valid & susp_ready);
+        beats_out += int'(launch_valid === 1'b1 && launch_ready);
+        scan_in <= 8'($urandom);
+      end
+      check_idcode();
+    join
+    if ($realtime > to_ns)
+      fail($sformatf("scan_en stayed high past the window, to %0.3f ns", $realtime));
+    #(to_ns - $realtime);
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    for (int port = 0; port < 4; port++)
+      while (port_queue[port].size() > 1)
+        void'(port_queue[port].pop_back());
+
+    // Both resets, then new traffic. Any descriptor may have been written
+    // between the fall of scan_en and the core reset, so all are written again.
+    bus_reset_request = 1;
+    repeat (4) @(posedge hclk);
+    bus_reset_request = 0;
+    bus_checks_on = 1;
+    core_reset_pulse(6, random_phase(), random_phase());
+    $asserton(0, dut);
+    model.desc_forget(0.0, $realtime);
+    write_descriptors(ids);
+    set_enable(1);
+    write_reg(REG_AGE_LIMIT, 100);
+    for (int n = 0; n < 400; n++)
+      for (int port = 0; port < 4; port++)
+        send(port, ids[$urandom_range(ids.size() - 1)]);
+    drain_and_check();
+    $display("[%0.3f ns] scan_hold: scan_en and test_mode high from %0.3f to %0.3f ns (%0d clk cycles), the window that the SRAM models judge, with %0d records taken, %0d beats launched and IDCODE read through the TAP; after the resets %0d records in and %0d waves out",
+             $realtime, from_ns, to_ns, hold_cycles, records_in, beats_out, model.records,
+             model.waves);
+  endtask
+
   // ------------------------------------------------------------------
   // main
   // ------------------------------------------------------------------
@@ -3118,6 +3207,7 @@
   initial begin
     bit [31:0] value;
     real limit_us;
+    string then_name;
     void'($value$plusargs("test=%s", test_name));
     serial = $urandom;
 
@@ -3165,8 +3255,26 @@
       "reset_ahb": run_reset_ahb();
       "reset_tap": run_reset_tap();
       "reset_random": run_reset_random();
+      "scan_hold": run_scan_hold();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
+
+    // A second test in the same run, since the bench has twelve runs. The
+    // BIST and age tests start from a core reset, as a run of their own does.
+    if ($value$plusargs("then=%s", then_name))
+      case (then_name)
+        "scan_hold": run_scan_hold();
+        "mbist_refuse_end", "mbist_status_done", "age_order", "age_limit_raise": begin
+          core_reset_pulse(8, random_phase(), random_phase());
+          case (then_name)
+            "mbist_refuse_end": run_mbist_refuse_end();
+            "mbist_status_done": run_mbist_status_done();
+            "age_order": run_age_order();
+            default: run_age_limit_raise();
+          endcase
+        end
+        default: fail($sformatf("unknown second test %s", then_name));
+      endcase
     $display("[%0.3f ns] longest wait without a transfer at open ports: %0d cycles; most cycles past the age limit: %0d",
              $realtime, longest_stall, max_wait_over_age);
     finish_bench();
