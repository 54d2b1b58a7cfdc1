--- a/tb/rxbf_tb_pkg.sv
+++ b/tb/rxbf_tb_pkg.sv
@@ -29,7 +29,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5258_4246;
   localparam logic [31:0] HILBERT_RESET = 32'h0C10_1B51;
-  localparam logic [7:0] FRACTION_RESET = 8'h80;
+  localparam logic [16:0] FRACTION_RESET = 17'h0_0080;
 
   localparam logic [2:0] CTRL_IMAGING = 3'b001;
   localparam logic [2:0] CTRL_FIRST_SLICE = 3'b010;
@@ -40,10 +40,11 @@
   localparam logic [2:0] STATUS_SPACING = 3'b100;
 
   // register-domain settings that a frame samples at its start
+  // fraction holds ENV_FRACTION: 16 separate, 15..8 fraction_b, 7..0 fraction
   typedef struct packed {
     logic [2:0] ctrl;
     logic [3:0] shift;
-    logic [7:0] fraction;
+    logic [16:0] fraction;
     logic [31:0] hilbert;
     logic [15:0][13:0] zone;
   } settings_t;
@@ -130,6 +131,22 @@
     if (value < 0) value = 0;
     if (value > 65535) value = 65535;
     return int'(value);
+  endfunction
+
+  // null A and null B weighted apart, before the clip
+  function automatic longint separate_difference(longint ref_mag, longint a_mag, longint b_mag, int fraction_a,
+                                                 int fraction_b);
+    return ref_mag - ((longint'(fraction_a) * a_mag + longint'(fraction_b) * b_mag) >>> 8);
+  endfunction
+
+  // ENV_FRACTION with separate clear gives release 1.0's value from fraction alone
+  function automatic int envelope_of(longint ref_mag, longint a_mag, longint b_mag, logic [16:0] fraction);
+    longint value;
+    if (!fraction[16]) return envelope_value(ref_mag, a_mag, b_mag, int'(fraction[7:0]));
+    value = separate_difference(ref_mag, a_mag, b_mag, int'(fraction[7:0]), int'(fraction[15:8]));
+    if (value < 0) value = 0;
+    if (value > 65535) value = 65535;
+    return int'(value);
   endfunction
 
 endpackage
--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -644,6 +644,29 @@
     if (window) status_set(STATUS_WINDOW, c, c + 40);
   endfunction
 
+  // Cascade words planned so that cas_out carries chosen sums, which at ENV_SHIFT 0 are the history values.
+  // With levels the quadrature sums to 0 once the history is full, so every magnitude is its level.
+  localparam int TARGET_OFF = 0;
+  localparam int TARGET_RANDOM = 1;
+  localparam int TARGET_LEVELS = 2;
+  int target_kind = TARGET_OFF;
+  int target_range [3] = '{30000, 10000, 10000};
+  int target_level [3] = '{0, 0, 0};
+
+  function automatic void plan_targets(int slot);
+    int value;
+    logic [31:0] sums [3];
+    for (int line = 0; line < LINES; line++) begin
+      if (!frame_known[slot][0][line]) continue;
+      for (int kind = 0; kind < 3; kind++) begin
+        if (target_kind == TARGET_LEVELS) value = target_level[kind];
+        else value = int'($urandom_range(0, 2 * target_range[kind])) - target_range[kind];
+        sums[kind] = 32'(value) - frame_sum[slot][0][line][kind];
+      end
+      cas_plan[frame_t0[slot] + 18 + 2 * line] = {1'b1, 3'(line), sums[0], sums[1], sums[2]};
+    end
+  endfunction
+
   // frame start
   function automatic void model_start(int c, int depth);
     int state;
@@ -705,6 +728,7 @@
     record_t0[frame_count % RECORDS] = c;
     frame_count++;
     frame_compute(slot, c);
+    if (target_kind != TARGET_OFF) plan_targets(slot);
     for (int line = 0; line < LINES; line++) begin
       due_in_cycle[(c + 18 + 2 * line) & 63] = c + 18 + 2 * line;
       due_in_slot[(c + 18 + 2 * line) & 63] = slot;
@@ -795,13 +819,12 @@
   endfunction
 
   // envelope value of a queued line under one choice of its frame's settings, -1 while a tap is undecided
-  function automatic int envelope_expected(int index, int choice);
+  function automatic int envelope_expected(int index, int choice, output longint magnitudes [3]);
     int slot;
     int id;
     int owner;
     int pick;
     longint taps [3][15];
-    longint magnitudes [3];
     settings_t s;
     slot = env_slot_due[index];
     id = frame_id[slot];
@@ -815,7 +838,7 @@
       for (int kind = 0; kind < 3; kind++) taps[kind][j] = env_taps[index][pick][kind][j];
     end
     for (int kind = 0; kind < 3; kind++) magnitudes[kind] = hilbert_magnitude(taps[kind], s.hilbert);
-    return envelope_value(magnitudes[0], magnitudes[1], magnitudes[2], int'(s.fraction));
+    return envelope_of(magnitudes[0], magnitudes[1], magnitudes[2], s.fraction);
   endfunction
 
   // cascade word of an accepted frame
@@ -942,11 +965,64 @@
     end
   endfunction
 
+  // envelope cases of ENV_FRACTION that the null_fractions run must reach, counted over checked samples
+  localparam int CASES = 10;
+  localparam int CASE_JOINT = 0;
+  localparam int CASE_JOINT_B_SET = 1;
+  localparam int CASE_APART = 2;
+  localparam int CASE_CLIP_LOW = 3;
+  localparam int CASE_CLIP_HIGH = 4;
+  localparam int CASE_A_ZERO = 5;
+  localparam int CASE_A_FULL = 6;
+  localparam int CASE_B_ZERO = 7;
+  localparam int CASE_B_FULL = 8;
+  localparam int CASE_NOT_JOINT = 9;
+  int case_count [CASES];
+  string case_name [CASES] = '{"separate 0 in range", "separate 0 with fraction_b set, in range",
+                               "separate 1 with unequal fractions, in range", "separate 1 clipped at 0",
+                               "separate 1 clipped at 65535", "separate 1 with fraction 0", "separate 1 with fraction 255",
+                               "separate 1 with fraction_b 0", "separate 1 with fraction_b 255",
+                               "separate 1 unlike release 1.0's result"};
+  bit joint_fraction_seen [256];
+
+  function automatic void tally_fractions(logic [16:0] fraction, longint magnitudes [3]);
+    int fraction_a;
+    int fraction_b;
+    longint value;
+    bit in_range;
+    bit both_nulls;
+    fraction_a = int'(fraction[7:0]);
+    fraction_b = int'(fraction[15:8]);
+    both_nulls = magnitudes[1] > 0 && magnitudes[2] > 0;
+    if (!fraction[16]) begin
+      value = separate_difference(magnitudes[0], magnitudes[1], magnitudes[2], fraction_a, fraction_a);
+      if (value <= 0 || value >= 65535 || !both_nulls) return;
+      case_count[fraction_b != 0 ? CASE_JOINT_B_SET : CASE_JOINT]++;
+      joint_fraction_seen[fraction_a] = 1'b1;
+      return;
+    end
+
+    value = separate_difference(magnitudes[0], magnitudes[1], magnitudes[2], fraction_a, fraction_b);
+    in_range = value > 0 && value < 65535;
+    if (value < 0) case_count[CASE_CLIP_LOW]++;
+    if (value > 65535) case_count[CASE_CLIP_HIGH]++;
+    if (envelope_of(magnitudes[0], magnitudes[1], magnitudes[2], fraction) !=
+        envelope_value(magnitudes[0], magnitudes[1], magnitudes[2], fraction_a))
+      case_count[CASE_NOT_JOINT]++;
+    if (!in_range || !both_nulls || fraction_a == fraction_b) return;
+    case_count[CASE_APART]++;
+    if (fraction_a == 0) case_count[CASE_A_ZERO]++;
+    if (fraction_a == 255) case_count[CASE_A_FULL]++;
+    if (fraction_b == 0) case_count[CASE_B_ZERO]++;
+    if (fraction_b == 255) case_count[CASE_B_FULL]++;
+  endfunction
+
   // compare an envelope sample with each choice of settings that its frame still allows
   function automatic void check_envelope(int index);
     int slot;
     int first;
     int expected [2];
+    longint magnitudes [2][3];
     bit [1:0] allowed;
     bit [1:0] matched;
     slot = env_slot_due[index];
@@ -956,9 +1032,15 @@
     for (int choice = 0; choice < 2; choice++) begin
       expected[choice] = -1;
       if (!allowed[choice]) continue;
-      expected[choice] = envelope_expected(index, choice);
+      expected[choice] = envelope_expected(index, choice, magnitudes[choice]);
       if (env_data === 16'(expected[choice])) matched[choice] = 1'b1;
     end
+
+    // count the case of a sample whose settings are known
+    if (expected[first] >= 0 && (matched == 2'b01 || matched == 2'b10)) begin
+      if (matched[0]) tally_fractions(frame_settings[slot].fraction, magnitudes[0]);
+      else tally_fractions(frame_settings_old[slot].fraction, magnitudes[1]);
+    end
     if (expected[first] < 0) begin
       env_values_open++;
       return;
@@ -1064,7 +1146,8 @@
       REG_CTRL, REG_STATUS: return 32'h7;
       REG_DROPS: return 32'hFFFF;
       REG_SHIFT: return 32'hF;
-      REG_FRACTION, REG_TABLE_ADDR: return 32'hFF;
+      REG_FRACTION: return 32'h1_FFFF;
+      REG_TABLE_ADDR: return 32'hFF;
       REG_ZONE: return 32'h3FFF;
       default: return 32'hFFFF_FFFF;
     endcase
@@ -1118,7 +1201,7 @@
     case (kind)
       REG_CTRL: s.ctrl = value[2:0];
       REG_SHIFT: s.shift = value[3:0];
-      REG_FRACTION: s.fraction = value[7:0];
+      REG_FRACTION: s.fraction = value[16:0];
       REG_HILBERT: s.hilbert = value;
       REG_ZONE: s.zone[index] = value[13:0];
       REG_TABLE_ADDR: table_addr_now = value[7:0];
@@ -1845,7 +1928,7 @@
     expect_reg(ADDR_STATUS, 0, 32'h7);
     expect_reg(ADDR_DROPS, 0, 32'hFFFF);
     expect_reg(ADDR_ENV_SHIFT, 0, 32'hF);
-    expect_reg(ADDR_ENV_FRACTION, 32'h80, 32'hFF);
+    expect_reg(ADDR_ENV_FRACTION, 32'h80, 32'h1_FFFF);
     expect_reg(ADDR_HILBERT, HILBERT_RESET, '1);
     expect_reg(ADDR_TABLE_ADDR, 0, 32'hFF);
     for (int z = 0; z < ZONES; z++) expect_reg(ADDR_ZONE_START + 16'(4 * z), 0, 32'h3FFF);
@@ -2340,7 +2423,7 @@
     // registers back at their reset values, core state kept
     note("registers after the reset");
     expect_reg(ADDR_ID, ID_VALUE, '1);
-    expect_reg(ADDR_ENV_FRACTION, 32'h80, 32'hFF);
+    expect_reg(ADDR_ENV_FRACTION, 32'h80, 32'h1_FFFF);
     expect_reg(ADDR_HILBERT, HILBERT_RESET, '1);
     expect_reg(ADDR_TABLE_ADDR, 0, 32'hFF);
     for (int z = 0; z < ZONES; z++) expect_reg(ADDR_ZONE_START + 16'(4 * z), 0, 32'h3FFF);
@@ -2774,6 +2857,239 @@
     wait_number(traffic_number + 2);
   endtask
 
+  // ENV_FRACTION of the production stepping: fraction_b, separate and the frame's cut-off
+  task automatic expect_register_domain_reset();
+    expect_reg(ADDR_ID, ID_VALUE, '1);
+    expect_reg(ADDR_CTRL, 0, '1);
+    expect_reg(ADDR_ENV_FRACTION, 32'h80, '1);
+    expect_reg(ADDR_HILBERT, HILBERT_RESET, '1);
+    expect_reg(ADDR_TABLE_ADDR, 0, '1);
+    for (int z = 0; z < ZONES; z++) expect_reg(ADDR_ZONE_START + 16'(4 * z), 0, '1);
+  endtask
+
+  task automatic fraction_write(logic [31:0] data, logic [3:0] strobe, logic [31:0] expected);
+    reg_write(ADDR_ENV_FRACTION, data, strobe);
+    expect_reg(ADDR_ENV_FRACTION, expected, '1);
+  endtask
+
+  // restart the sample numbers before zone 0 runs out of window
+  task automatic keep_in_window();
+    if (traffic_number < 200) return;
+    first_pending = 1'b1;
+    while (traffic_number != 0) @(negedge core_clk);
+    wait_number(6);
+  endtask
+
+  task automatic wait_frames(int count);
+    repeat (count) begin
+      keep_in_window();
+      after_start(0);
+    end
+  endtask
+
+  task automatic expect_envelope(int value, int count);
+    int seen;
+    seen = 0;
+    while (seen < count) begin
+      @(negedge core_clk);
+      if (env_valid !== 1'b1) continue;
+      seen++;
+      if (env_data !== 16'(value)) fail($sformatf("line %0d env_data %0d, worked by hand as %0d", env_line, env_data, value));
+    end
+  endtask
+
+  // Hold every magnitude at its level until the history is full and each envelope sample seen comes
+  // from such frames, then compare a few samples with the value worked by hand.
+  task automatic level_case(int reference, int null_a, int null_b, logic [31:0] fraction, int value);
+    note($sformatf("magnitudes %0d, %0d and %0d with ENV_FRACTION %h give %0d", reference, null_a, null_b, fraction,
+                   value));
+    target_level = '{reference, null_a, null_b};
+    target_kind = TARGET_LEVELS;
+    after_start(1);
+    reg_write(ADDR_ENV_FRACTION, fraction);
+    wait_frames(21);
+    expect_envelope(value, 6);
+    target_kind = TARGET_RANDOM;
+  endtask
+
+  task automatic run_null_fractions();
+    localparam logic [31:0] CUT_NEW = 32'h1_30D0;
+    localparam logic [31:0] CUT_OLD = 32'h0_C020;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] previous;
+    logic [1:0] read_resp;
+    logic [1:0] write_resp;
+    int pairs [12][2] = '{'{8'h60, 8'hA0}, '{8'hA0, 8'h60}, '{0, 255}, '{255, 0}, '{0, 8'h90}, '{8'hC0, 0},
+                          '{255, 8'h20}, '{8'h11, 255}, '{1, 254}, '{254, 1}, '{0, 1}, '{255, 254}};
+    int aims [4] = '{-9, 2, -8, 0};
+    int at;
+    int start;
+    int accepted;
+    int offset;
+    int slot;
+    int either_before;
+    int before_cut;
+    int after_cut;
+    int missing;
+
+    note("every register after reset");
+    expect_reg(ADDR_STATUS, 0, '1);
+    expect_reg(ADDR_DROPS, 0, '1);
+    expect_reg(ADDR_ENV_SHIFT, 0, '1);
+    expect_reg(ADDR_TABLE_COMMIT, 0, '1);
+    expect_register_domain_reset();
+
+    note("byte strobes and unnamed bits of ENV_FRACTION");
+    fraction_write(32'hFFFF_FFFF, 4'b1000, 32'h0_0080);
+    fraction_write(32'hFFFF_FFFF, 4'b0100, 32'h1_0080);
+    fraction_write(32'h0000_5A00, 4'b0010, 32'h1_5A80);
+    fraction_write(32'hFFFF_FF3C, 4'b0001, 32'h1_5A3C);
+    fraction_write(32'h0000_0000, 4'b0100, 32'h0_5A3C);
+    fraction_write(32'hFFFE_FFFF, 4'b1111, 32'h0_FFFF);
+    fraction_write(32'h0000_0080, 4'b1111, 32'h0_0080);
+
+    // the release 1.0 testbench writes ones to unnamed bits of CTRL and to 0x0024
+    note("release 1.0 writes to unnamed bits");
+    reg_write(16'h0024, 32'hFFFF_FFFF);
+    expect_reg(16'h0024, 0, '1);
+    reg_write(ADDR_CTRL, 32'hFFFF_FFF8);
+    expect_reg(ADDR_CTRL, 0, '1);
+    expect_reg(ADDR_ENV_FRACTION, 32'h80, '1);
+
+    note("imaging with planned cascade sums");
+    target_kind = TARGET_RANDOM;
+    small_setup(1'b1);
+    wait_number(24);
+
+    // two frames at each fraction, with nulls small enough that even 255 leaves most results in range
+    note("separate 0 over every fraction, fraction_b at random");
+    target_range = '{30000, 8000, 8000};
+    for (int fraction = 0; fraction < 256; fraction++) begin
+      keep_in_window();
+      value = {15'($urandom), 1'b0, fraction % 3 == 0 ? 8'h00 : 8'($urandom), 8'(fraction)};
+      after_start(1);
+      reg_write(ADDR_ENV_FRACTION, value);
+      wait_frames(1);
+    end
+    wait_frames(2);
+    target_range = '{30000, 10000, 10000};
+
+    note("separate 1 with unequal fractions");
+    for (int k = 0; k < 28; k++) begin
+      if (k < 12) value = {15'd0, 1'b1, 8'(pairs[k][1]), 8'(pairs[k][0])};
+      else value = {15'($urandom), 1'b1, 16'($urandom)};
+      after_start(1);
+      reg_write(ADDR_ENV_FRACTION, value);
+      wait_frames(3);
+    end
+
+    note("clips at both ends");
+    level_case(100000, 3000, 200000, 32'h1_00FF, 65535);
+    level_case(1000, 100, 2000, 32'h1_FF00, 0);
+    level_case(66000, 1000, 1000, 32'h1_9070, 65000);
+
+    // the case in which a mode bit in CTRL would have broken release 1.0 software
+    note("release 1.0 register sequence after separate was set");
+    level_case(1000, 1000, 1000, 32'h1_8040, 250);
+    after_start(1);
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
+    reg_write(16'h0024, $urandom);
+    reg_write(ADDR_ENV_SHIFT, 32'h0);
+    reg_write(ADDR_HILBERT, HILBERT_RESET);
+    level_case(1000, 1000, 1000, 32'h40, 500);
+
+    // one write changes both fractions and the mode, so a frame takes all of them or none
+    note("ENV_FRACTION rewritten during imaging");
+    either_before = settings_either;
+    for (int k = 0; k < 42; k++) begin
+      keep_in_window();
+      after_start(k % 21);
+      reg_write(ADDR_ENV_FRACTION, k % 2 == 0 ? 32'h1_A060 : 32'h0_0080);
+    end
+    wait_frames(6);
+    if (settings_either == either_before) fail("bench: no ENV_FRACTION write met a frame's cut-off");
+    else note($sformatf("%0d frames met a write in frame cycles -8 to 0", settings_either - either_before));
+
+    // Frame cycles -9 and 2 land on a cfg_clk edge or one cycle earlier, both outside the cut-off.
+    note("ENV_FRACTION written just before and just after the cut-off");
+    target_level = '{40000, 20000, 30000};
+    target_kind = TARGET_LEVELS;
+    wait_frames(16);
+    before_cut = 0;
+    after_cut = 0;
+    for (int k = 0; k < 24; k++) begin
+      keep_in_window();
+      previous = 32'(settings_now.fraction);
+      value = previous == CUT_NEW ? CUT_OLD : CUT_NEW;
+      next_sample(at);
+      start = traffic_next + start_offset;
+      write_at(ADDR_ENV_FRACTION, value, start + aims[k % 4], accepted);
+      while (last_accept < start && cycle <= start + 1) @(negedge core_clk);
+      if (last_accept != start) begin
+        fail($sformatf("bench: no frame at %0d after the write at %0d", start, accepted));
+        continue;
+      end
+      offset = accepted - start;
+      slot = (frame_count - 1) % SLOTS;
+      if (offset < -8) begin
+        before_cut++;
+        if (frame_settings_open[slot] || frame_settings[slot].fraction != value[16:0])
+          fail($sformatf("bench: the write in frame cycle %0d is not the frame's only setting", offset));
+      end else if (offset > 0) begin
+        after_cut++;
+        if (frame_settings_open[slot] || frame_settings[slot].fraction != previous[16:0])
+          fail($sformatf("bench: the write in frame cycle %0d is one of the frame's settings", offset));
+      end
+      note($sformatf("write in frame cycle %0d", offset));
+      wait_frames(1);
+    end
+    if (before_cut < 4 || after_cut < 4)
+      fail($sformatf("bench: %0d writes before the cut-off and %0d after it", before_cut, after_cut));
+    target_kind = TARGET_RANDOM;
+
+    note("register reset in mid-traffic with separate set");
+    wait_frames(4);
+    after_start(1);
+    reg_write(ADDR_ENV_FRACTION, 32'h1_5AC4);
+    wait_frames(6);
+    after_start(3);
+    cfg_rst_n = 1'b0;
+    wait_cycles(40);
+
+    // release, with a read and a write in the first cycle after
+    drive_slot();
+    cfg_rst_n = 1'b1;
+    fork
+      axi_read(ADDR_ENV_FRACTION, data, read_resp, 1'b1);
+      axi_write(ADDR_ENV_SHIFT, 32'd2, 4'hF, write_resp, 1'b1);
+    join
+    if (data !== 32'h80 || read_resp !== 2'b00 || write_resp !== 2'b00)
+      fail($sformatf("first access after the register reset: ENV_FRACTION %h response %b, write response %b", data,
+                     read_resp, write_resp));
+    expect_reg(ADDR_ENV_SHIFT, 2, '1);
+    expect_register_domain_reset();
+
+    note("imaging again at the reset value");
+    reg_write(ADDR_ENV_SHIFT, 32'd0);
+    for (int z = 1; z < ZONES; z++) reg_write(ADDR_ZONE_START + 16'(4 * z), 32'd16383);
+    keep_in_window();
+    after_planned_start();
+    set_ctrl(1'b1, 1'b0, 1'b1);
+    wait_frames(30);
+    drain();
+    expect_reg(ADDR_STATUS, 0, '1);
+
+    // every case must have been met by a checked sample
+    for (int k = 0; k < CASES; k++) begin
+      note($sformatf("%0d samples: %s", case_count[k], case_name[k]));
+      if (case_count[k] == 0) fail($sformatf("bench: no checked envelope sample with %s", case_name[k]));
+    end
+    missing = 0;
+    foreach (joint_fraction_seen[f]) if (!joint_fraction_seen[f]) missing++;
+    if (missing > 0) fail($sformatf("bench: %0d fractions with separate 0 met no checked sample in range", missing));
+  endtask
+
   // error detection and status
   int edge_offsets [3] = '{6, 19, 0};
   int saturate_count = 65600;
@@ -3152,6 +3468,7 @@
       end
       "registers": run_registers();
       "first_slice": run_first_slice();
+      "null_fractions": run_null_fractions();
       default: fail("unknown test");
     endcase
 
