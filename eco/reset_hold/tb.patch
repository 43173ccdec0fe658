--- a/tb/tania_xeq_tb.sv
+++ b/tb/tania_xeq_tb.sv
@@ -62,6 +62,8 @@
   int          cycle_limit;
   int          progress_limit;
 
+  localparam int PRESET_CYCLES = 64;
+
   // lane models and programs
   xeq_model         model [2];
   xeq_lane_stimulus stimulus [2];
@@ -73,6 +75,9 @@
   bit          power_on;
   bit          recovering [2];
   int          ready_delay [2];
+  int          since_assert;
+  int          first_beats [2];
+  int          last_beat_cycle [2];
   int          last_progress;
   bit          idle_window;
   bit          quiet_window;
@@ -174,6 +179,7 @@
       reset_edges = reset_edges + 1;
       since_reset = 0;
     end
+    since_assert = (reset_edges == 1) ? 0 : since_assert + 1;
 
     for (int lane = 0; lane < 2; lane++) begin
       input_transfer = s_tvalid[lane] && s_tready[lane] === 1'b1;
@@ -181,28 +187,38 @@
       if (input_transfer || output_transfer)
         last_progress = cycle;
 
-      // handshakes held low in reset from edge k+2
-      if (!rst_n && reset_edges >= 3) begin
-        if (s_tready[lane] !== 1'b0)
-          fail(lane, $sformatf("s_axis_tready is %b at reset edge k+%0d", s_tready[lane], reset_edges - 1));
-        if (m_tvalid[lane] !== 1'b0)
-          fail(lane, $sformatf("m_axis_tvalid is %b at reset edge k+%0d", m_tvalid[lane], reset_edges - 1));
-      end
-
-      // input ready within 80 cycles of reset
-      if (!rst_n) begin
-        recovering[lane] = 1'b1;
-      end else if (recovering[lane]) begin
-        if (s_tready[lane] === 1'b1) begin
+      // handshakes low from edge k+2 until the preset is done, input ready within 80 cycles
+      // The preset takes 64 cycles once rst_n is high, so a ready seen any sooner
+      // comes from the lane's state before the reset, whatever the reset's length.
+      if (recovering[lane] && since_assert >= 2) begin
+        if (rst_n && since_reset - 1 >= PRESET_CYCLES && s_tready[lane] === 1'b1) begin
           recovering[lane] = 1'b0;
           ready_delay[lane] = since_reset - 1;
           if (since_reset - 1 > 80)
             fail(lane, $sformatf("s_axis_tready rose %0d cycles after reset", since_reset - 1));
-        end else if (since_reset - 1 > 80) begin
+
+          // first beat, offered through the preset, taken at once
+          if (resets_seen > 0 && stimulus[lane].source.size() > 0) begin
+            if (input_transfer)
+              first_beats[lane]++;
+            else
+              fail(lane, $sformatf("no input beat taken at edge k+%0d, the first with s_axis_tready high after reset",
+                                   since_assert));
+          end
+        end else if (s_tready[lane] !== 1'b0) begin
+          fail(lane, $sformatf("s_axis_tready is %b at edge k+%0d, %s", s_tready[lane], since_assert,
+                               rst_n ? $sformatf("%0d cycles after reset, before the preset is done", since_reset - 1)
+                                     : "in reset"));
+        end else if (rst_n && since_reset - 1 > 80) begin
           recovering[lane] = 1'b0;
           fail(lane, "s_axis_tready not raised within 80 cycles of reset");
         end
+        if (m_tvalid[lane] !== 1'b0)
+          fail(lane, $sformatf("m_axis_tvalid is %b at edge k+%0d, before s_axis_tready rose after reset",
+                               m_tvalid[lane], since_assert));
       end
+      if (!rst_n)
+        recovering[lane] = 1'b1;
 
       // output beat held until taken
       if (holding[lane] && (rst_n || reset_edges == 1)) begin
@@ -214,7 +230,7 @@
                                held_data[lane], held_user[lane], held_last[lane],
                                m_tdata[lane], m_tuser[lane], m_tlast[lane]));
       end
-      holding[lane] = rst_n && !power_on && m_tvalid[lane] === 1'b1 && !m_tready[lane];
+      holding[lane] = rst_n && !power_on && since_assert != 1 && m_tvalid[lane] === 1'b1 && !m_tready[lane];
       held_data[lane] = m_tdata[lane];
       held_user[lane] = m_tuser[lane];
       held_last[lane] = m_tlast[lane];
@@ -228,13 +244,14 @@
       // output beats against the model, also at edges k and k+1
       if (output_transfer && !power_on && (rst_n || reset_edges <= 2)) begin
         compare(lane);
-        if (!rst_n)
+        last_beat_cycle[lane] = cycle;
+        if (since_assert <= 1)
           reset_edge_outputs++;
       end
 
       // input beats into the model, except those taken at edges k and k+1
       if (input_transfer) begin
-        if (rst_n) begin
+        if (rst_n && since_assert >= 2) begin
           model[lane].put(s_tdata[lane], s_tuser[lane], s_tlast[lane]);
           beats_accepted[lane]++;
           if (!s_tuser[lane][1]) begin
@@ -288,7 +305,7 @@
     end
 
     // the lanes clear after edge k+1
-    if (!rst_n && reset_edges == 2) begin
+    if (since_assert == 1) begin
       for (int lane = 0; lane < 2; lane++) begin
         beats_dropped[lane] += model[lane].expected.size();
         model[lane].reset();
@@ -348,6 +365,41 @@
     @(negedge clk);
   endtask
 
+  // A reset of one or two cycles. The programs are cleared once edge k+1 has
+  // passed, and the caller offers the next one with offer_next.
+  task automatic brief_reset(int length);
+    rst_n = 1'b0;
+    repeat (length) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (2 - length) @(negedge clk);
+    for (int lane = 0; lane < 2; lane++) begin
+      stimulus[lane].source.delete();
+      stimulus[lane].subtile_plan.delete();
+    end
+  endtask
+
+  // The driver would keep a beat of the old program on the input until it is
+  // taken, so the first beat of the new one is put there before edge k+2.
+  function automatic void offer_next();
+    for (int lane = 0; lane < 2; lane++) begin
+      gap_loaded[lane] = 1'b1;
+      gap_left[lane] = 0;
+      s_tvalid[lane] = stimulus[lane].source.size() > 0;
+      if (s_tvalid[lane]) begin
+        s_tdata[lane] = stimulus[lane].source[0].data;
+        s_tuser[lane] = stimulus[lane].source[0].user;
+        s_tlast[lane] = stimulus[lane].source[0].last;
+      end
+    end
+  endfunction
+
+  function automatic bit results_waiting();
+    for (int lane = 0; lane < 2; lane++)
+      if (m_tvalid[lane] !== 1'b1 || model[lane].expected.size() < 4)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   task automatic finish_run();
     wait_drained();
     quiet_window = 1'b1;
@@ -552,14 +604,101 @@
       stimulus[lane].reset_program(stimulus[lane].wells_pushed + 300, 1'b1);
     end_reset(2);
 
+    // one and two cycles, idle or with results waiting, the output ready or stalled
+    for (int length = 1; length <= 2; length++)
+      for (int busy = 0; busy < 2; busy++)
+        for (int stalled = 0; stalled < 2; stalled++)
+          run_brief_reset(length, busy, stalled);
+
     wait_drained();
+    check_latency();
     $display("%0d input beats discarded and %0d output beats checked at reset edges k and k+1",
              reset_edge_inputs, reset_edge_outputs);
-    if (resets_seen != 4)
-      fail(0, $sformatf("bench: %0d resets seen, 4 planned", resets_seen));
+    if (resets_seen != 12)
+      fail(0, $sformatf("bench: %0d resets seen, 12 planned", resets_seen));
+
+    // The fourth reset comes during the third one's preset, so its ready never rises.
+    for (int lane = 0; lane < 2; lane++) begin
+      $display("lane %0d: %0d beats taken in the first cycle of s_axis_tready after a reset", lane, first_beats[lane]);
+      if (first_beats[lane] != resets_seen - 1)
+        fail(lane, $sformatf("bench: %0d beats taken in the first ready cycle after a reset, %0d planned",
+                             first_beats[lane], resets_seen - 1));
+    end
     finish_run();
   endtask
 
+  task automatic run_brief_reset(int length, bit busy, bit stalled);
+    if (busy)
+      wait_wells(0, wells_accepted[0] + 150);
+    else
+      wait_drained();
+    for (int lane = 0; lane < 2; lane++)
+      stimulus[lane].ready_force = !stalled;
+    wait_cycles(stalled ? 40 : 10);
+
+    // results on their way out of both lanes
+    if (busy) begin
+      repeat (200) begin
+        if (results_waiting())
+          break;
+        @(negedge clk);
+      end
+      if (!results_waiting())
+        fail(0, "bench: no results waiting for the reset");
+    end
+
+    brief_reset(length);
+    for (int lane = 0; lane < 2; lane++)
+      stimulus[lane].reset_program(stimulus[lane].wells_pushed + 300, 1'b1);
+    offer_next();
+    wait_cycles(10);
+    for (int lane = 0; lane < 2; lane++)
+      stimulus[lane].ready_force = -1;
+  endtask
+
+  // Rows 0 and 1 of one subtile and well (2, 0), then, once all is out, well
+  // (2, 1) alone, which completes well (1, 0) with its set in a bank.
+  task automatic check_latency();
+    int wells [2];
+    int beats [2];
+    int appended [2];
+    int latency;
+
+    for (int lane = 0; lane < 2; lane++) begin
+      stimulus[lane].ready_force = 1;
+      stimulus[lane].input_gaps(0, 1);
+      for (int row = 0; row < 2; row++)
+        for (int column = 0; column < 16; column++)
+          stimulus[lane].push_random_well(9 + lane, row == 0 && column == 0, column == 15);
+      stimulus[lane].push_random_well(9 + lane, 1'b0, 1'b0);
+    end
+    wait_drained();
+    wait_cycles(20);
+
+    for (int lane = 0; lane < 2; lane++) begin
+      wells[lane] = wells_accepted[lane];
+      beats[lane] = beats_checked[lane];
+      appended[lane] = model[lane].beats_appended;
+      stimulus[lane].push_random_well(9 + lane, 1'b0, 1'b0);
+    end
+    for (int lane = 0; lane < 2; lane++)
+      while (beats_checked[lane] == beats[lane])
+        @(negedge clk);
+    wait_cycles(20);
+
+    for (int lane = 0; lane < 2; lane++) begin
+      latency = last_beat_cycle[lane] - last_well_cycle[lane];
+      $display("lane %0d: result of well (1, 0) %0d cycles after the beat that completed it", lane, latency);
+      if (wells_accepted[lane] != wells[lane] + 1 || model[lane].beats_appended != appended[lane] + 1 ||
+          beats_checked[lane] != beats[lane] + 1)
+        fail(lane, "bench: the latency well was not alone");
+      else if (latency != 13)
+        fail(lane, $sformatf("result of well (1, 0) left %0d cycles after the beat that completed it, 13 expected",
+                             latency));
+      stimulus[lane].push_flush();
+    end
+  endtask
+
   task automatic run_malformed();
     cycle_limit = 30000;
     for (int lane = 0; lane < 2; lane++) begin
@@ -616,6 +755,7 @@
     progress_limit = 4000;
     reset_edges = 0;
     since_reset = 0;
+    since_assert = 0;
     power_on = 1'b1;
     last_progress = 0;
     idle_window = 1'b0;
@@ -633,6 +773,8 @@
       m_tready[lane] = 1'b1;
       recovering[lane] = 1'b0;
       ready_delay[lane] = 0;
+      first_beats[lane] = 0;
+      last_beat_cycle[lane] = 0;
       holding[lane] = 1'b0;
       held_data[lane] = '0;
       held_user[lane] = '0;
