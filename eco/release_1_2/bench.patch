--- a/tb/rxbf_tb_pkg.sv
+++ b/tb/rxbf_tb_pkg.sv
@@ -38,6 +38,8 @@
   localparam logic [2:0] STATUS_WINDOW = 3'b001;
   localparam logic [2:0] STATUS_CASCADE = 3'b010;
   localparam logic [2:0] STATUS_SPACING = 3'b100;
+  localparam logic [4:0] STATUS_CLIP_LOW = 5'b01000;
+  localparam logic [4:0] STATUS_CLIP_HIGH = 5'b10000;
 
   // register-domain settings that a frame samples at its start
   // fraction holds ENV_FRACTION: 16 separate, 15..8 fraction_b, 7..0 fraction
@@ -149,4 +151,15 @@
     return int'(value);
   endfunction
 
+  // E before the clip, with F_b as separate selects
+  function automatic longint envelope_difference(longint ref_mag, longint a_mag, longint b_mag, logic [16:0] fraction);
+    return separate_difference(ref_mag, a_mag, b_mag, int'(fraction[7:0]),
+                               int'(fraction[16] ? fraction[15:8] : fraction[7:0]));
+  endfunction
+
+  // clip_high and clip_low of one result
+  function automatic logic [1:0] clip_of(longint difference);
+    return {difference > 64'sd65535, difference < 64'sd0};
+  endfunction
+
 endpackage
--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -488,6 +488,104 @@
   int reads_accepted = 0;
   int writes_seen = 0;
 
+  // STATUS clip bits as events in time. A result sets its bit from the cycle after env_valid, and one
+  // whose value is unspecified may set it. A clear acts 0 to CLEAR_LATENCY cycles after it is accepted,
+  // the same number for every clear, and a set in the cycle in which a clear acts wins.
+  localparam int CLIP_CLEAR = 0;
+  localparam int CLIP_SET = 1;
+  localparam int CLIP_MAYBE = 2;
+  localparam int CLIP_EITHER = 2;
+  localparam int CLEAR_LATENCY = 8;
+  int clip_base [2] = '{0, 0};
+  int clip_at [2][$];
+  int clip_kind [2][$];
+  int clip_reads_exact [2][2] = '{'{0, 0}, '{0, 0}};
+  int clip_reads_open = 0;
+  int read_answer_at = 0;
+
+  // insert in time order
+  function automatic void clip_event(int b, int kind, int at);
+    int k;
+    clip_at[b].push_back(at);
+    clip_kind[b].push_back(kind);
+    for (k = clip_at[b].size() - 1; k > 0 && clip_at[b][k - 1] > at; k--) begin
+      clip_at[b][k] = clip_at[b][k - 1];
+      clip_kind[b][k] = clip_kind[b][k - 1];
+    end
+    clip_at[b][k] = at;
+    clip_kind[b][k] = kind;
+  endfunction
+
+  // value of a clip bit in cycle x after its first count events, 0, 1 or either
+  function automatic int clip_value(int b, int x, int latency, int count);
+    int cleared;
+    int start;
+    bit set_seen;
+    bit maybe_seen;
+    cleared = -NEVER;
+    for (int k = 0; k < count; k++) begin
+      if (clip_kind[b][k] == CLIP_CLEAR && clip_at[b][k] + latency <= x)
+        cleared = max_of(cleared, clip_at[b][k] + latency);
+    end
+    start = cleared > -NEVER ? 0 : clip_base[b];
+    set_seen = 1'b0;
+    maybe_seen = 1'b0;
+    for (int k = 0; k < count; k++) begin
+      if (clip_kind[b][k] == CLIP_CLEAR || clip_at[b][k] > x || clip_at[b][k] < cleared) continue;
+      if (clip_kind[b][k] == CLIP_SET) set_seen = 1'b1;
+      else maybe_seen = 1'b1;
+    end
+    if (set_seen || start == 1) return 1;
+    if (maybe_seen || start == CLIP_EITHER) return CLIP_EITHER;
+    return 0;
+  endfunction
+
+  // what a read accepted in one cycle and answered in a later one may return
+  function automatic int clip_read(int b, int accepted, int answered);
+    bit [1:0] seen;
+    int value;
+    seen = '0;
+    for (int latency = 0; latency <= CLEAR_LATENCY; latency++) begin
+      for (int x = accepted; x <= answered; x++) begin
+        value = clip_value(b, x, latency, clip_at[b].size());
+        seen |= value == 0 ? 2'b01 : value == 1 ? 2'b10 : 2'b11;
+      end
+    end
+    return seen == 2'b01 ? 0 : seen == 2'b10 ? 1 : CLIP_EITHER;
+  endfunction
+
+  // fold events that no open read can reach into the base value, once every clear among them acts
+  // before the events kept
+  function automatic void clip_fold(int c);
+    int count;
+    int value;
+    bit late;
+    for (int b = 0; b < 2; b++) begin
+      count = 0;
+      while (count < clip_at[b].size() && clip_at[b][count] < c - 400) count++;
+      if (count == 0) continue;
+      late = 1'b0;
+      for (int k = 0; k < count; k++) begin
+        if (clip_kind[b][k] == CLIP_CLEAR && count < clip_at[b].size()
+            && clip_at[b][k] + CLEAR_LATENCY >= clip_at[b][count]) late = 1'b1;
+      end
+      if (late) continue;
+      value = clip_value(b, NEVER, 0, count);
+      for (int latency = 1; latency <= CLEAR_LATENCY; latency++)
+        if (clip_value(b, NEVER, latency, count) != value) value = CLIP_EITHER;
+      clip_base[b] = value;
+      repeat (count) begin
+        void'(clip_at[b].pop_front());
+        void'(clip_kind[b].pop_front());
+      end
+    end
+  endfunction
+
+  // result of unspecified value
+  function automatic void clip_unspecified(int c);
+    for (int b = 0; b < 2; b++) clip_event(b, CLIP_MAYBE, c + 1);
+  endfunction
+
   // core reset cancels everything in flight
   function automatic void core_reset_begins(int c);
     for (int k = 0; k < 64; k++) begin
@@ -498,6 +596,11 @@
     status_expect = '0;
     status_touch = max_of(status_touch, c + 8);
     for (int b = 0; b < 3; b++) status_event_from[b] = -NEVER;
+    for (int b = 0; b < 2; b++) begin
+      clip_base[b] = 0;
+      clip_at[b].delete();
+      clip_kind[b].delete();
+    end
     drops_log.delete();
     drops_settled = 0;
     drops_maybe = 0;
@@ -649,17 +752,103 @@
   localparam int TARGET_OFF = 0;
   localparam int TARGET_RANDOM = 1;
   localparam int TARGET_LEVELS = 2;
+  localparam int TARGET_CLIPS = 3;
   int target_kind = TARGET_OFF;
   int target_range [3] = '{30000, 10000, 10000};
   int target_level [3] = '{0, 0, 0};
 
+  // Results planned for the clip_status run. With HILBERT at 0 each magnitude is the size of its centre
+  // tap, which the frame at depth d - 7 writes, and the other taps do not count.
+  localparam int CLIP_IN_RANGE = 0;
+  localparam int CLIP_LIMITS = 1;
+  localparam int CLIP_LOW = 2;
+  localparam int CLIP_HIGH = 3;
+  localparam int CLIP_BOTH = 4;
+  localparam int CLIP_LOW_HIGH = 5;
+  localparam int CLIP_HIGH_LOW = 6;
+  localparam int CLIP_MIX = 7;
+  int clip_class = CLIP_IN_RANGE;
+  bit shot_armed = 1'b0;
+  int shot_class = CLIP_LOW;
+  bit shot_upper = 1'b0;
+  int shot_depth = -1;
+  int shot_line = -1;
+  int shot_seen_at = -NEVER;
+
+  // E of one result of a class, for the lower or the upper line of its frame
+  function automatic longint clip_target(int kind, bit upper);
+    int end_kind;
+    case (kind)
+      CLIP_BOTH: end_kind = $urandom_range(0, 1) == 0 ? CLIP_LOW : CLIP_HIGH;
+      CLIP_LOW_HIGH: end_kind = upper ? CLIP_HIGH : CLIP_LOW;
+      CLIP_HIGH_LOW: end_kind = upper ? CLIP_LOW : CLIP_HIGH;
+      CLIP_MIX: end_kind = int'($urandom_range(0, 3));
+      default: end_kind = kind;
+    endcase
+    case (end_kind)
+      CLIP_LIMITS: begin
+        case ($urandom_range(0, 3))
+          0: return 0;
+          1: return 65535;
+          2: return 1;
+          default: return 65534;
+        endcase
+      end
+      CLIP_LOW: return $urandom_range(0, 2) == 0 ? -64'sd1 : -longint'($urandom_range(1, 60000));
+      CLIP_HIGH: return $urandom_range(0, 2) == 0 ? 64'sd65536 : 64'sd65536 + longint'($urandom_range(0, 900000));
+      default: return longint'($urandom_range(1, 65534));
+    endcase
+  endfunction
+
+  // taps whose sizes give that E under the present fractions, each with a random sign
+  function automatic void clip_taps(longint target, output int taps [3]);
+    logic [16:0] fraction;
+    longint fraction_a;
+    longint fraction_b;
+    longint sizes [3];
+    fraction = settings_now.fraction;
+    fraction_a = longint'(fraction[7:0]);
+    fraction_b = longint'(fraction[16] ? fraction[15:8] : fraction[7:0]);
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      sizes[1] = longint'($urandom_range(0, 120000));
+      sizes[2] = longint'($urandom_range(0, 120000));
+      sizes[0] = target + ((fraction_a * sizes[1] + fraction_b * sizes[2]) >>> 8);
+      if (sizes[0] >= 0 && sizes[0] <= 1048575) break;
+    end
+    if (sizes[0] < 0) sizes[0] = 0;
+    if (sizes[0] > 1048575) sizes[0] = 1048575;
+    for (int kind = 0; kind < 3; kind++)
+      taps[kind] = $urandom_range(0, 1) == 0 ? int'(sizes[kind]) : -int'(sizes[kind]);
+  endfunction
+
+  function automatic void clip_plan(int depth, int line, output int taps [3]);
+    bit upper;
+    int kind;
+    upper = line >= 4;
+    if ((depth + 7 + line) % 4 != 0) begin
+      for (int k = 0; k < 3; k++) taps[k] = int'($urandom_range(0, 40000)) - 20000;
+      return;
+    end
+    kind = clip_class;
+    if (shot_armed && upper == shot_upper) begin
+      kind = shot_class;
+      shot_armed = 1'b0;
+      shot_depth = depth + 7;
+      shot_line = line;
+    end
+    clip_taps(clip_target(kind, upper), taps);
+  endfunction
+
   function automatic void plan_targets(int slot);
     int value;
+    int taps [3];
     logic [31:0] sums [3];
     for (int line = 0; line < LINES; line++) begin
       if (!frame_known[slot][0][line]) continue;
+      if (target_kind == TARGET_CLIPS) clip_plan(frame_depth[slot], line, taps);
       for (int kind = 0; kind < 3; kind++) begin
-        if (target_kind == TARGET_LEVELS) value = target_level[kind];
+        if (target_kind == TARGET_CLIPS) value = taps[kind];
+        else if (target_kind == TARGET_LEVELS) value = target_level[kind];
         else value = int'($urandom_range(0, 2 * target_range[kind])) - target_range[kind];
         sums[kind] = 32'(value) - frame_sum[slot][0][line][kind];
       end
@@ -1017,8 +1206,56 @@
     if (fraction_b == 255) case_count[CASE_B_FULL]++;
   endfunction
 
+  // results counted by E before the clip
+  localparam int CLIP_CASES = 7;
+  int clip_case_count [CLIP_CASES];
+  string clip_case_name [CLIP_CASES] = '{"E below 0", "E = -1", "E above 65535", "E = 65536", "E = 0", "E = 65535",
+                                        "E from 1 to 65534"};
+
+  function automatic void clip_tally(longint difference);
+    if (difference < 0) clip_case_count[0]++;
+    if (difference == -1) clip_case_count[1]++;
+    if (difference > 65535) clip_case_count[2]++;
+    if (difference == 65536) clip_case_count[3]++;
+    if (difference == 0) clip_case_count[4]++;
+    if (difference == 65535) clip_case_count[5]++;
+    if (difference > 0 && difference < 65535) clip_case_count[6]++;
+  endfunction
+
+  // clip bits of a result under each choice of settings that it still allows, either where they differ
+  function automatic void clip_result(int c, int slot, bit [1:0] allowed, bit [1:0] matched, int expected [2],
+                                      longint magnitudes [2][3]);
+    bit [1:0] choices;
+    bit [1:0] bits;
+    bit [1:0] all_bits;
+    bit [1:0] any_bits;
+    longint difference;
+    settings_t s;
+    choices = matched != '0 ? matched & allowed : allowed;
+    all_bits = 2'b11;
+    any_bits = 2'b00;
+    for (int choice = 0; choice < 2; choice++) begin
+      if (!choices[choice]) continue;
+      if (expected[choice] < 0) begin
+        all_bits = 2'b00;
+        any_bits = 2'b11;
+        continue;
+      end
+      s = choice == 1 ? frame_settings_old[slot] : frame_settings[slot];
+      difference = envelope_difference(magnitudes[choice][0], magnitudes[choice][1], magnitudes[choice][2], s.fraction);
+      bits = clip_of(difference);
+      all_bits &= bits;
+      any_bits |= bits;
+      if (choices != 2'b11) clip_tally(difference);
+    end
+    for (int b = 0; b < 2; b++) begin
+      if (all_bits[b]) clip_event(b, CLIP_SET, c + 1);
+      else if (any_bits[b]) clip_event(b, CLIP_MAYBE, c + 1);
+    end
+  endfunction
+
   // compare an envelope sample with each choice of settings that its frame still allows
-  function automatic void check_envelope(int index);
+  function automatic void check_envelope(int index, int c);
     int slot;
     int first;
     int expected [2];
@@ -1041,6 +1278,7 @@
       if (matched[0]) tally_fractions(frame_settings[slot].fraction, magnitudes[0]);
       else tally_fractions(frame_settings_old[slot].fraction, magnitudes[1]);
     end
+    clip_result(c, slot, allowed, matched, expected, magnitudes);
     if (expected[first] < 0) begin
       env_values_open++;
       return;
@@ -1057,6 +1295,16 @@
     end
   endfunction
 
+  // frame cycle of the lower and the upper line's envelope sample, and the planned single result
+  int env_offset [2] = '{-1, -1};
+
+  function automatic void envelope_seen(int c, int index);
+    int slot;
+    slot = env_slot_due[index];
+    env_offset[env_line_due[index] >= 4] = c - frame_t0[slot];
+    if (frame_depth[slot] == shot_depth && env_line_due[index] == shot_line) shot_seen_at = c;
+  endfunction
+
   // cascade and envelope outputs in every cycle
   function automatic void check_outputs(int c);
     logic [99:0] expected_word;
@@ -1064,6 +1312,7 @@
     int index;
 
     seen_word = {cas_out_valid, cas_out_line, cas_out_ref, cas_out_null_a, cas_out_null_b};
+    if (c % 64 == 0) clip_fold(c);
     if (c >= core_assert_at + 4 && c <= core_release_at + 5) begin
       if (cas_out_valid !== 1'b0) fail($sformatf("cas_out_valid is %b during core reset", cas_out_valid));
     end else if (c >= core_assert_at && c < core_assert_at + 4) begin
@@ -1088,8 +1337,11 @@
         env_head++;
         if (env_line !== 3'(env_line_due[index])) begin
           fail($sformatf("env_line %0d, expected %0d", env_line, env_line_due[index]));
-        end else if (env_checked_due[index]) begin
-          check_envelope(index);
+          clip_unspecified(c);
+        end else begin
+          envelope_seen(c, index);
+          if (env_checked_due[index]) check_envelope(index, c);
+          else clip_unspecified(c);
         end
         if (workload_mode) begin
           if (workload_env_index >= workload_env_count) begin
@@ -1143,7 +1395,8 @@
 
   function automatic logic [31:0] field_mask(reg_kind_t kind);
     case (kind)
-      REG_CTRL, REG_STATUS: return 32'h7;
+      REG_CTRL: return 32'h7;
+      REG_STATUS: return 32'h1F;
       REG_DROPS: return 32'hFFFF;
       REG_SHIFT: return 32'hF;
       REG_FRACTION: return 32'h1_FFFF;
@@ -1209,6 +1462,7 @@
         if (strobe[0]) begin
           status_expect &= ~data[2:0];
           for (int b = 0; b < 3; b++) if (data[b]) status_clear_at[b] = c;
+          for (int b = 0; b < 2; b++) if (data[3 + b]) clip_event(b, CLIP_CLEAR, c);
         end
         status_touch = max_of(status_touch, c + 8);
       end
@@ -1260,8 +1514,25 @@
     end
   endfunction
 
+  // clip bits and unnamed bits of a STATUS read
+  function automatic void clip_check(logic [31:0] data);
+    int value;
+    if (data[31:5] !== '0) fail($sformatf("STATUS bits 31..5 read %h", data[31:5]));
+    for (int b = 0; b < 2; b++) begin
+      value = clip_read(b, read_accept, read_answer_at);
+      if (value == CLIP_EITHER) begin
+        clip_reads_open++;
+        continue;
+      end
+      clip_reads_exact[b][value]++;
+      if (data[3 + b] !== 1'(value))
+        fail($sformatf("STATUS %s %b, expected %0d", b == 0 ? "clip_low" : "clip_high", data[3 + b], value));
+    end
+  endfunction
+
   function automatic void read_done(int c, logic [31:0] data, logic [1:0] resp);
     logic [31:0] mask;
+    logic [31:0] known_bits;
     logic [2:0] open;
     int low;
     int high;
@@ -1275,7 +1546,9 @@
       fail($sformatf("read answered with response %b", resp));
       return;
     end
-    if ($isunknown(data) && read_known && read_kind != REG_COMMIT) begin
+    // STATUS bits 4..3 may be unknown while unspecified, and are judged below
+    known_bits = read_kind == REG_STATUS ? 32'hFFFF_FFE7 : 32'hFFFF_FFFF;
+    if ($isunknown(data & known_bits) && read_known && read_kind != REG_COMMIT) begin
       fail($sformatf("read of kind %0d index %0d (table entry %0d) returned %h, expected %h", read_kind, read_index,
                      table_addr_now, data, read_expect));
       return;
@@ -1289,6 +1562,7 @@
             fail($sformatf("STATUS %h, expected %h%s", data & mask, status_expect,
                            open != 0 ? $sformatf(" in the bits outside %h", open) : ""));
         end else reads_unchecked++;
+        if (!read_core_reset) clip_check(data);
       end
       REG_DROPS: begin
         if (drops_cleared_at < read_accept - 16 && !read_core_reset) begin
@@ -1389,6 +1663,7 @@
           read_answered = 1'b1;
           read_data_first = axi_rdata;
           read_resp_first = axi_rresp;
+          read_answer_at = c;
         end else if (axi_rdata !== read_data_first || axi_rresp !== read_resp_first) begin
           fail("read data changed while waiting");
         end
@@ -3078,7 +3353,7 @@
     set_ctrl(1'b1, 1'b0, 1'b1);
     wait_frames(30);
     drain();
-    expect_reg(ADDR_STATUS, 0, '1);
+    expect_reg(ADDR_STATUS, 32'(STATUS_CLIP_LOW | STATUS_CLIP_HIGH), '1);
 
     // every case must have been met by a checked sample
     for (int k = 0; k < CASES; k++) begin
@@ -3090,6 +3365,405 @@
     if (missing > 0) fail($sformatf("bench: %0d fractions with separate 0 met no checked sample in range", missing));
   endtask
 
+  // STATUS clip bits of release 1.2
+  localparam int CLIP_CHECKS = 12;
+  int clip_check_count [CLIP_CHECKS];
+  string clip_check_name [CLIP_CHECKS] = '{"reads of 0 after results at E = 0", "reads of 0 after results at E = 65535",
+                                          "reads of clip_low alone", "reads of clip_high alone",
+                                          "writes without axi_wstrb[0] that kept the bits",
+                                          "writes with axi_wstrb[0] that cleared one bit",
+                                          "reads of 0 after a clear with imaging stopped",
+                                          "exact reads after the clear that follows a core reset's warm-up",
+                                          "reads of kept bits in the first cycle after a register reset",
+                                          "reads of 0 in the first cycle after a core reset",
+                                          "read sweeps around env_valid", "set and clear sweeps"};
+  int sweep_outcome [2][16];
+
+  task automatic expect_status(input logic [31:0] value, input string what, input int counted = -1);
+    logic [31:0] data;
+    reg_read(ADDR_STATUS, data);
+    if (data !== value) fail($sformatf("%s: STATUS %h, expected %h", what, data, value));
+    else if (counted >= 0) clip_check_count[counted]++;
+  endtask
+
+  // A read presented three cycles ahead is accepted at the cfg_clk edge that ends the target cycle
+  task automatic read_at(input logic [15:0] addr, input int target, output logic [31:0] data, output int accepted,
+                         output int answered);
+    logic [1:0] resp;
+    int seen;
+    target = cfg_edge_at(target);
+    if (cycle > target - 3) fail($sformatf("bench: read of %h aimed at cycle %0d, now %0d", addr, target, cycle));
+    while (cycle < target - 3) @(negedge core_clk);
+    seen = reads_accepted;
+    axi_read(addr, data, resp, 1'b1);
+    accepted = reads_accepted != seen ? read_accept : -NEVER;
+    answered = read_answer_at;
+  endtask
+
+  // restart the sample numbers when the next frames would leave zone 0's window
+  task automatic clip_headroom(int frames);
+    if (traffic_number + frames < 200) return;
+    first_pending = 1'b1;
+    while (traffic_number != 0) @(negedge core_clk);
+    wait_number(6);
+  endtask
+
+  // Plan another class, and wait until every result still to come is of it. Frame n writes the centre
+  // taps of frame n + 7, whose results leave by frame n + 12.
+  task automatic clip_switch(int kind, logic [31:0] fraction);
+    clip_headroom(40);
+    if (fraction != 32'(settings_now.fraction)) begin
+      after_start(1);
+      reg_write(ADDR_ENV_FRACTION, fraction);
+    end
+    clip_class = kind;
+    wait_frames(12);
+  endtask
+
+  task automatic clip_phase(int kind, logic [31:0] fraction);
+    clip_switch(kind, fraction);
+    reg_write(ADDR_STATUS, 32'h18);
+  endtask
+
+  // arm one clipping result on the lower or the upper line of a frame, and wait for that frame
+  task automatic clip_shot_frame(input int b, input bit upper, output bit found, output int slot);
+    shot_class = b == 0 ? CLIP_LOW : CLIP_HIGH;
+    shot_upper = upper;
+    shot_depth = -1;
+    shot_seen_at = -NEVER;
+    shot_armed = 1'b1;
+    while (shot_armed) @(negedge core_clk);
+    found = 1'b0;
+    slot = 0;
+    for (int waited = 0; waited < 12 && !found; waited++) begin
+      after_start(0);
+      slot = (frame_count - 1) % SLOTS;
+      found = frame_depth[slot] == shot_depth;
+    end
+  endtask
+
+  task automatic wait_shot();
+    int deadline;
+    deadline = cycle + ENVELOPE_DEADLINE + 8;
+    while (shot_seen_at == -NEVER && cycle < deadline) @(negedge core_clk);
+  endtask
+
+  // an offset k of the sweep whose cycle base + direction * k is a cfg_clk edge, one not yet tried first
+  function automatic int sweep_pick(int b, int base, int direction, int low, int span);
+    int pick;
+    pick = NEVER;
+    for (int k = low; k < low + span; k++) begin
+      if (cfg_edge_at(base + direction * k) != base + direction * k) continue;
+      if (sweep_outcome[b][k - low] < 0) return k;
+      if (pick == NEVER || $urandom_range(0, 1) == 0) pick = k;
+    end
+    return pick;
+  endfunction
+
+  function automatic bit sweep_done(int span);
+    for (int b = 0; b < 2; b++) for (int k = 0; k < span; k++) if (sweep_outcome[b][k] < 0) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // the offset from which a sweep reads 1, which must turn once and never back
+  function automatic int sweep_turn(int b, int low, int span, string what);
+    int turn;
+    turn = NEVER;
+    for (int k = low; k < low + span; k++) begin
+      if (sweep_outcome[b][k - low] < 0) fail($sformatf("%s: no trial at offset %0d", what, k));
+      else if (sweep_outcome[b][k - low] == 1 && turn == NEVER) turn = k;
+      else if (sweep_outcome[b][k - low] == 0 && turn != NEVER)
+        fail($sformatf("%s: 0 at offset %0d after 1 at offset %0d", what, k, turn));
+    end
+    if (turn == NEVER) fail($sformatf("%s: the bit is never seen", what));
+    return turn;
+  endfunction
+
+  // One clipping result with env_valid in cycle t, and a STATUS read accepted in cycle t + k. Reads
+  // accepted from t + 1 on must return the bit. Reads land on cfg_clk edges, so results in both phases of
+  // cfg_clk are needed to reach every k.
+  task automatic clip_set_sweep();
+    localparam int LOW = -5;
+    localparam int SPAN = 11;
+    int t;
+    int k;
+    int slot;
+    int accepted;
+    int answered;
+    int trials;
+    int discarded;
+    int turn [2];
+    bit found;
+    bit upper;
+    int b;
+    logic [31:0] data;
+    note("STATUS reads around the env_valid cycle of a clip");
+    foreach (sweep_outcome[i, j]) sweep_outcome[i][j] = -1;
+    discarded = 0;
+    for (trials = 0; trials < 200 && !sweep_done(SPAN); trials++) begin
+      b = trials % 2;
+      upper = trials / 2 % 2;
+      clip_headroom(16);
+      clip_shot_frame(b, upper, found, slot);
+      t = frame_t0[slot] + env_offset[upper];
+      if (!found || env_offset[upper] < 0) begin
+        discarded++;
+        wait_shot();
+      end else begin
+        k = sweep_pick(b, t, 1, LOW, SPAN);
+        read_at(ADDR_STATUS, t + k, data, accepted, answered);
+        wait_shot();
+        if (shot_seen_at != t || accepted != t + k) begin
+          discarded++;
+        end else begin
+          sweep_outcome[b][k - LOW] = int'(data[3 + b]);
+          if (data[4 - b] !== 1'b0) fail($sformatf("read sweep: STATUS %h with one result clipped", data));
+        end
+      end
+      wait_cycles(8);
+      reg_write(ADDR_STATUS, 32'h18);
+    end
+    turn[0] = sweep_turn(0, LOW, SPAN, "clip_low read sweep");
+    turn[1] = sweep_turn(1, LOW, SPAN, "clip_high read sweep");
+    if (turn[0] != turn[1]) fail($sformatf("clip_low is read from cycle t + %0d on, clip_high from t + %0d", turn[0],
+                                           turn[1]));
+    else if (turn[0] > 1) fail($sformatf("a read accepted in cycle t + %0d misses the bit", turn[0] - 1));
+    else begin
+      clip_check_count[10]++;
+      note($sformatf("reads accepted from cycle t + %0d on return the bit, earlier ones do not", turn[0]));
+      note($sformatf("%0d trials, %0d set aside", trials, discarded));
+    end
+  endtask
+
+  // One clipping result set in cycle s = t + 1, and a clear of both bits accepted in cycle s - j. The clear
+  // acts some cycles after it is accepted and a set in that cycle wins, so from one j on the bit is kept.
+  task automatic clip_clear_sweep();
+    localparam int LOW = -2;
+    localparam int SPAN = 13;
+    int t;
+    int j;
+    int slot;
+    int accepted;
+    int trials;
+    int discarded;
+    int turn [2];
+    bit found;
+    bit upper;
+    int b;
+    logic [31:0] data;
+    note("clears around the cycle in which a clip sets its bit");
+    foreach (sweep_outcome[i, k]) sweep_outcome[i][k] = -1;
+    discarded = 0;
+    for (trials = 0; trials < 240 && !sweep_done(SPAN); trials++) begin
+      b = trials % 2;
+      upper = trials / 2 % 2;
+      clip_headroom(16);
+      clip_shot_frame(b, upper, found, slot);
+      t = frame_t0[slot] + env_offset[upper];
+      if (!found || env_offset[upper] < 0) begin
+        discarded++;
+        wait_shot();
+      end else begin
+        j = sweep_pick(b, t + 1, -1, LOW, SPAN);
+        write_at(ADDR_STATUS, 32'h18, t + 1 - j, accepted);
+        wait_shot();
+        wait_cycles(30);
+        reg_read(ADDR_STATUS, data);
+        if (shot_seen_at != t || accepted != t + 1 - j) discarded++;
+        else sweep_outcome[b][j - LOW] = int'(data[3 + b]);
+      end
+      reg_write(ADDR_STATUS, 32'h18);
+    end
+    turn[0] = sweep_turn(0, LOW, SPAN, "clip_low clear sweep");
+    turn[1] = sweep_turn(1, LOW, SPAN, "clip_high clear sweep");
+    if (turn[0] != turn[1])
+      fail($sformatf("clip_low survives clears accepted from cycle s - %0d back, clip_high from s - %0d", turn[0], turn[1]));
+    else if (turn[0] < 0 || turn[0] > CLEAR_LATENCY)
+      fail($sformatf("a set in cycle s survives only clears accepted in cycle s - %0d or earlier", turn[0]));
+    else begin
+      clip_check_count[11]++;
+      note($sformatf("a set in cycle s survives clears accepted in cycle s - %0d or earlier, later ones clear it", turn[0]));
+      note($sformatf("%0d trials, %0d set aside", trials, discarded));
+    end
+  endtask
+
+  task automatic run_clip_status();
+    logic [31:0] fractions [4] = '{32'h1_40C0, 32'h0_0080, 32'h1_FF01, 32'h1_01FF};
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [1:0] read_resp;
+    logic [1:0] write_resp;
+    int zero;
+    int full;
+
+    note("STATUS after reset, and bits that the bus cannot set");
+    expect_status(0, "after reset");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_status(0, "after a write of ones");
+
+    // the results of the first 14 frames read unwritten history, so the clear comes after 20
+    note("imaging with planned results, HILBERT 0 and ENV_SHIFT 0");
+    reg_write(ADDR_HILBERT, 32'h0);
+    reg_write(ADDR_ENV_FRACTION, fractions[0]);
+    target_kind = TARGET_CLIPS;
+    clip_class = CLIP_IN_RANGE;
+    small_setup(1'b1);
+    wait_frames(20);
+    reg_write(ADDR_STATUS, 32'h18);
+    wait_frames(4);
+    expect_status(0, "results in range after the clear that follows warm-up");
+
+    note("results at E = 0 and E = 65535 set neither bit");
+    foreach (fractions[k]) begin
+      clip_phase(CLIP_LIMITS, fractions[k]);
+      zero = clip_case_count[4];
+      full = clip_case_count[5];
+      wait_frames(8);
+      if (clip_case_count[4] > zero) clip_check_count[0]++;
+      if (clip_case_count[5] > full) clip_check_count[1]++;
+      expect_status(0, $sformatf("results at the limits with ENV_FRACTION %h", fractions[k]));
+    end
+
+    note("each clip sets only its bit, and a clear needs axi_wstrb[0]");
+    for (int b = 0; b < 2; b++) begin
+      value = b == 0 ? 32'(STATUS_CLIP_LOW) : 32'(STATUS_CLIP_HIGH);
+      clip_phase(b == 0 ? CLIP_LOW : CLIP_HIGH, fractions[b + 2]);
+      wait_frames(4);
+      expect_status(value, "clips at one end", 2 + b);
+      clip_switch(CLIP_IN_RANGE, fractions[b + 2]);
+      expect_status(value, "results in range after clips");
+      reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
+      expect_status(value, "a write of ones without axi_wstrb[0]", 4);
+      reg_write(ADDR_STATUS, ~value, 4'b0001);
+      expect_status(value, "a write of ones to the other bits");
+      reg_write(ADDR_STATUS, value, 4'b0001);
+      expect_status(0, "a clear of the bit");
+    end
+    clip_phase(CLIP_BOTH, fractions[0]);
+    wait_frames(4);
+    expect_status(32'h18, "clips at both ends");
+    clip_switch(CLIP_IN_RANGE, fractions[0]);
+    reg_write(ADDR_STATUS, 32'(STATUS_CLIP_HIGH), 4'b0001);
+    expect_status(32'(STATUS_CLIP_LOW), "a clear of clip_high", 5);
+    reg_write(ADDR_STATUS, 32'(STATUS_CLIP_LOW), 4'b0011);
+    expect_status(0, "a clear of clip_low", 5);
+
+    // the register interface monitor judges these reads
+    note("results of every class under four ENV_FRACTION values");
+    foreach (fractions[k]) begin
+      clip_switch(CLIP_MIX, fractions[k]);
+      for (int n = 0; n < 4; n++) begin
+        reg_write(ADDR_STATUS, n % 2 == 0 ? 32'h18 : 32'(8 << n / 2));
+        wait_frames(2);
+        reg_read(ADDR_STATUS, data);
+      end
+    end
+    clip_phase(CLIP_IN_RANGE, fractions[0]);
+
+    clip_set_sweep();
+    clip_clear_sweep();
+
+    // A clip flag on the envelope's gated clock would keep its last value once the gate closes
+    note("the last result before imaging stops clips, then a clear holds");
+    for (int variant = 0; variant < 3; variant++) begin
+      clip_switch(variant == 0 ? CLIP_LOW : variant == 1 ? CLIP_LOW_HIGH : CLIP_HIGH_LOW, fractions[0]);
+      after_start(1);
+      if (variant == 1) frames_on = 1'b0;
+      else set_ctrl(1'b0, 1'b0, 1'b1);
+      wait_cycles(ENVELOPE_DEADLINE + 40);
+      expect_status(variant == 0 ? 32'(STATUS_CLIP_LOW) : 32'h18, "imaging stopped after clips");
+      reg_write(ADDR_STATUS, 32'h18);
+      expect_status(0, "a clear with imaging stopped", 6);
+      wait_cycles(300);
+      expect_status(0, "long after a clear with imaging stopped", 6);
+      clip_class = CLIP_IN_RANGE;
+      if (variant == 1) begin
+        frames_on = 1'b1;
+      end else begin
+        after_planned_start();
+        set_ctrl(1'b1, 1'b0, 1'b1);
+      end
+    end
+
+    note("core reset alone in mid-traffic, with both bits set");
+    clip_switch(CLIP_BOTH, fractions[0]);
+    after_start(9);
+    core_rst_n = 1'b0;
+    traffic_number = -1;
+    wait_cycles(20);
+    drive_slot();
+    core_rst_n = 1'b1;
+    fork
+      axi_read(ADDR_STATUS, data, read_resp, 1'b1);
+      axi_write(ADDR_STATUS, 32'h18, 4'hF, write_resp, 1'b1);
+    join
+    if (data !== 32'h0 || read_resp !== 2'b00 || write_resp !== 2'b00)
+      fail($sformatf("first access after core reset: STATUS %h response %b, write response %b", data, read_resp,
+                     write_resp));
+    else clip_check_count[9]++;
+
+    // Until the clear after warm-up the bits are unspecified, and the history still holds clipping taps
+    note("warm-up after fe_first, a clear, then exact bits");
+    clip_class = CLIP_IN_RANGE;
+    first_pending = 1'b1;
+    wait_frames(20);
+    reg_write(ADDR_STATUS, 32'h18);
+    wait_frames(6);
+    expect_status(0, "results in range after the clear that follows warm-up", 7);
+    clip_switch(CLIP_LOW, fractions[0]);
+    expect_status(32'(STATUS_CLIP_LOW), "clips after warm-up", 7);
+    clip_phase(CLIP_HIGH, fractions[0]);
+    wait_frames(4);
+    expect_status(32'(STATUS_CLIP_HIGH), "clips after warm-up", 7);
+
+    note("register reset alone in mid-traffic, with both bits set");
+    clip_switch(CLIP_BOTH, fractions[0]);
+    clip_switch(CLIP_IN_RANGE, fractions[0]);
+    expect_status(32'h18, "both bits before the register reset");
+    after_start(3);
+    cfg_rst_n = 1'b0;
+    wait_cycles(40);
+    drive_slot();
+    cfg_rst_n = 1'b1;
+    fork
+      axi_read(ADDR_STATUS, data, read_resp, 1'b1);
+      axi_write(ADDR_ENV_SHIFT, 32'd0, 4'hF, write_resp, 1'b1);
+    join
+    if (data !== 32'h18 || read_resp !== 2'b00 || write_resp !== 2'b00)
+      fail($sformatf("first access after the register reset: STATUS %h response %b, write response %b", data,
+                     read_resp, write_resp));
+    else clip_check_count[8]++;
+    expect_status(32'h18, "both bits after the register reset");
+
+    note("imaging enabled again");
+    reg_write(ADDR_HILBERT, 32'h0);
+    reg_write(ADDR_ENV_FRACTION, fractions[0]);
+    for (int z = 1; z < ZONES; z++) reg_write(ADDR_ZONE_START + 16'(4 * z), 32'd16383);
+    after_planned_start();
+    set_ctrl(1'b1, 1'b0, 1'b1);
+    clip_phase(CLIP_IN_RANGE, fractions[0]);
+    wait_frames(4);
+    expect_status(0, "results in range after the register reset");
+    drain();
+    expect_status(0, "after the last results");
+
+    // every case must have been reached
+    for (int k = 0; k < CLIP_CASES; k++) begin
+      note($sformatf("%0d checked results with %s", clip_case_count[k], clip_case_name[k]));
+      if (clip_case_count[k] == 0) fail($sformatf("bench: no checked result with %s", clip_case_name[k]));
+    end
+    for (int k = 0; k < CLIP_CHECKS; k++) begin
+      note($sformatf("%0d %s", clip_check_count[k], clip_check_name[k]));
+      if (clip_check_count[k] == 0) fail($sformatf("bench: no %s", clip_check_name[k]));
+    end
+    for (int b = 0; b < 2; b++) begin
+      for (int v = 0; v < 2; v++) begin
+        if (clip_reads_exact[b][v] == 0)
+          fail($sformatf("bench: no STATUS read judged with %s at %0d", b == 0 ? "clip_low" : "clip_high", v));
+      end
+    end
+  endtask
+
   // error detection and status
   int edge_offsets [3] = '{6, 19, 0};
   int saturate_count = 65600;
@@ -3469,6 +4143,10 @@
       "registers": run_registers();
       "first_slice": run_first_slice();
       "null_fractions": run_null_fractions();
+      "clip_status": begin
+        cycle_limit = 250000;
+        run_clip_status();
+      end
       default: fail("unknown test");
     endcase
 
@@ -3479,6 +4157,9 @@
     note($sformatf("%0d frames, %0d cascade words (%0d unchecked), %0d envelope samples (%0d values, %0d clamped, %0d open), %0d reads (%0d unchecked)",
                    frames_checked, words_checked, words_unchecked, env_seen, env_values_checked, env_values_clamped,
                    env_values_open, reads_checked, reads_unchecked));
+    note($sformatf("STATUS reads judged in clip_low: %0d at 0, %0d at 1; in clip_high: %0d at 0, %0d at 1; %0d open",
+                   clip_reads_exact[0][0], clip_reads_exact[0][1], clip_reads_exact[1][0], clip_reads_exact[1][1],
+                   clip_reads_open));
     if (settings_either > 0)
       note($sformatf("%0d frames met a register write in frame cycles -8 to 0: %0d took the new value, %0d the old",
                      settings_either, settings_new, settings_old));
