--- a/tb/tania_xeq_tb.sv
+++ b/tb/tania_xeq_tb.sv
@@ -92,6 +92,9 @@
   int          resets_seen;
   int          reset_edge_inputs;
   int          reset_edge_outputs;
+  int          limit_seen [2][2][LIMIT_CASES];
+  int          readback_bits [2][4];
+  int          readback_codes [2][2];
 
   // ---------------------------------------------------------------
   // failures
@@ -137,9 +140,102 @@
       fail(lane, $sformatf("beat %0d, %s: expected data %h user %b last %b, got data %h user %b last %b",
                            beats_checked[lane], describe(beat), beat.data, beat.user, beat.last,
                            m_tdata[lane], m_tuser[lane], m_tlast[lane]));
+    else if (beat.well < 0 && beat.subtile >= 0)
+      count_readback(lane);
+    if (beat.well >= 0)
+      check_limit_result(lane, beat);
+    else if (beat.subtile >= 0)
+      check_limit_readback(lane, beat);
     beats_checked[lane]++;
   endfunction
 
+  // A result of a limit case is also held to the program's plan, so that a
+  // flag fault shared by the model and the RTL cannot pass.
+  function automatic void check_limit_result(int lane, xeq_beat_t beat);
+    channel_pair_t planned;
+    int            sums [2];
+    int            value;
+    int            index;
+    int            got;
+    logic          flag;
+
+    if (!stimulus[lane].limit_planned ||
+        (beat.subtile != LIMIT_SUBTILE && beat.subtile != LIMIT_SUBTILE + 1))
+      return;
+    if (stimulus[lane].limit_plan.size() == 0) begin
+      fail(lane, $sformatf("bench: %s of a limit set was not planned", describe(beat)));
+      return;
+    end
+    planned = stimulus[lane].limit_plan.pop_front();
+    sums = '{planned.a, planned.b};
+    for (int channel = 0; channel < 2; channel++) begin
+      value = (sums[channel] > 8191) ? 8191 : (sums[channel] < -8192) ? -8192 : sums[channel];
+      got = signed14(m_tdata[lane][14 * channel +: 14]);
+      flag = m_tdata[lane][30 + channel];
+      if (got != value || flag !== (value == 8191 || value == -8192)) begin
+        fail(lane, $sformatf("bench: %s, channel %s is %0d with flag %b, planned %0d from %0d",
+                             describe(beat), channel ? "B" : "A", got, flag, value, sums[channel]));
+        continue;
+      end
+      index = limit_case(sums[channel]);
+      if (index >= 0)
+        limit_seen[lane][channel][index]++;
+    end
+  endfunction
+
+  function automatic void check_limit_readback(int lane, xeq_beat_t beat);
+    logic [31:0] written;
+
+    if (!stimulus[lane].limit_planned || beat.subtile < LIMIT_SUBTILE || beat.subtile > LIMIT_SUBTILE + 2)
+      return;
+    if (stimulus[lane].limit_words.size() == 0) begin
+      fail(lane, $sformatf("bench: %s of a limit set was not planned", describe(beat)));
+      return;
+    end
+    written = stimulus[lane].limit_words.pop_front();
+    if (m_tdata[lane] !== written)
+      fail(lane, $sformatf("bench: %s is %h, written as %h", describe(beat), m_tdata[lane], written));
+  endfunction
+
+  function automatic void count_readback(int lane);
+    logic [31:0] data;
+    data = m_tdata[lane];
+    readback_bits[lane][data[31:30]]++;
+    if (!data[30] && (data[13:0] == 14'h1fff || data[13:0] == 14'h2000))
+      readback_codes[lane][0]++;
+    if (!data[31] && (data[27:14] == 14'h1fff || data[27:14] == 14'h2000))
+      readback_codes[lane][1]++;
+  endfunction
+
+  function automatic void check_limit_cases(int lane);
+    string counts;
+
+    if (stimulus[lane].limit_plan.size() != 0)
+      fail(lane, $sformatf("bench: %0d planned limit results never came", stimulus[lane].limit_plan.size()));
+    if (stimulus[lane].limit_words.size() != 0)
+      fail(lane, $sformatf("bench: %0d planned readback words never came", stimulus[lane].limit_words.size()));
+    for (int channel = 0; channel < 2; channel++) begin
+      counts = "";
+      for (int index = 0; index < LIMIT_CASES; index++) begin
+        counts = {counts, $sformatf(" %0d", limit_seen[lane][channel][index])};
+        if (limit_seen[lane][channel][index] == 0)
+          fail(lane, $sformatf("bench: channel %s never %s", channel ? "B" : "A", limit_case_name(index)));
+      end
+      $display("lane %0d: channel %s limit cases%s", lane, channel ? "B" : "A", counts);
+    end
+
+    for (int bits = 1; bits < 4; bits++)
+      if (readback_bits[lane][bits] == 0)
+        fail(lane, $sformatf("bench: no readback with bits 31:30 at %b", 2'(bits)));
+    for (int channel = 0; channel < 2; channel++)
+      if (readback_codes[lane][channel] == 0)
+        fail(lane, $sformatf("bench: no readback with a limit code in channel %s and its flag bit low",
+                             channel ? "B" : "A"));
+    $display("lane %0d: readbacks with bits 31:30 at 01, 10, 11: %0d %0d %0d, with a limit code: %0d %0d",
+             lane, readback_bits[lane][1], readback_bits[lane][2], readback_bits[lane][3],
+             readback_codes[lane][0], readback_codes[lane][1]);
+  endfunction
+
   // ---------------------------------------------------------------
   // clock
 
@@ -586,9 +682,11 @@
     for (int lane = 0; lane < 2; lane++) begin
       stimulus[lane].random_ready(900, 0, 1, 1);
       stimulus[lane].saturation_program();
+      stimulus[lane].limit_program();
     end
     wait_drained();
     for (int lane = 0; lane < 2; lane++) begin
+      check_limit_cases(lane);
       if (model[lane].output_high == 0 || model[lane].output_low == 0)
         fail(lane, "bench: output saturation not reached");
       if (model[lane].accumulator_high == 0 || model[lane].accumulator_low == 0)
@@ -645,6 +743,10 @@
       last_well_cycle[lane] = 0;
       beats_checked[lane] = 0;
       beats_dropped[lane] = 0;
+      readback_bits[lane] = '{default: 0};
+      readback_codes[lane] = '{default: 0};
+      for (int channel = 0; channel < 2; channel++)
+        limit_seen[lane][channel] = '{default: 0};
     end
 
     // reset at power-on
--- a/tb/xeq_stimulus_pkg.sv
+++ b/tb/xeq_stimulus_pkg.sv
@@ -18,6 +18,50 @@
   localparam int INTENSITY_LARGE    = 1;
   localparam int INTENSITY_ROUNDING = 2;
 
+  // limit flag cases
+  // Subtile 40 weighs taps 0 to 2 by +1.0 on channel A and by -1.0 on channel B, and
+  // subtile 41 the other way round. Set 42 is only written and read back.
+  localparam int LIMIT_SUBTILE = 40;
+
+  localparam int LIMIT_AT_HIGH      = 0;
+  localparam int LIMIT_AT_LOW       = 1;
+  localparam int LIMIT_CLIPPED_HIGH = 2;
+  localparam int LIMIT_CLIPPED_LOW  = 3;
+  localparam int LIMIT_BELOW_HIGH   = 4;
+  localparam int LIMIT_ABOVE_LOW    = 5;
+  localparam int LIMIT_CASES        = 6;
+
+  typedef struct packed {
+    int a;
+    int b;
+  } channel_pair_t;
+
+  // case of a corrected value before saturation, or -1
+  function automatic int limit_case(int value);
+    if (value > 8191)
+      return LIMIT_CLIPPED_HIGH;
+    if (value < -8192)
+      return LIMIT_CLIPPED_LOW;
+    case (value)
+      8191:    return LIMIT_AT_HIGH;
+      -8192:   return LIMIT_AT_LOW;
+      8190:    return LIMIT_BELOW_HIGH;
+      -8191:   return LIMIT_ABOVE_LOW;
+      default: return -1;
+    endcase
+  endfunction
+
+  function automatic string limit_case_name(int index);
+    case (index)
+      LIMIT_AT_HIGH:      return "8191 exactly";
+      LIMIT_AT_LOW:       return "-8192 exactly";
+      LIMIT_CLIPPED_HIGH: return "clipped to 8191";
+      LIMIT_CLIPPED_LOW:  return "clipped to -8192";
+      LIMIT_BELOW_HIGH:   return "8190";
+      default:            return "-8191";
+    endcase
+  endfunction
+
   // xorshift generator, so that runs repeat whatever the simulator seeds
   class xeq_random;
     int unsigned state;
@@ -93,6 +137,12 @@
     // status words that the program means to provoke
     int          intended_status [$];
 
+    // corrected values of the limit cases before saturation, in processing order,
+    // and the readback words of their sets
+    bit            limit_planned;
+    channel_pair_t limit_plan [$];
+    logic [31:0]   limit_words [$];
+
     function new(int lane_number, int seed);
       lane = lane_number;
       random = new(seed, lane);
@@ -115,6 +165,7 @@
       set_packets_only = 1'b0;
       wells_pushed = 0;
       frame_index = 0;
+      limit_planned = 1'b0;
       subtile_mode = SUBTILE_RUNS;
       subtile_pool = '{0};
       subtile_run_min = 64;
@@ -1000,6 +1051,82 @@
       push_read_status();
     endfunction
 
+    // Corrected values at, next to and beyond both limits on each channel, and
+    // readbacks whose bits 31:30 or limit codes could pass for flags.
+    function void limit_program();
+      int sets [3][ACCUMULATORS];
+      int rise_a [4];
+      int rise_b [4];
+      int a [16];
+      int b [16];
+      int sign;
+      channel_pair_t planned;
+
+      // sets 40 and 41, frozen
+      for (int set = 0; set < 2; set++) begin
+        sign = (set == 0) ? 1 : -1;
+        for (int i = 0; i < ACCUMULATORS; i++)
+          sets[set][i] = (i % 7 < 3) ? ((i < 7) ? sign : -sign) * IDENTITY : 0;
+        push_write_set(LIMIT_SUBTILE + set, sets[set]);
+        push_freeze(LIMIT_SUBTILE + set, 1'b1);
+      end
+
+      // A group of wells 4095, 4095, k, 0 sums to 8190 at its first well and
+      // to 8190 + k at its second, where the well and both row neighbours count.
+      rise_a = '{1, 2, 3, 4095};
+      rise_b = '{2, 1, 4095, 3};
+      for (int column = 0; column < 16; column++) begin
+        case (column % 4)
+          0, 1: begin
+            a[column] = 4095;
+            b[column] = 4095;
+          end
+          2: begin
+            a[column] = rise_a[column / 4];
+            b[column] = rise_b[column / 4];
+          end
+          default: begin
+            a[column] = 0;
+            b[column] = 0;
+          end
+        endcase
+      end
+
+      // row 0 on set 40, row 1 on set 41
+      limit_planned = 1'b1;
+      for (int row = 0; row < 2; row++) begin
+        sign = (row == 0) ? 1 : -1;
+        for (int column = 0; column < 16; column++) begin
+          push_well(a[column], b[column], LIMIT_SUBTILE + row, row == 0 && column == 0, column == 15);
+          planned.a = sign * row_sum(a, column);
+          planned.b = -sign * row_sum(b, column);
+          limit_plan.push_back(planned);
+        end
+      end
+      push_flush();
+
+      // readback codes: 13:0 or 27:14 at a limit with bits 31:30 clear or
+      // partly set, and bits 31:30 at 01, 10 and 11
+      sets[2] = '{8191, 0, -8192, 2047, -8192, -14337, 0, 16384,
+                  8191, -32768, -16384, 18431, -1, -16385};
+      push_write_set(LIMIT_SUBTILE + 2, sets[2]);
+      for (int set = 2; set >= 0; set--) begin
+        push_read_set(LIMIT_SUBTILE + set);
+        for (int beat = 0; beat < 7; beat++)
+          limit_words.push_back({sets[set][2 * beat + 1][15:0], sets[set][2 * beat][15:0]});
+      end
+    endfunction
+
+    function int row_sum(int values [16], int column);
+      int sum;
+      sum = values[column];
+      if (column > 0)
+        sum += values[column - 1];
+      if (column < 15)
+        sum += values[column + 1];
+      return sum;
+    endfunction
+
   endclass
 
 endpackage
