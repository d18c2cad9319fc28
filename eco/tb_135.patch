diff -u a/tb/pea_slice_tb.sv b/tb/pea_slice_tb.sv
--- a/tb/pea_slice_tb.sv
+++ b/tb/pea_slice_tb.sv
@@ -1923,12 +1923,78 @@
     rerun_workload("both in traffic");
   endtask
 
-  // Every transfer of a sweep starts at the same point of the 40 ns clock
-  // pattern, so it has the same edges as the undisturbed one.
+  // Every transfer of a sweep starts 1 ns after a pclk falling edge inside a
+  // low half of clk. At 8 ns the clocks repeat every 40 ns with one such
+  // edge, but at 7.4 ns they repeat every 740 ns and the edge meets clk at
+  // 18 phases, so the undisturbed ready edge is kept for each phase.
+  realtime     reference_offset [longint];
+
+  function automatic longint time_ps(realtime value);
+    return longint'(value * 1000.0);
+  endfunction
+
+  // Periods as the clock generators round their half periods
+  function automatic longint clk_ps();
+    return 2 * longint'(clk_period * 500.0);
+  endfunction
+
+  function automatic longint pclk_ps();
+    return 2 * longint'(pclk_period * 500.0);
+  endfunction
+
+  function automatic longint common_period_ps();
+    longint left;
+    longint right;
+    longint rest;
+    left  = clk_ps();
+    right = pclk_ps();
+    while (right != 0) begin
+      rest  = left % right;
+      left  = right;
+      right = rest;
+    end
+    return clk_ps() / left * pclk_ps();
+  endfunction
+
+  // A pclk falling edge at the same time as a clk edge is a race in
+  // simulation, so it never starts a transfer.
+  function automatic bit launch_edge(longint fall_ps);
+    return fall_ps % clk_ps() > 0 && fall_ps % clk_ps() < clk_ps() / 2;
+  endfunction
+
+  function automatic longint launch_phase(realtime launch_time);
+    return time_ps(launch_time) % common_period_ps();
+  endfunction
+
+  // Launch edges in one common period. Over 2 us the references would
+  // stretch the sweeps past their time budget, so such clocks fail the run.
+  function automatic int launch_phases();
+    longint first_fall;
+    int     count;
+    if (common_period_ps() > 2_000_000) begin
+      error($sformatf("clk %0.3f ns and pclk %0.3f ns repeat only every %0.1f ns",
+                      clk_period, pclk_period, common_period_ps() / 1000.0));
+      return 1;
+    end
+    first_fall = time_ps(pclk_phase) + pclk_ps() / 2;
+    count      = 0;
+    for (longint fall = first_fall; fall < first_fall + common_period_ps(); fall += pclk_ps())
+      count += launch_edge(fall);
+    return count;
+  endfunction
+
+  function automatic realtime reference_at(realtime launch_time);
+    if (!reference_offset.exists(launch_phase(launch_time))) begin
+      error($sformatf("no undisturbed transfer at the phase of the launch at %0.1f ns", launch_time));
+      return 0;
+    end
+    return reference_offset[launch_phase(launch_time)];
+  endfunction
+
   task automatic align_launch(output realtime launch_time);
     do
       @(negedge pclk);
-    while (clk !== 1'b0);
+    while (clk !== 1'b0 || !launch_edge(time_ps($realtime)));
     #1;
     launch_time = $realtime;
   endtask
@@ -1954,8 +2020,9 @@
     end_time   = u_apb.end_time;
   endtask
 
-  // Ready edge of an undisturbed transfer against its launch, and the number
-  // of clk cycles that a sweep covers around it
+  // Ready edge of an undisturbed transfer against its launch, at a phase
+  // with no reference yet, and the number of clk cycles that a sweep covers
+  // around it
   task automatic undisturbed_transfer(input  string       what,
                                       input  bit          write,
                                       input  logic [12:0] addr,
@@ -1967,12 +2034,15 @@
     bit          slverr;
     bit          ended;
     realtime     launch_time;
-    align_launch(launch_time);
+    do
+      align_launch(launch_time);
+    while (reference_offset.exists(launch_phase(launch_time)));
     apb_access(write, addr, wdata, rdata, slverr, ended);
     if (!ended || slverr || (!write && rdata !== expected))
       error($sformatf("%s: undisturbed transfer ended %b slverr %b rdata %h", what, ended, slverr, rdata));
     ready_offset = ready_edge(u_apb.end_time) - launch_time;
     span         = int'(ready_offset / clk_period) + 4;
+    reference_offset[launch_phase(launch_time)] = ready_offset;
   endtask
 
   // rst_n falls in each clk cycle of a CONTROL or store write. The reply and
@@ -1988,6 +2058,7 @@
     bit          ended;
     bit          committed;
     int          span;
+    int          phase_span;
     int          word;
     int          refused_count;
     int          committed_count;
@@ -2008,13 +2079,18 @@
 
     old_word = store_pattern(word, 32'h2000);
     new_word = store_pattern(word, 32'h3000);
-    if (use_store) begin
-      prepare_word(word, old_word, new_word, 1'b1);
-      undisturbed_transfer(what, 1'b1, store_high(word), new_word[63:32], '0, ready_offset, span);
-    end else begin
-      undisturbed_transfer(what, 1'b1, ADDR_CONTROL, 32'h0001_0000, '0, ready_offset, span);
-      reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
-    end
+    reference_offset.delete();
+    span = 0;
+    do begin
+      if (use_store) begin
+        prepare_word(word, old_word, new_word, 1'b1);
+        undisturbed_transfer(what, 1'b1, store_high(word), new_word[63:32], '0, ready_offset, phase_span);
+      end else begin
+        undisturbed_transfer(what, 1'b1, ADDR_CONTROL, 32'h0001_0000, '0, ready_offset, phase_span);
+        reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
+      end
+      span = (phase_span > span) ? phase_span : span;
+    end while (reference_offset.num() < launch_phases());
 
     for (int offset = 0; offset <= span; offset++) begin
       step     = $sformatf("%s, offset %0d", what, offset);
@@ -2038,7 +2114,7 @@
           core_reset_release_after(32);
         end
       join
-      check_reset_reply(step, assert_time, setup_time, end_time, launch_time + ready_offset,
+      check_reset_reply(step, assert_time, setup_time, end_time, launch_time + reference_at(launch_time),
                         ended, slverr);
       refused_count += slverr;
       wait_core_ready(what);
@@ -2084,6 +2160,7 @@
     bit          ended;
     bit          answered;
     int          span;
+    int          phase_span;
     int          word;
     int          late_count;
     int          dropped_count;
@@ -2107,9 +2184,14 @@
 
     old_word = store_pattern(word, 32'h6000);
     new_word = store_pattern(word, 32'h7000);
-    prepare_word(word, old_word, new_word, write);
-    undisturbed_transfer(what, write, store_high(word), new_word[63:32], old_word[63:32],
-                         ready_offset, span);
+    reference_offset.delete();
+    span = 0;
+    do begin
+      prepare_word(word, old_word, new_word, write);
+      undisturbed_transfer(what, write, store_high(word), new_word[63:32], old_word[63:32],
+                           ready_offset, phase_span);
+      span = (phase_span > span) ? phase_span : span;
+    end while (reference_offset.num() < launch_phases());
 
     for (int offset = 0; offset <= span; offset++) begin
       step     = $sformatf("%s, offset %0d", what, offset);
@@ -2141,7 +2223,7 @@
         end
       join
 
-      answered = launch_time + ready_offset + pclk_period / 2.0 < assert_time;
+      answered = launch_time + reference_at(launch_time) + pclk_period / 2.0 < assert_time;
       late_count    += setup_time > assert_time;
       dropped_count += setup_time < assert_time && !answered;
       if (setup_time > assert_time) begin
@@ -2303,7 +2385,13 @@
         begin
           @(posedge apb_sel);
           request_time = start_edge($realtime) + pclk_period;
-          #(request_time + delays[pass % 4] - $realtime);
+          assert_time  = request_time + delays[pass % 4];
+
+          // A clk edge at the very time of the assertion is a race in
+          // simulation, so presetn then falls 0.1 ns after that edge.
+          if (same_time(clk_edge(assert_time - 0.05, 1), assert_time))
+            assert_time += 0.1;
+          #(assert_time - $realtime);
           presetn     = 1'b0;
           assert_time = $realtime;
           repeat (8)
@@ -2313,6 +2401,7 @@
           presetn = 1'b1;
         end
       join
+      step   = $sformatf("presetn %0.1f ns after the request, pass %0d", assert_time - request_time, pass);
       effect = clk_edge(request_time, 1) < assert_time;
       effect_count += effect;
       if (ended)
