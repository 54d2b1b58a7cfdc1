// Shannon-RXBF slice testbench

`timescale 1ns / 1ps

module rxbf_tb;

  import rxbf_tb_pkg::*;

  localparam int NEVER = 1 << 30;
  localparam int SLOTS = 16;
  localparam int RECORDS = 256;
  localparam int PATIENCE = 400;
  localparam int WORKLOAD_SAMPLES = 16384;
  localparam int WORKLOAD_REGS = 8192;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // front end and sequencer
  logic fe_valid = 1'b0;
  logic fe_first = 1'b0;
  logic [383:0] fe_data = '0;
  logic seq_start = 1'b0;
  logic [13:0] seq_depth = '0;

  // register interface
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b1;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [15:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b1;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // cascade and envelope
  logic cas_in_valid = 1'b0;
  logic [2:0] cas_in_line = '0;
  logic [31:0] cas_in_ref = '0;
  logic [31:0] cas_in_null_a = '0;
  logic [31:0] cas_in_null_b = '0;
  wire cas_out_valid;
  wire [2:0] cas_out_line;
  wire [31:0] cas_out_ref;
  wire [31:0] cas_out_null_a;
  wire [31:0] cas_out_null_b;
  wire env_valid;
  wire [2:0] env_line;
  wire [15:0] env_data;

  // scan, idle in functional mode
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  rxbf dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .fe_data(fe_data),
    .seq_start(seq_start),
    .seq_depth(seq_depth),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cas_in_valid(cas_in_valid),
    .cas_in_line(cas_in_line),
    .cas_in_ref(cas_in_ref),
    .cas_in_null_a(cas_in_null_a),
    .cas_in_null_b(cas_in_null_b),
    .cas_out_valid(cas_out_valid),
    .cas_out_line(cas_out_line),
    .cas_out_ref(cas_out_ref),
    .cas_out_null_a(cas_out_null_a),
    .cas_out_null_b(cas_out_null_b),
    .env_valid(env_valid),
    .env_line(env_line),
    .env_data(env_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, cfg_clk at half rate with rising edges aligned
  real period_ns = 0.943;
  real high_ns = 0.471;
  real low_ns = 0.472;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      cfg_clk = 1'b1;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
      cfg_clk = 1'b0;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // Hold these loop counts in variables, so that Verilator does not unroll the
  // heavy loops. Unrolled, the testbench took ten minutes to compile.
  int lane_count = LANES;
  int sweep_steps = 21;
  int sweep_delays = 504;

  // cycle count and reporting
  int cycle = 0;
  int errors = 0;
  int cycle_limit = 60000;
  string test_name = "workload";

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR [%0d] %s: %s", cycle, test_name, message);
    if (errors == 25) $display("ERROR [%0d] %s: further errors are counted only", cycle, test_name);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_of(int a, int b);
    return a < b ? a : b;
  endfunction

  // planned stimulus, keyed by the cycle that samples it
  logic [384:0] fe_plan [int];
  logic [13:0] seq_plan [int];
  logic [99:0] cas_plan [int];
  bit quiet_idle = 1'b0;
  bit flood_starts = 1'b0;

  // drive the plan, or junk where the inputs carry no meaning
  always @(negedge core_clk) begin
    if (fe_plan.exists(cycle)) begin
      fe_valid = 1'b1;
      {fe_first, fe_data} = fe_plan[cycle];
      fe_plan.delete(cycle);
    end else if (quiet_idle) begin
      fe_valid = 1'b0;
      fe_first = 1'b0;
    end else begin
      fe_valid = 1'b0;
      fe_first = 1'($urandom);
      for (int k = 0; k < 12; k++) fe_data[32 * k +: 32] = $urandom;
    end

    if (seq_plan.exists(cycle)) begin
      seq_start = 1'b1;
      seq_depth = seq_plan[cycle];
      seq_plan.delete(cycle);
    end else begin
      seq_start = flood_starts;
      if (!quiet_idle) seq_depth = 14'($urandom);
    end

    if (cas_plan.exists(cycle)) begin
      {cas_in_valid, cas_in_line, cas_in_ref, cas_in_null_a, cas_in_null_b} = cas_plan[cycle];
      cas_plan.delete(cycle);
    end else if (quiet_idle) begin
      {cas_in_valid, cas_in_line, cas_in_ref, cas_in_null_a, cas_in_null_b} = '0;
    end else begin
      {cas_in_valid, cas_in_line} = 4'($urandom);
      cas_in_ref = $urandom;
      cas_in_null_a = $urandom;
      cas_in_null_b = $urandom;
    end
  end

  // reset ports as seen at each rising edge
  int core_assert_at = 0;
  int core_release_at = NEVER;
  int cfg_assert_at = 0;
  int cfg_release_at = NEVER;
  logic core_port_seen = 1'b0;
  logic cfg_port_seen = 1'b0;

  // Each reset acts two to three cycles of its own clock after the port moves,
  // so the windows below leave a margin of one core cycle either way. Cascade
  // words sampled while the core reset is held are lost, so cas_out_valid stays
  // low until four cycles after the held window.
  // 0 running, 1 held, 2 either
  function automatic int core_state(int c);
    if (c < core_assert_at) return 0;
    if (c < core_assert_at + 4) return 2;
    if (c <= core_release_at + 1) return 1;
    if (c <= core_release_at + 4) return 2;
    return 0;
  endfunction

  function automatic int cfg_state(int c);
    if (c < cfg_assert_at) return 0;
    if (c < cfg_assert_at + 8) return 2;
    if (c <= cfg_release_at + 1) return 1;
    if (c <= cfg_release_at + 8) return 2;
    return 0;
  endfunction

  // register-domain settings and their recent changes
  settings_t settings_now;
  settings_t settings_base;
  settings_t change_value [$];
  int change_early [$];
  int change_late [$];
  int first_slice_quiet_from = -NEVER;
  int first_slice_quiet_to = -NEVER;
  logic [7:0] table_addr_now = '0;

  function automatic void settings_change(int early, int late, settings_t value);
    if (value == settings_now) return;
    if (value.ctrl[1] != settings_now.ctrl[1]) begin
      first_slice_quiet_from = early;
      first_slice_quiet_to = late + 16;
    end
    settings_now = value;
    change_value.push_back(value);
    change_early.push_back(early);
    change_late.push_back(late);
    if (change_value.size() > 16) begin
      settings_base = change_value.pop_front();
      void'(change_early.pop_front());
      void'(change_late.pop_front());
    end
  endfunction

  // A write accepted before frame cycle -8 applies and one after frame cycle 0 does not.
  function automatic void settings_range(int start, output int low, output int high);
    low = -1;
    for (int k = 0; k < change_value.size(); k++) begin
      if (change_late[k] < start - 8) low = k;
    end
    high = low;
    for (int k = low + 1; k < change_value.size(); k++) begin
      if (change_early[k] <= start) high = k;
    end
  endfunction

  function automatic settings_t settings_pick(int index);
    return index < 0 ? settings_base : change_value[index];
  endfunction

  // captured samples by sample number
  int samples [CHANNELS][16384];
  int sample_number = 0;
  bit have_first = 1'b0;
  int last_capture = -NEVER;
  int first_capture_at = -NEVER;
  int samples_captured = 0;
  int samples_dropped = 0;

  // STATUS and DROPS as the slice must hold them
  logic [2:0] status_expect = '0;
  int status_touch = 0;
  int drops_log [$];
  int drops_settled = 0;
  int drops_cleared_at = -NEVER;
  int starts_dropped = 0;

  function automatic void status_set(logic [2:0] bits, int settle);
    status_expect |= bits;
    status_touch = max_of(status_touch, settle);
  endfunction

  function automatic void drop_start(int c);
    starts_dropped++;
    drops_log.push_back(c);
    while (drops_log.size() > 0 && drops_log[0] < c - 200) begin
      void'(drops_log.pop_front());
      drops_settled++;
    end
  endfunction

  function automatic int drops_total();
    return min_of(drops_settled + drops_log.size(), 65535);
  endfunction

  // tables, staging register and the last commit
  logic [127:0] table_mem [TABLES][ENTRIES];
  bit table_known [ENTRIES];
  logic [31:0] staging [TABLES][4];
  bit [23:0] staging_known = '0;
  int commit_entry = 0;
  int commit_accept = NEVER;
  int commit_response = -NEVER;
  bit commit_open = 1'b0;
  logic [127:0] commit_old [TABLES];
  bit commit_old_known = 1'b0;
  int commits_done = 0;

  function automatic void commit_begin(int c);
    commit_entry = int'(table_addr_now);
    for (int t = 0; t < TABLES; t++) begin
      commit_old[t] = table_mem[t][commit_entry];
      for (int w = 0; w < 4; w++) table_mem[t][commit_entry][32 * w +: 32] = staging[t][w];
    end
    commit_old_known = table_known[commit_entry];
    table_known[commit_entry] = &staging_known;
    commit_open = 1'b1;
    commit_accept = c;
    commit_response = NEVER;
  endfunction

  function automatic void commit_end(int c, bit refused);
    commit_open = 1'b0;
    commit_response = c;
    commits_done++;
    if (refused) begin
      for (int t = 0; t < TABLES; t++) table_mem[t][commit_entry] = commit_old[t];
      table_known[commit_entry] = commit_old_known;
      commit_accept = NEVER;
    end
  endfunction

  // frames in flight
  int frame_count = 0;
  int frames_checked = 0;
  int words_checked = 0;
  int words_unchecked = 0;
  bit expect_all_checked = 1'b1;
  int last_accept = -NEVER;
  int frame_id [SLOTS];
  int frame_t0 [SLOTS];
  int frame_depth [SLOTS];
  settings_t frame_settings [SLOTS];
  bit [1:0] frame_mask [SLOTS];
  int frame_candidates [SLOTS];
  int frames_either = 0;
  int frames_old = 0;
  int frames_new = 0;
  bit [7:0] frame_known [SLOTS][2];
  logic [31:0] frame_sum [SLOTS][2][LINES][3];
  int frame_words [SLOTS];
  int frame_first_word [SLOTS];
  int frame_last_word [SLOTS];

  // cascade cycles due for accepted frames
  int due_in_cycle [64];
  int due_in_slot [64];
  int due_out_cycle [64];
  int due_out_slot [64];
  logic [99:0] cas_in_seen [8];

  // what each accepted frame showed, for the runs that look back
  int record_depth [RECORDS];
  int record_t0 [RECORDS];
  logic [31:0] record_out [RECORDS][LINES][3];
  logic [31:0] record_in [RECORDS][LINES][3];

  // envelope history and the outputs still due
  longint history_value [LINES][16][3];
  bit history_written [LINES][16];
  bit history_known [LINES][16];
  int env_head = 0;
  int env_tail = 0;
  int env_line_due [64];
  int env_data_due [64];
  bit env_checked_due [64];
  int env_deadline [64];
  int env_seen = 0;
  int env_values_checked = 0;
  int env_values_clamped = 0;

  // figures measured at the ports
  int figure_sums = NEVER;
  int figure_spacing = NEVER;
  int figure_span = 0;
  int figure_latency = 0;

  // workload vectors
  bit workload_mode = 1'b0;
  int workload_first_id = 0;
  int workload_env_index = 0;
  int workload_env_count = 0;
  logic [99:0] workload_cascade [int];
  logic [19:0] workload_envelope [int];

  // register decode
  typedef enum int {
    REG_ID, REG_CTRL, REG_STATUS, REG_DROPS, REG_SHIFT, REG_FRACTION, REG_HILBERT,
    REG_TABLE_ADDR, REG_COMMIT, REG_ZONE, REG_TABLE, REG_NONE
  } reg_kind_t;

  // register interface monitor
  bit write_open = 1'b0;
  reg_kind_t write_kind;
  int write_index;
  int write_accept;
  bit write_answered = 1'b0;
  logic [1:0] write_resp;
  bit write_core_reset = 1'b0;
  logic [31:0] write_before;
  bit read_open = 1'b0;
  reg_kind_t read_kind;
  int read_index;
  int read_accept;
  bit read_answered = 1'b0;
  logic [31:0] read_data_first;
  logic [1:0] read_resp_first;
  logic [31:0] read_expect;
  logic [31:0] read_other;
  bit read_has_other;
  bit read_known;
  bit read_core_reset = 1'b0;
  int reads_checked = 0;
  int reads_unchecked = 0;
  int reads_accepted = 0;
  int writes_seen = 0;

  // core reset cancels everything in flight
  function automatic void core_reset_begins(int c);
    for (int k = 0; k < 64; k++) begin
      due_in_cycle[k] = -1;
      due_out_cycle[k] = -1;
    end
    env_head = env_tail;
    status_expect = '0;
    status_touch = max_of(status_touch, c + 8);
    drops_log.delete();
    drops_settled = 0;
    drops_cleared_at = c;
    have_first = 1'b0;
    last_accept = -NEVER;
    for (int line = 0; line < LINES; line++) begin
      for (int k = 0; k < 16; k++) history_written[line][k] = 1'b0;
    end
    if (write_open) write_core_reset = 1'b1;
    if (read_open) read_core_reset = 1'b1;
  endfunction

  function automatic void cfg_reset_begins(int c);
    settings_change(c, c + 7, settings_reset());
    table_addr_now = '0;
    staging_known = '0;
  endfunction

  // sample capture
  function automatic void model_sample(int c);
    int state;
    state = core_state(c);
    if (state == 1) return;
    if (state == 2) begin
      if (c >= core_release_at && fe_first) fail("bench: fe_first sample too close to a core reset release");
      return;
    end
    if (have_first && c - last_capture < MIN_SPACING) begin
      samples_dropped++;
      status_set(STATUS_SPACING, c + 8);
      return;
    end
    if (!fe_first && !have_first) return;
    sample_number = fe_first ? 0 : (sample_number + 1) % 16384;
    if (fe_first) first_capture_at = c;
    have_first = 1'b1;
    last_capture = c;
    samples_captured++;
    for (int channel = 0; channel < CHANNELS; channel++)
      samples[channel][sample_number] = int'($signed(fe_data[12 * channel +: 12]));
  endfunction

  // expected local sums of one frame, with the old entry as a second candidate
  // while a commit is in flight
  function automatic void frame_compute(int slot, int c);
    int depth;
    int zone;
    int step;
    int newest;
    int low_bound;
    int candidates;
    int entry;
    int delay;
    int coarse;
    int phase;
    int position;
    int value;
    int sums [3];
    bit line_ok;
    bit window;
    bit known;
    logic [127:0] words [TABLES];
    logic [23:0] field;
    settings_t s;

    depth = frame_depth[slot];
    s = frame_settings[slot];
    newest = sample_number;
    low_bound = max_of(0, newest - 127);
    zone = 0;
    step = 0;
    for (int z = ZONES - 1; z >= 0; z--) begin
      if (int'(s.zone[z]) <= depth) begin
        zone = z;
        step = depth - int'(s.zone[z]);
        break;
      end
    end

    candidates = 1;
    if (commit_accept <= c && commit_response >= c && (commit_entry & 15) == zone) candidates = 2;
    frame_mask[slot] = candidates == 2 ? 2'b11 : 2'b01;
    frame_candidates[slot] = candidates;
    window = 1'b0;

    for (int k = 0; k < candidates; k++) begin
      frame_known[slot][k] = '0;
      for (int line = 0; line < LINES; line++) begin
        line_ok = 1'b1;
        sums[0] = 0;
        sums[1] = 0;
        sums[2] = 0;
        for (int group = 0; group < GROUPS; group++) begin
          entry = entry_of(line, group, zone);
          if (k == 1 && entry == commit_entry) begin
            words = commit_old;
            known = commit_old_known;
          end else begin
            for (int t = 0; t < TABLES; t++) words[t] = table_mem[t][entry];
            known = table_known[entry];
          end
          if (!known) begin
            line_ok = 1'b0;
            continue;
          end
          for (int lane = 0; lane < lane_count; lane++) begin
            field = {words[2][8 * lane +: 8], words[1][8 * lane +: 8], words[0][8 * lane +: 8]};
            delay = lane_delay(field, step);
            coarse = delay >>> 2;
            phase = delay & 3;
            position = depth + coarse;
            if (position < low_bound || position > newest - 2) begin
              window = 1'b1;
              line_ok = 1'b0;
              continue;
            end
            value = interpolate(samples[2 * lane + group][position], samples[2 * lane + group][position + 1], phase);
            sums[0] += value * int'($signed(words[5][8 * lane +: 8]));
            sums[1] += value * int'($signed(words[3][8 * lane +: 8]));
            sums[2] += value * int'($signed(words[4][8 * lane +: 8]));
          end
        end
        frame_known[slot][k][line] = line_ok;
        for (int kind = 0; kind < 3; kind++) frame_sum[slot][k][line][kind] = 32'(sums[kind]);
      end
    end
    if (window) status_set(STATUS_WINDOW, c + 40);
  endfunction

  // frame start
  function automatic void model_start(int c, int depth);
    int state;
    int low;
    int high;
    bit any_on;
    bit all_on;
    bit same;
    settings_t s;
    int slot;

    state = core_state(c);
    if (state == 1) return;
    if (state == 2) begin
      if (c >= core_release_at) fail("bench: start too close to a core reset release");
      return;
    end

    if (!have_first || c - last_accept < MIN_SPACING) begin
      drop_start(c);
      return;
    end

    settings_range(c, low, high);
    any_on = 1'b0;
    all_on = 1'b1;
    same = 1'b1;
    for (int k = low; k <= high; k++) begin
      s = settings_pick(k);
      any_on |= s.ctrl[0];
      all_on &= s.ctrl[0];
      if (s != settings_pick(low)) same = 1'b0;
    end
    if (!any_on) begin
      drop_start(c);
      return;
    end
    if (!all_on || !same) begin
      fail($sformatf("bench: start at cycle %0d too close to a register change", c));
      return;
    end
    if (first_capture_at == c) fail("bench: start in the cycle of the first sample");

    if (last_accept > -NEVER) figure_spacing = min_of(figure_spacing, c - last_accept);
    last_accept = c;
    slot = frame_count % SLOTS;
    frame_id[slot] = frame_count;
    frame_t0[slot] = c;
    frame_depth[slot] = depth;
    frame_settings[slot] = s;
    frame_words[slot] = 0;
    frame_first_word[slot] = -1;
    frame_last_word[slot] = -1;
    record_depth[frame_count % RECORDS] = depth;
    record_t0[frame_count % RECORDS] = c;
    frame_count++;
    frame_compute(slot, c);
    for (int line = 0; line < LINES; line++) begin
      due_in_cycle[(c + 18 + 2 * line) & 63] = c + 18 + 2 * line;
      due_in_slot[(c + 18 + 2 * line) & 63] = slot;
      due_out_cycle[(c + 22 + 2 * line) & 63] = c + 22 + 2 * line;
      due_out_slot[(c + 22 + 2 * line) & 63] = slot;
    end
  endfunction

  // cascade input of an accepted frame
  function automatic void model_cascade_in(int c);
    int slot;
    int line;
    cas_in_seen[c & 7] = {cas_in_valid, cas_in_line, cas_in_ref, cas_in_null_a, cas_in_null_b};
    if (due_in_cycle[c & 63] != c) return;
    slot = due_in_slot[c & 63];
    line = (c - frame_t0[slot] - 18) / 2;
    if (frame_settings[slot].ctrl[1]) return;
    if (cas_in_valid !== 1'b1 || cas_in_line !== 3'(line)) status_set(STATUS_CASCADE, c + 8);
  endfunction

  // model step at each rising edge of core_clk
  always @(posedge core_clk) begin
    if (!core_rst_n && core_port_seen) begin
      core_assert_at = cycle;
      core_release_at = NEVER;
      core_reset_begins(cycle);
    end
    if (core_rst_n && !core_port_seen) core_release_at = cycle;
    core_port_seen = core_rst_n;
    if (!cfg_rst_n && cfg_port_seen) begin
      cfg_assert_at = cycle;
      cfg_release_at = NEVER;
      cfg_reset_begins(cycle);
    end
    if (cfg_rst_n && !cfg_port_seen) cfg_release_at = cycle;
    cfg_port_seen = cfg_rst_n;

    if (fe_valid === 1'b1) model_sample(cycle);
    if (seq_start === 1'b1) model_start(cycle, int'(seq_depth));
    model_cascade_in(cycle);
  end

  // envelope of one line once its own history entry is written
  function automatic void envelope_push(int slot, int line);
    int depth;
    int entry;
    bit checked;
    longint taps [3][15];
    longint magnitudes [3];
    settings_t s;
    s = frame_settings[slot];
    depth = frame_depth[slot];
    checked = 1'b1;
    for (int j = 0; j < 15; j++) begin
      entry = (depth - 14 + j) & 15;
      if (!history_written[line][entry] || !history_known[line][entry]) checked = 1'b0;
      for (int kind = 0; kind < 3; kind++) taps[kind][j] = history_value[line][entry][kind];
    end
    for (int kind = 0; kind < 3; kind++) magnitudes[kind] = hilbert_magnitude(taps[kind], s.hilbert);
    env_line_due[env_tail & 63] = line;
    env_data_due[env_tail & 63] = envelope_value(magnitudes[0], magnitudes[1], magnitudes[2], int'(s.fraction));
    env_checked_due[env_tail & 63] = checked;
    env_deadline[env_tail & 63] = frame_t0[slot] + ENVELOPE_DEADLINE;
    env_tail++;
  endfunction

  // cascade word of an accepted frame
  function automatic void check_due(int c, int slot);
    int line;
    int record;
    logic [99:0] presented;
    logic [31:0] seen [3];
    logic [31:0] given [3];
    logic [31:0] want [3];
    bit [1:0] still;
    bit compared;
    settings_t s;
    logic [99:0] expected_word;

    s = frame_settings[slot];
    line = (c - frame_t0[slot] - 22) / 2;
    record = frame_id[slot] % RECORDS;
    presented = s.ctrl[1] ? 100'd0 : cas_in_seen[(c - 4) & 7];
    given[0] = presented[95:64];
    given[1] = presented[63:32];
    given[2] = presented[31:0];
    seen[0] = cas_out_ref;
    seen[1] = cas_out_null_a;
    seen[2] = cas_out_null_b;

    if (cas_out_valid !== 1'b1 || cas_out_line !== 3'(line)) begin
      fail($sformatf("frame at %0d depth %0d line %0d: cas_out valid %b line %0d, expected 1 and %0d",
                     frame_t0[slot], frame_depth[slot], line, cas_out_valid, cas_out_line, line));
    end else begin
      frame_words[slot]++;
      if (line == 0) frame_first_word[slot] = c;
      if (line == LINES - 1) frame_last_word[slot] = c;
    end

    still = '0;
    compared = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (!frame_mask[slot][k]) continue;
      if (!frame_known[slot][k][line]) begin
        still[k] = 1'b1;
        continue;
      end
      compared = 1'b1;
      for (int kind = 0; kind < 3; kind++) want[kind] = given[kind] + frame_sum[slot][k][line][kind];
      if (seen[0] === want[0] && seen[1] === want[1] && seen[2] === want[2]) still[k] = 1'b1;
    end
    if (compared && still == '0) begin
      for (int kind = 0; kind < 3; kind++) want[kind] = given[kind] + frame_sum[slot][0][line][kind];
      fail($sformatf("frame at %0d depth %0d line %0d: sums %h %h %h, expected %h %h %h%s",
                     frame_t0[slot], frame_depth[slot], line, seen[0], seen[1], seen[2],
                     want[0], want[1], want[2], frame_mask[slot] == 2'b11 ? " (or the old entry)" : ""));
    end else begin
      frame_mask[slot] = still;
      if (compared) words_checked++;
      else words_unchecked++;
    end

    for (int kind = 0; kind < 3; kind++) begin
      record_out[record][line][kind] = seen[kind];
      record_in[record][line][kind] = given[kind];
    end

    // compare with the workload vectors
    if (workload_mode) begin
      expected_word = workload_cascade[(frame_id[slot] - workload_first_id) * LINES + line];
      if ({cas_out_valid, cas_out_line, cas_out_ref, cas_out_null_a, cas_out_null_b} !== {1'b1, expected_word[98:0]}) begin
        fail($sformatf("workload frame %0d line %0d: cas_out %h %h %h, vectors %h %h %h",
                       frame_id[slot] - workload_first_id, line, seen[0], seen[1], seen[2],
                       expected_word[95:64], expected_word[63:32], expected_word[31:0]));
      end
    end

    // cascade latency seen at the ports
    for (int back = 1; back <= 8; back++) begin
      if (cas_in_seen[(c - back) & 7][99] === 1'b1 && cas_in_seen[(c - back) & 7][98:96] === 3'(line) && !s.ctrl[1]) begin
        figure_latency = max_of(figure_latency, back);
        break;
      end
    end

    // history and envelope
    if (s.ctrl[2]) begin
      history_value[line][frame_depth[slot] & 15][0] = to_history(seen[0], int'(s.shift));
      history_value[line][frame_depth[slot] & 15][1] = to_history(seen[1], int'(s.shift));
      history_value[line][frame_depth[slot] & 15][2] = to_history(seen[2], int'(s.shift));
      history_written[line][frame_depth[slot] & 15] = 1'b1;
      history_known[line][frame_depth[slot] & 15] = !$isunknown({seen[0], seen[1], seen[2]});
      if (((frame_depth[slot] + line) & 3) == 0) envelope_push(slot, line);
    end

    if (line == LINES - 1) begin
      frames_checked++;
      if (frame_candidates[slot] == 2) begin
        frames_either++;
        if (frame_mask[slot] == 2'b10) frames_old++;
        if (frame_mask[slot] == 2'b01) frames_new++;
      end
      figure_sums = min_of(figure_sums, 3 * frame_words[slot]);
      if (frame_first_word[slot] >= 0 && frame_last_word[slot] >= 0)
        figure_span = max_of(figure_span, frame_last_word[slot] - frame_first_word[slot] + GROUPS);
    end
  endfunction

  // cascade and envelope outputs in every cycle
  function automatic void check_outputs(int c);
    logic [99:0] expected_word;
    logic [99:0] seen_word;
    int index;

    seen_word = {cas_out_valid, cas_out_line, cas_out_ref, cas_out_null_a, cas_out_null_b};
    if (c >= core_assert_at + 4 && c <= core_release_at + 5) begin
      if (cas_out_valid !== 1'b0) fail($sformatf("cas_out_valid is %b during core reset", cas_out_valid));
    end else if (c >= core_assert_at && c < core_assert_at + 4) begin
    end else if (c >= core_release_at + 6 && c <= core_release_at + 7) begin
    end else if (due_out_cycle[c & 63] == c) begin
      check_due(c, due_out_slot[c & 63]);
    end else if (c >= first_slice_quiet_from && c <= first_slice_quiet_to) begin
    end else begin
      expected_word = settings_now.ctrl[1] ? 100'd0 : cas_in_seen[(c - 4) & 7];
      if (seen_word !== expected_word) begin
        fail($sformatf("cas_out %h, expected the word of cycle %0d %h", seen_word, c - 4, expected_word));
      end
    end

    if (c >= core_assert_at && c < core_assert_at + 4) return;
    if (env_valid === 1'b1) begin
      env_seen++;
      if (env_head == env_tail) begin
        fail($sformatf("env_valid with no envelope sample due (line %0d data %0d)", env_line, env_data));
      end else begin
        index = env_head & 63;
        env_head++;
        if (env_line !== 3'(env_line_due[index])) begin
          fail($sformatf("env_line %0d, expected %0d", env_line, env_line_due[index]));
        end else if (env_checked_due[index]) begin
          env_values_checked++;
          if (env_data_due[index] == 0 || env_data_due[index] == 65535) env_values_clamped++;
          if (env_data !== 16'(env_data_due[index]))
            fail($sformatf("line %0d env_data %0d, expected %0d", env_line, env_data, env_data_due[index]));
        end
        if (workload_mode) begin
          if (workload_env_index >= workload_env_count) begin
            fail("workload: more envelope samples than the vectors hold");
          end else begin
            if (env_line !== workload_envelope[workload_env_index][18:16] ||
                (!workload_envelope[workload_env_index][19] && env_data !== workload_envelope[workload_env_index][15:0]))
              fail($sformatf("workload envelope %0d: line %0d data %0d, vectors line %0d data %0d%s",
                             workload_env_index, env_line, env_data, workload_envelope[workload_env_index][18:16],
                             workload_envelope[workload_env_index][15:0],
                             workload_envelope[workload_env_index][19] ? " (unchecked)" : ""));
          end
          workload_env_index++;
        end
      end
    end else if (env_valid !== 1'b0) begin
      fail("env_valid is unknown");
    end
    if (env_head != env_tail && env_deadline[env_head & 63] < c) begin
      fail($sformatf("envelope sample of line %0d missing by cycle %0d", env_line_due[env_head & 63],
                     env_deadline[env_head & 63]));
      env_head++;
    end
  endfunction

  always @(negedge core_clk) check_outputs(cycle);

  function automatic reg_kind_t decode(logic [15:0] addr, output int index);
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    index = 0;
    if (word == ADDR_ID) return REG_ID;
    if (word == ADDR_CTRL) return REG_CTRL;
    if (word == ADDR_STATUS) return REG_STATUS;
    if (word == ADDR_DROPS) return REG_DROPS;
    if (word == ADDR_ENV_SHIFT) return REG_SHIFT;
    if (word == ADDR_ENV_FRACTION) return REG_FRACTION;
    if (word == ADDR_HILBERT) return REG_HILBERT;
    if (word == ADDR_TABLE_ADDR) return REG_TABLE_ADDR;
    if (word == ADDR_TABLE_COMMIT) return REG_COMMIT;
    if (word >= ADDR_ZONE_START && word < ADDR_ZONE_START + 16'h40) begin
      index = int'(word - ADDR_ZONE_START) / 4;
      return REG_ZONE;
    end
    if (word >= ADDR_TABLE && word < ADDR_TABLE + 16'h60) begin
      index = int'(word - ADDR_TABLE) / 4;
      return REG_TABLE;
    end
    return REG_NONE;
  endfunction

  function automatic logic [31:0] field_mask(reg_kind_t kind);
    case (kind)
      REG_CTRL, REG_STATUS: return 32'h7;
      REG_DROPS: return 32'hFFFF;
      REG_SHIFT: return 32'hF;
      REG_FRACTION, REG_TABLE_ADDR: return 32'hFF;
      REG_ZONE: return 32'h3FFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] cfg_value(reg_kind_t kind, int index);
    case (kind)
      REG_ID: return ID_VALUE;
      REG_CTRL: return 32'(settings_now.ctrl);
      REG_SHIFT: return 32'(settings_now.shift);
      REG_FRACTION: return 32'(settings_now.fraction);
      REG_HILBERT: return settings_now.hilbert;
      REG_TABLE_ADDR: return 32'(table_addr_now);
      REG_ZONE: return 32'(settings_now.zone[index]);
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] cfg_write_value(logic [15:0] addr);
    int index;
    reg_kind_t kind;
    kind = decode(addr, index);
    if (kind == REG_TABLE) return staging[index / 4][index % 4];
    return cfg_value(kind, index);
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) if (strobe[b]) value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  function automatic void model_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe, int c);
    settings_t s;
    int index;
    reg_kind_t kind;
    logic [31:0] value;

    kind = decode(addr, index);
    write_open = 1'b1;
    write_kind = kind;
    write_index = index;
    write_accept = c;
    write_answered = 1'b0;
    write_core_reset = 1'b0;
    write_before = cfg_value(kind, index);
    writes_seen++;
    s = settings_now;
    value = merge(cfg_value(kind, index), data, strobe);
    case (kind)
      REG_CTRL: s.ctrl = value[2:0];
      REG_SHIFT: s.shift = value[3:0];
      REG_FRACTION: s.fraction = value[7:0];
      REG_HILBERT: s.hilbert = value;
      REG_ZONE: s.zone[index] = value[13:0];
      REG_TABLE_ADDR: table_addr_now = value[7:0];
      REG_STATUS: begin
        if (strobe[0]) status_expect &= ~data[2:0];
        status_touch = max_of(status_touch, c + 8);
      end
      REG_DROPS: begin
        drops_log.delete();
        drops_settled = 0;
        drops_cleared_at = c;
      end
      REG_COMMIT: commit_begin(c);
      REG_TABLE: begin
        staging[index / 4][index % 4] = merge(staging[index / 4][index % 4], data, strobe);
        if (strobe == 4'hF) staging_known[index] = 1'b1;
      end
      default: ;
    endcase
    settings_change(c, c, s);
    if (read_open && read_kind == kind && read_index == index && kind != REG_TABLE) begin
      read_other = cfg_value(kind, index);
      read_has_other = 1'b1;
    end
  endfunction

  function automatic void model_read(logic [15:0] addr, int c);
    int entry;
    read_kind = decode(addr, read_index);
    reads_accepted++;
    read_open = 1'b1;
    read_accept = c;
    read_answered = 1'b0;
    read_core_reset = 1'b0;
    read_has_other = 1'b0;
    read_known = 1'b1;
    read_expect = cfg_value(read_kind, read_index);
    if (write_open && write_kind == read_kind && write_index == read_index) begin
      read_other = write_before;
      read_has_other = 1'b1;
    end
    if (read_kind == REG_TABLE) begin
      entry = int'(table_addr_now);
      read_expect = table_mem[read_index / 4][entry][32 * (read_index % 4) +: 32];
      read_known = table_known[entry];
      if (commit_accept <= c && commit_response >= c && commit_entry == entry) begin
        read_other = commit_old[read_index / 4][32 * (read_index % 4) +: 32];
        read_has_other = 1'b1;
        read_known &= commit_old_known;
      end
    end
  endfunction

  function automatic void read_done(int c, logic [31:0] data, logic [1:0] resp);
    logic [31:0] mask;
    int low;
    int high;
    mask = field_mask(read_kind);
    if (resp == 2'b10) begin
      if (!(read_kind == REG_TABLE && read_core_reset)) fail($sformatf("read of kind %0d answered SLVERR", read_kind));
      else if (data !== 32'h0) fail("refused table read returned data");
      return;
    end
    if (resp !== 2'b00) begin
      fail($sformatf("read answered with response %b", resp));
      return;
    end
    if ($isunknown(data) && read_known && read_kind != REG_COMMIT) begin
      fail($sformatf("read of kind %0d index %0d (table entry %0d) returned %h, expected %h", read_kind, read_index,
                     table_addr_now, data, read_expect));
      return;
    end
    case (read_kind)
      REG_STATUS: begin
        if (status_touch < read_accept - 2 && !read_core_reset) begin
          reads_checked++;
          if ((data & mask) !== 32'(status_expect)) fail($sformatf("STATUS %h, expected %h", data & mask, status_expect));
        end else reads_unchecked++;
      end
      REG_DROPS: begin
        if (drops_cleared_at < read_accept - 16 && !read_core_reset) begin
          low = drops_settled;
          foreach (drops_log[k]) if (drops_log[k] < read_accept - 8) low++;
          high = drops_total();
          low = min_of(low, 65535);
          reads_checked++;
          if (int'(data & mask) < low || int'(data & mask) > high)
            fail($sformatf("DROPS %0d, expected %0d%s", data & mask, high, low == high ? "" : $sformatf(" or down to %0d", low)));
        end else reads_unchecked++;
      end
      REG_COMMIT: reads_unchecked++;
      REG_NONE: begin
        reads_checked++;
        if (data !== 32'h0) fail($sformatf("undecoded address read %h", data));
      end
      REG_TABLE: begin
        if (!read_known) reads_unchecked++;
        else begin
          reads_checked++;
          if (data !== read_expect && !(read_has_other && data === read_other))
            fail($sformatf("table %0d word %0d entry %0d read %h, expected %h", read_index / 4, read_index % 4,
                           table_addr_now, data, read_expect));
        end
      end
      default: begin
        reads_checked++;
        if ((data & mask) !== (read_expect & mask) && !(read_has_other && (data & mask) === (read_other & mask)))
          fail($sformatf("register kind %0d index %0d read %h, expected %h", read_kind, read_index, data & mask,
                         read_expect & mask));
      end
    endcase
  endfunction

  // At the core falling edge before each cfg_clk rising edge, every input has
  // been still for half a cfg cycle, so ready and valid show what that edge takes.
  function automatic void axi_check(int c);
    int state;
    bit write_taken;
    bit data_taken;
    int index;

    state = cfg_state(c);
    if (state == 1) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("register interface active during its reset (aw %b w %b ar %b b %b r %b)", axi_awready,
                       axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      write_open = 1'b0;
      read_open = 1'b0;
      return;
    end
    if (state == 0 && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
      fail("register interface handshake unknown");
      return;
    end

    // write response
    if (axi_bvalid === 1'b1) begin
      if (!write_open) begin
        fail("write response with no write open");
      end else begin
        if (!write_answered) begin
          write_answered = 1'b1;
          write_resp = axi_bresp;
          if (axi_bresp == 2'b10 && !(write_kind == REG_COMMIT && write_core_reset))
            fail($sformatf("write of kind %0d answered SLVERR", write_kind));
          else if (axi_bresp != 2'b00 && axi_bresp != 2'b10)
            fail($sformatf("write answered with response %b", axi_bresp));
          if (write_kind == REG_COMMIT) commit_end(c, axi_bresp == 2'b10);
        end else if (axi_bresp !== write_resp) begin
          fail("write response changed while waiting");
        end
        if (axi_bready) write_open = 1'b0;
      end
    end else if (write_open && write_answered && state == 0) begin
      fail("write response withdrawn before it was taken");
    end

    // write address and data
    write_taken = axi_awvalid && axi_awready === 1'b1;
    data_taken = axi_wvalid && axi_wready === 1'b1;
    if (write_taken != data_taken) fail("write address and data accepted apart");
    if (write_taken && data_taken) begin
      if (write_open) fail("write accepted while the previous one is unanswered");
      if (core_state(c) == 1 && decode(axi_awaddr, index) inside {REG_STATUS, REG_DROPS, REG_COMMIT})
        fail($sformatf("write to %h accepted during core reset", axi_awaddr));
      model_write(axi_awaddr, axi_wdata, axi_wstrb, c);
    end

    // read data
    if (axi_rvalid === 1'b1) begin
      if (!read_open) begin
        fail("read data with no read open");
      end else begin
        if (!read_answered) begin
          read_answered = 1'b1;
          read_data_first = axi_rdata;
          read_resp_first = axi_rresp;
        end else if (axi_rdata !== read_data_first || axi_rresp !== read_resp_first) begin
          fail("read data changed while waiting");
        end
        if (axi_rready) begin
          read_open = 1'b0;
          read_done(c, read_data_first, read_resp_first);
        end
      end
    end else if (read_open && read_answered && state == 0) begin
      fail("read data withdrawn before it was taken");
    end

    // read address
    if (axi_arvalid && axi_arready === 1'b1) begin
      if (read_open) fail("read accepted while the previous one is unanswered");
      if (core_state(c) == 1 && decode(axi_araddr, index) inside {REG_STATUS, REG_DROPS, REG_TABLE})
        fail($sformatf("read of %h accepted during core reset", axi_araddr));
      model_read(axi_araddr, c);
    end
  endfunction

  always @(negedge core_clk) if (cfg_clk === 1'b0) axi_check(cycle);

  // register interface master, one process for each channel
  int ready_delay = 0;

  localparam int WRITE_PLAIN = 0;
  localparam int WRITE_SPLIT = 1;
  localparam int WRITE_HELD = 2;
  localparam int WRITE_LEFT = 3;

  bit write_busy = 1'b0;
  int write_served = 0;
  int write_mode = WRITE_PLAIN;
  logic [15:0] write_request_addr [2];
  logic [31:0] write_request_data [2];
  logic [3:0] write_request_strobe = 4'hF;
  bit write_request_now = 1'b0;
  int write_request_lead = 0;
  logic [1:0] write_request_resp;

  bit read_busy = 1'b0;
  int read_served = 0;
  logic [15:0] read_request_addr;
  bit read_request_now = 1'b0;
  bit read_request_left = 1'b0;
  logic [31:0] read_request_data;
  logic [1:0] read_request_resp;

  task automatic drive_slot();
    @(negedge core_clk);
    while (cfg_clk !== 1'b1) @(negedge core_clk);
  endtask

  task automatic sample_slot();
    @(negedge core_clk);
    while (cfg_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic wait_write_accept(string what);
    int waited;
    waited = 0;
    do begin
      sample_slot();
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < PATIENCE);
    if (waited >= PATIENCE) fail($sformatf("%s never accepted", what));
  endtask

  task automatic wait_write_response(string what);
    int waited;
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < PATIENCE) begin
      sample_slot();
      waited++;
    end
    if (waited >= PATIENCE) fail($sformatf("%s never answered", what));
  endtask

  // write channel
  always begin
    wait (write_busy);
    if (!write_request_now) drive_slot();
    axi_bready = ready_delay == 0;

    // present address and data, apart for a while when asked to
    if (write_mode == WRITE_SPLIT) begin
      if (write_request_lead > 0) begin
        axi_awvalid = 1'b1;
        axi_awaddr = write_request_addr[0];
      end else begin
        axi_wvalid = 1'b1;
        axi_wdata = write_request_data[0];
        axi_wstrb = write_request_strobe;
      end
      repeat (write_request_lead > 0 ? write_request_lead : -write_request_lead) sample_slot();
      drive_slot();
    end
    axi_awvalid = 1'b1;
    axi_awaddr = write_request_addr[0];
    axi_wvalid = 1'b1;
    axi_wdata = write_request_data[0];
    axi_wstrb = write_request_strobe;
    wait_write_accept($sformatf("write to %h", write_request_addr[0]));
    drive_slot();

    // a held write presents its follower at once and takes its own response late
    if (write_mode == WRITE_HELD) begin
      axi_bready = 1'b0;
      axi_awaddr = write_request_addr[1];
      axi_wdata = write_request_data[1];
      axi_wstrb = 4'hF;
      wait_write_response("held write");
      repeat (write_request_lead) sample_slot();
      drive_slot();
      axi_bready = 1'b1;
      wait_write_accept($sformatf("write to %h behind a held one", write_request_addr[1]));
      drive_slot();
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 16'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);

    // take the response, late when asked to, or leave it waiting
    if (write_mode == WRITE_LEFT) axi_bready = 1'b0;
    wait_write_response($sformatf("write to %h", write_request_addr[0]));
    if (ready_delay > 0 && write_mode != WRITE_LEFT) begin
      repeat ($urandom_range(0, ready_delay)) sample_slot();
      drive_slot();
      axi_bready = 1'b1;
      sample_slot();
    end
    write_request_resp = axi_bresp;
    write_served++;
    write_busy = 1'b0;
  end

  // read channel
  always begin
    int waited;
    wait (read_busy);
    if (!read_request_now) drive_slot();
    axi_arvalid = 1'b1;
    axi_araddr = read_request_addr;
    axi_rready = ready_delay == 0 && !read_request_left;

    // wait for acceptance
    waited = 0;
    do begin
      sample_slot();
      waited++;
    end while (axi_arready !== 1'b1 && waited < PATIENCE);
    if (waited >= PATIENCE) fail($sformatf("read of %h never accepted", read_request_addr));
    drive_slot();
    axi_arvalid = 1'b0;
    axi_araddr = 16'($urandom);

    // take the data, late when asked to
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < PATIENCE) begin
      sample_slot();
      waited++;
    end
    if (waited >= PATIENCE) fail($sformatf("read of %h never answered", read_request_addr));
    if (ready_delay > 0 && !read_request_left) begin
      repeat ($urandom_range(0, ready_delay)) sample_slot();
      drive_slot();
      axi_rready = 1'b1;
      sample_slot();
    end
    read_request_data = axi_rdata;
    read_request_resp = axi_rresp;
    read_served++;
    read_busy = 1'b0;
  end

  task automatic write_request(int mode, logic [15:0] addr, logic [31:0] data, logic [3:0] strobe, bit now, int lead,
                               logic [15:0] next_addr, logic [31:0] next_data, output logic [1:0] resp);
    int ticket;
    while (write_busy) @(negedge core_clk);
    write_mode = mode;
    write_request_addr[0] = addr;
    write_request_data[0] = data;
    write_request_addr[1] = next_addr;
    write_request_data[1] = next_data;
    write_request_strobe = strobe;
    write_request_now = now;
    write_request_lead = lead;
    ticket = write_served;
    write_busy = 1'b1;
    wait (write_served != ticket);
    resp = write_request_resp;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input bit now = 1'b0);
    write_request(WRITE_PLAIN, addr, data, strobe, now, 0, 16'h0, 32'h0, resp);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input bit now = 1'b0, input bit left = 1'b0);
    int ticket;
    while (read_busy) @(negedge core_clk);
    read_request_addr = addr;
    read_request_now = now;
    read_request_left = left;
    ticket = read_served;
    read_busy = 1'b1;
    wait (read_served != ticket);
    data = read_request_data;
    resp = read_request_resp;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strobe, resp);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("register %h read %h, expected %h", addr, data & mask, value & mask));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // wait until the model has accepted a new start, then some cycles more
  task automatic after_start(int offset);
    int seen;
    seen = last_accept;
    while (last_accept == seen) @(negedge core_clk);
    wait_cycles(offset);
  endtask

  task automatic set_ctrl(bit imaging, bit first_slice, bit envelope);
    reg_write(ADDR_CTRL, {29'd0, envelope, first_slice, imaging});
  endtask

  task automatic program_zones(int starts [16]);
    for (int z = 0; z < ZONES; z++) begin
      if (settings_now.zone[z] != 14'(starts[z])) reg_write(ADDR_ZONE_START + 16'(4 * z), 32'(starts[z]));
    end
  endtask

  // table entries built lane by lane
  logic [23:0] lane_field [LANES];
  logic [7:0] lane_weight [3][LANES];
  int entry_class = -1;

  localparam int CLASS_SMALL = 0;
  localparam int CLASS_BIG = 1;
  localparam int CLASS_FIXED = 2;

  function automatic int signed_weight(bit nonzero);
    int weight;
    do weight = $urandom_range(0, 255) - 128; while (nonzero && weight == 0);
    return weight;
  endfunction

  // SMALL keeps every read within two samples of the depth for any step up to 160.
  // BIG spans 2 to 38 samples for steps up to 31.
  function automatic logic [23:0] random_field(int kind);
    case (kind)
      CLASS_SMALL: return delay_field($urandom_range(4, 11), -int'($urandom_range(0, 8192)));
      CLASS_BIG: begin
        if ($urandom_range(0, 3) == 0) return delay_field($urandom_range(72, 88), int'($urandom_range(0, 16383)) - 8192);
        return delay_field($urandom_range(40, 120), int'($urandom_range(0, 8191)) - 4096);
      end
      default: return delay_field($urandom_range(100, 300), 0);
    endcase
  endfunction

  // fresh content, or a partial change of the previous entry to save bus writes
  task automatic random_entry(int kind);
    int quads [2];
    if (kind != entry_class) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        lane_field[lane] = random_field(kind);
        for (int tree = 0; tree < 3; tree++) lane_weight[tree][lane] = 8'(signed_weight(1'b0));
      end
      entry_class = kind;
      return;
    end
    quads[0] = $urandom_range(0, 3);
    quads[1] = $urandom_range(0, 3);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane / 4 == quads[0] || lane / 4 == quads[1]) lane_field[lane] = random_field(kind);
    end
    for (int tree = 0; tree < 3; tree++) begin
      quads[0] = $urandom_range(0, 3);
      for (int lane = 4 * quads[0]; lane < 4 * quads[0] + 4; lane++) lane_weight[tree][lane] = 8'(signed_weight(1'b0));
    end
  endtask

  function automatic logic [31:0] entry_word(int table_index, int word);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      case (table_index)
        0: value[8 * b +: 8] = lane_field[4 * word + b][7:0];
        1: value[8 * b +: 8] = lane_field[4 * word + b][15:8];
        2: value[8 * b +: 8] = lane_field[4 * word + b][23:16];
        3: value[8 * b +: 8] = lane_weight[1][4 * word + b];
        4: value[8 * b +: 8] = lane_weight[2][4 * word + b];
        default: value[8 * b +: 8] = lane_weight[0][4 * word + b];
      endcase
    end
    return value;
  endfunction

  // stage the words that differ, then commit at the entry
  task automatic load_entry(int entry);
    logic [31:0] value;
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < 4; w++) begin
        value = entry_word(t, w);
        if (!staging_known[4 * t + w] || staging[t][w] !== value) reg_write(table_word_addr(t, w), value);
      end
    end
    if (table_addr_now != 8'(entry)) reg_write(ADDR_TABLE_ADDR, 32'(entry));
    reg_write(ADDR_TABLE_COMMIT, $urandom);
  endtask

  task automatic load_zone(int zone, int kind);
    for (int line = 0; line < LINES; line++) begin
      for (int group = 0; group < GROUPS; group++) begin
        random_entry(kind);
        load_entry(entry_of(line, group, zone));
      end
    end
  endtask

  // traffic of samples at the 21/22-cycle cadence, with a start three cycles after each
  bit traffic_on = 1'b0;
  bit frames_on = 1'b0;
  bit first_pending = 1'b0;
  bit starts_unnumbered = 1'b0;
  int traffic_next = 0;
  int traffic_index = 0;
  int traffic_number = -1;
  int traffic_last_sample = -NEVER;
  int traffic_last_start = -NEVER;
  int shape = 0;
  int ramp_slope = 11;
  int start_offset = 3;
  bit start_walk = 1'b0;
  int lag_small = 4;
  int lag_big = 40;
  int lag_switch = 44;
  int cas_mode = 0;

  localparam int CAS_RANDOM = 0;
  localparam int CAS_SMALL = 1;
  localparam int CAS_ZERO = 2;

  function automatic int shape_value(int kind, int number, int channel);
    int position;
    int level;
    case (kind)
      1: return ramp_slope * (number - 85) + 13 * channel - 200;
      2: begin
        position = (number + 3 * channel) % 16;
        level = position < 8 ? position : 16 - position;
        return (level * 4095) / 8 - 2048;
      end
      default: return int'($urandom_range(0, 4095)) - 2048;
    endcase
  endfunction

  function automatic logic [31:0] cascade_sum();
    case (cas_mode)
      CAS_SMALL: return 32'(int'($urandom_range(0, 1 << 18)) - (1 << 17));
      CAS_ZERO: return 32'h0;
      default: return $urandom;
    endcase
  endfunction

  function automatic void plan_start(int start, int depth);
    seq_plan[start] = 14'(depth);
    for (int line = 0; line < LINES; line++)
      cas_plan[start + 18 + 2 * line] = {1'b1, 3'(line), cascade_sum(), cascade_sum(), cascade_sum()};
    traffic_last_start = start;
  endfunction

  function automatic int depth_for(int number);
    return number - (number < lag_switch ? lag_small : lag_big);
  endfunction

  function automatic void plan_sample(int at);
    logic [383:0] data;
    bit first;
    int depth;
    first = first_pending;
    first_pending = 1'b0;
    if (first) traffic_number = 0;
    else if (traffic_number >= 0) traffic_number++;
    for (int channel = 0; channel < CHANNELS; channel++)
      data[12 * channel +: 12] = 12'(shape_value(shape, traffic_number, channel));
    fe_plan[at] = {first, data};
    traffic_last_sample = at;
    if (frames_on) begin
      if (start_walk) start_offset = start_offset % 20 + 1;

      // skip the start that the walk would put too close, its words would land on the last frame's
      if (start_walk && at + start_offset - traffic_last_start < MIN_SPACING) begin
      end else if (traffic_number >= 0) begin
        depth = depth_for(traffic_number);
        if (depth >= 0) plan_start(at + start_offset, depth);
      end else if (starts_unnumbered) begin
        plan_start(at + start_offset, $urandom_range(0, 300));
      end
    end
    traffic_next = at + (traffic_index % 5 == 4 ? 22 : 21);
    traffic_index++;
  endfunction

  always @(negedge core_clk) begin
    if (traffic_on) begin
      if (traffic_next < cycle + 2) traffic_next = cycle + 2;
      if (traffic_next == cycle + 2) plan_sample(traffic_next);
    end
  end

  // wait until the next planned sample is known
  task automatic next_sample(output int at);
    while (traffic_last_sample <= cycle) @(negedge core_clk);
    at = traffic_last_sample;
  endtask

  // wait for the cycle after a planned start
  task automatic after_planned_start();
    while (cycle != traffic_last_start + 1) @(negedge core_clk);
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    frames_on = 1'b0;
    wait_cycles(ENVELOPE_DEADLINE + 40);
    if (env_head != env_tail) fail("envelope samples still due after the traffic stopped");
  endtask

  // hold both resets at power-up, then release them together
  task automatic start_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(16);
    drive_slot();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(12);
  endtask

  int standard_zones [16] = '{0, 40, 72, 104, 16383, 16383, 16383, 16383, 16383, 16383, 16383, 16383, 16383, 16383,
                              16383, 16383};

  // zones 0 to 3 loaded before the traffic starts, in window up to sample 175
  task automatic standard_setup(bit envelope);
    program_zones(standard_zones);
    load_zone(0, CLASS_SMALL);
    for (int z = 1; z < 4; z++) load_zone(z, CLASS_BIG);
    set_ctrl(1'b1, 1'b0, envelope);
    wait_cycles(12);
    first_pending = 1'b1;
    frames_on = 1'b1;
    traffic_on = 1'b1;
  endtask

  // one zone of small delays, in window for depths up to 246 at a lag of four samples
  task automatic small_setup(bit envelope);
    int zones [16];
    for (int z = 0; z < ZONES; z++) zones[z] = z == 0 ? 0 : 16383;
    program_zones(zones);
    load_zone(0, CLASS_SMALL);
    set_ctrl(1'b1, 1'b0, envelope);
    wait_cycles(12);
    lag_switch = 0;
    lag_big = 4;
    first_pending = 1'b1;
    frames_on = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic wait_number(int number);
    while (traffic_number < number) @(negedge core_clk);
  endtask

  // runs

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    logic [15:0] undecoded [10] = '{16'h0024, 16'h0028, 16'h003C, 16'h0080, 16'h00FC, 16'h0160, 16'h01FC, 16'h0400,
                                    16'h8000, 16'hFFFC};
    logic [15:0] rw_regs [5] = '{ADDR_CTRL, ADDR_ENV_SHIFT, ADDR_ENV_FRACTION, ADDR_HILBERT, ADDR_TABLE_ADDR};
    logic [15:0] decoded [$];
    logic [15:0] alias_addr;
    int index;

    for (int a = 0; a < 16'h160; a += 4) if (decode(16'(a), index) != REG_NONE) decoded.push_back(16'(a));

    // check every reset value
    note("reset values");
    expect_reg(ADDR_ID, ID_VALUE, '1);
    expect_reg(ADDR_CTRL, 0, 32'h7);
    expect_reg(ADDR_STATUS, 0, 32'h7);
    expect_reg(ADDR_DROPS, 0, 32'hFFFF);
    expect_reg(ADDR_ENV_SHIFT, 0, 32'hF);
    expect_reg(ADDR_ENV_FRACTION, 32'h80, 32'hFF);
    expect_reg(ADDR_HILBERT, HILBERT_RESET, '1);
    expect_reg(ADDR_TABLE_ADDR, 0, 32'hFF);
    for (int z = 0; z < ZONES; z++) expect_reg(ADDR_ZONE_START + 16'(4 * z), 0, 32'h3FFF);

    // write and read back every read-write register
    note("read and write");
    for (int pass = 0; pass < 3; pass++) begin
      foreach (rw_regs[k]) begin
        value = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : $urandom;
        reg_write(rw_regs[k], value);
        reg_read(rw_regs[k], data);
      end
      for (int z = 0; z < ZONES; z++) begin
        value = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : $urandom;
        reg_write(ADDR_ZONE_START + 16'(4 * z), value);
      end
      for (int z = 0; z < ZONES; z++) reg_read(ADDR_ZONE_START + 16'(4 * z), data);
    end

    // write single bytes
    note("byte strobes");
    for (int b = 0; b < 4; b++) begin
      reg_write(ADDR_HILBERT, $urandom, 4'(1 << b));
      reg_read(ADDR_HILBERT, data);
      reg_write(ADDR_ZONE_START + 16'h14, $urandom, 4'(1 << b));
      reg_read(ADDR_ZONE_START + 16'h14, data);
      reg_write(ADDR_CTRL, $urandom, 4'(1 << b));
      reg_read(ADDR_CTRL, data);
      reg_write(ADDR_ENV_FRACTION, $urandom, 4'(1 << b));
      reg_read(ADDR_ENV_FRACTION, data);
    end
    reg_write(ADDR_ENV_SHIFT, 32'hF, 4'h0);
    reg_read(ADDR_ENV_SHIFT, data);

    // address bits 1..0 are ignored
    note("low address bits");
    reg_write(ADDR_CTRL + 16'd1, 32'h2);
    expect_reg(ADDR_CTRL + 16'd3, 32'h2, 32'h7);
    reg_write(ADDR_HILBERT + 16'd2, 32'h1234_5678);
    expect_reg(ADDR_HILBERT + 16'd1, 32'h1234_5678, '1);
    reg_write(ADDR_CTRL, 32'h0);

    // ID ignores writes
    reg_write(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, ID_VALUE, '1);

    // undecoded addresses read 0 and change nothing
    note("undecoded addresses");
    foreach (undecoded[k]) begin
      axi_write(undecoded[k], $urandom, 4'hF, resp);
      if (resp !== 2'b00) fail($sformatf("write to undecoded %h answered %b", undecoded[k], resp));
      expect_reg(undecoded[k], 0, '1);
    end
    foreach (rw_regs[k]) reg_read(rw_regs[k], data);
    for (int z = 0; z < ZONES; z++) reg_read(ADDR_ZONE_START + 16'(4 * z), data);
    expect_reg(ADDR_STATUS, 0, 32'h7);
    expect_reg(ADDR_DROPS, 0, 32'hFFFF);

    // STATUS cannot be set from the bus, DROPS clears on any write
    reg_write(ADDR_STATUS, 32'h7);
    expect_reg(ADDR_STATUS, 0, 32'h7);
    reg_write(ADDR_DROPS, 32'hFFFF);
    expect_reg(ADDR_DROPS, 0, 32'hFFFF);

    // table words go to staging and reach the tables only on commit
    note("table staging and commit");
    for (int entry = 0; entry < 4; entry++) begin
      for (int t = 0; t < TABLES; t++) begin
        for (int w = 0; w < 4; w++) reg_write(table_word_addr(t, w), $urandom);
      end
      reg_write(table_word_addr(entry % TABLES, entry % 4), $urandom, 4'(3 << entry % 3));
      reg_write(ADDR_TABLE_ADDR, 32'(8'h5A + 37 * entry));
      reg_write(ADDR_TABLE_COMMIT, 32'h0);
      for (int t = 0; t < TABLES; t++) begin
        for (int w = 0; w < 4; w++) reg_read(table_word_addr(t, w), data);
      end
    end
    reg_write(table_word_addr(2, 1), 32'hDEAD_BEEF);
    reg_read(table_word_addr(2, 1), data);
    reg_write(ADDR_TABLE_ADDR, 32'h5A);
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < 4; w++) reg_read(table_word_addr(t, w), data);
    end
    reg_write(ADDR_TABLE_COMMIT, 32'h0);
    reg_read(table_word_addr(2, 1), data);

    // every register with one address bit flipped, where that leaves the map,
    // with new words staged so that a stray commit would show
    note("aliases of the decoded addresses");
    for (int t = 0; t < TABLES; t++) reg_write(table_word_addr(t, t % 4), $urandom);
    foreach (decoded[k]) begin
      for (int b = 2; b < 16; b++) begin
        alias_addr = decoded[k] ^ 16'(1 << b);
        if (decode(alias_addr, index) != REG_NONE) continue;
        reg_write(alias_addr, $urandom);
        reg_read(alias_addr, data);
      end
    end
    foreach (rw_regs[k]) reg_read(rw_regs[k], data);
    for (int z = 0; z < ZONES; z++) reg_read(ADDR_ZONE_START + 16'(4 * z), data);
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < 4; w++) reg_read(table_word_addr(t, w), data);
    end
    expect_reg(ADDR_STATUS, 0, 32'h7);

    // a read and a write at once, to different and to the same register
    note("overlapping read and write");
    for (int k = 0; k < 8; k++) begin
      fork
        reg_write(ADDR_HILBERT, $urandom);
        reg_read(k % 2 == 0 ? ADDR_ENV_FRACTION : ADDR_HILBERT, data);
      join
      fork
        reg_write(ADDR_ZONE_START + 16'h8, $urandom);
        reg_read(ADDR_ZONE_START + 16'h8, data);
      join
    end
    reg_read(ADDR_HILBERT, data);
    reg_read(ADDR_ZONE_START + 16'h8, data);

    // late ready on responses
    note("response back-pressure");
    ready_delay = 3;
    for (int k = 0; k < 12; k++) begin
      reg_write(ADDR_ENV_FRACTION, $urandom);
      reg_read(ADDR_ENV_FRACTION, data);
      reg_read(table_word_addr(k % TABLES, k % 4), data);
    end
    ready_delay = 0;

    // address and data presented apart
    note("address and data apart");
    for (int k = 0; k < 4; k++) begin
      write_request(WRITE_SPLIT, ADDR_ENV_SHIFT, 32'(k + 3), 4'hF, 1'b0, k % 2 == 0 ? 4 + k : -4 - k, 16'h0, 32'h0, resp);
      expect_reg(ADDR_ENV_SHIFT, 32'(k + 3), 32'hF);
    end
  endtask

  // cascade fields, zone rules and first_slice
  task automatic run_first_slice();
    int zones [16] = '{6, 16383, 30, 16383, 16383, 16383, 16383, 16383, 16383, 16383, 16383, 16383, 16383, 16383, 16383,
                       50};
    note("first_slice with junk on cas_in");
    zones[1] = 50;
    zones[15] = 16383;
    program_zones(zones);
    load_zone(0, CLASS_SMALL);
    load_zone(2, CLASS_SMALL);
    set_ctrl(1'b1, 1'b1, 1'b0);
    wait_cycles(12);
    lag_switch = 1000;
    start_walk = 1'b1;
    first_pending = 1'b1;
    frames_on = 1'b1;
    traffic_on = 1'b1;
    wait_number(40);

    // spoil every due word, first_slice ignores them
    for (int k = 0; k < 6; k++) begin
      after_start(1);
      for (int line = 0; line < LINES; line++) cas_plan[last_accept + 18 + 2 * line] = {1'b0, 3'(7 - line), 96'($urandom)};
    end
    wait_cycles(80);
    expect_reg(ADDR_STATUS, 0, 32'h7);

    note("first_slice off");
    after_start(1);
    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_number(60);

    note("first_slice on again");
    after_start(1);
    set_ctrl(1'b1, 1'b1, 1'b0);
    wait_number(75);
    drain();
    expect_reg(ADDR_STATUS, 0, 32'h7);
  endtask

  // every fractional delay of one quarter-sample sweep, checked from the samples
  int sweep_u [504];

  function automatic void sweep_slot(int line, int kind, output int group, output int lane);
    case (kind)
      0: begin
        group = line % 2;
        lane = (2 * line) % 16;
      end
      1: begin
        group = (line + 1) % 2;
        lane = (2 * line + 5) % 16;
      end
      default: begin
        group = line % 2;
        lane = (2 * line + 11) % 16;
      end
    endcase
  endfunction

  task automatic sweep_tables();
    int group;
    int lane;
    for (int line = 0; line < LINES; line++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < lane_count; i++) begin
          lane_field[i] = delay_field($urandom_range(0, 483), 4096);
          for (int tree = 0; tree < 3; tree++) lane_weight[tree][i] = 8'd0;
        end
        for (int kind = 0; kind < 3; kind++) begin
          sweep_slot(line, kind, group, lane);
          if (group == g) begin
            lane_field[lane] = delay_field(21 * (3 * line + kind), 4096);
            lane_weight[kind][lane] = 8'd1;
          end
        end
        entry_class = -1;
        load_entry(entry_of(line, g, 0));
      end
    end
  endtask

  task automatic sweep_check(int kind_of_shape, int first_id);
    int id;
    int group;
    int lane;
    int channel;
    int delay;
    int position;
    int direct;
    int seen;
    int found;
    for (int step = 0; step < sweep_steps; step++) begin
      found = -1;
      for (id = first_id; id < frame_count; id++) if (record_depth[id % RECORDS] == step) found = id;
      if (found < 0) begin
        fail($sformatf("sweep frame at depth %0d not seen", step));
        continue;
      end
      for (int line = 0; line < LINES; line++) begin
        for (int kind = 0; kind < 3; kind++) begin
          sweep_slot(line, kind, group, lane);
          channel = 2 * lane + group;
          delay = 21 * (3 * line + kind) + step;
          position = step + delay / 4;
          direct = 4 * shape_value(kind_of_shape, position, channel)
                 + (delay % 4) * (shape_value(kind_of_shape, position + 1, channel) - shape_value(kind_of_shape, position, channel));
          seen = int'(record_out[found % RECORDS][line][kind] - record_in[found % RECORDS][line][kind]);
          if (seen != direct)
            fail($sformatf("delay %0d quarter samples on channel %0d: %0d, interpolated from the samples %0d", delay,
                           channel, seen, direct));
          if (kind_of_shape == 1) sweep_u[delay] = seen - 4 * shape_value(1, step, channel);
        end
      end
    end
    if (kind_of_shape == 1) begin
      for (int delay = 0; delay < sweep_delays; delay++) begin
        if (sweep_u[delay] != ramp_slope * delay) fail($sformatf("ramp at delay %0d: offset %0d, expected %0d", delay,
                                                                 sweep_u[delay], ramp_slope * delay));
        if (delay > 0 && sweep_u[delay] <= sweep_u[delay - 1]) fail($sformatf("ramp not rising at delay %0d", delay));
      end
    end
  endtask

  task automatic run_fraction_sweep();
    int zones [16];
    int first_id;
    for (int z = 0; z < ZONES; z++) zones[z] = z == 0 ? 0 : 16383;

    // one zone, slope of one quarter sample per step, 24 observed lanes
    note("tables for delays 0 to 503");
    program_zones(zones);
    lag_small = 127;
    lag_switch = 0;
    lag_big = 127;
    cas_mode = CAS_SMALL;
    shape = 1;
    first_pending = 1'b1;
    frames_on = 1'b1;
    traffic_on = 1'b1;
    sweep_tables();
    reg_write(ADDR_ENV_SHIFT, 32'd3);
    set_ctrl(1'b1, 1'b0, 1'b1);
    first_id = frame_count;

    note("ramp");
    wait_number(147);
    traffic_on = 1'b0;
    wait_cycles(60);
    sweep_check(1, first_id);

    note("triangle");
    shape = 2;
    first_id = frame_count;
    traffic_number = -1;
    first_pending = 1'b1;
    traffic_on = 1'b1;
    wait_number(147);
    traffic_on = 1'b0;
    wait_cycles(60);
    sweep_check(2, first_id);
    drain();
    expect_reg(ADDR_STATUS, 0, 32'h7);
  endtask

  // commits to entries in use, with the start delay crossing 255 and 256
  task automatic run_table_rewrite();
    int zones [16];
    int lane;
    int pair;
    int entry;
    int offset;
    int turned [16];
    logic [15:0] follower;
    logic [1:0] resp;
    logic [31:0] data;
    for (int z = 0; z < ZONES; z++) zones[z] = z == 0 ? 0 : 16383;

    note("tables with one lane at start delay 255");
    program_zones(zones);
    lag_switch = 0;
    lag_big = 80;
    start_walk = 1'b1;
    first_pending = 1'b1;
    traffic_on = 1'b1;
    for (int line = 0; line < LINES; line++) begin
      for (int group = 0; group < GROUPS; group++) begin
        entry_class = -1;
        random_entry(CLASS_FIXED);
        for (int i = 0; i < lane_count; i++) for (int tree = 0; tree < 3; tree++) lane_weight[tree][i] = 8'(signed_weight(1'b1));
        lane = (3 * line + 5 * group) % 16;
        lane_field[lane] = delay_field(255, 0);
        load_entry(entry_of(line, group, 0));
        turned[line * 2 + group] = 0;
      end
    end
    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_cycles(12);
    frames_on = 1'b1;
    wait_number(84);

    note("rewrites during imaging");
    for (int k = 0; k < 24; k++) begin
      pair = (k * 5) % 16;
      entry = entry_of(pair / 2, pair % 2, 0);
      lane = (3 * (pair / 2) + 5 * (pair % 2)) % 16;
      turned[pair] = 1 - turned[pair];

      // rebuild the entry as loaded, then turn the lane and its null pair
      for (int t = 0; t < TABLES; t++) begin
        for (int w = 0; w < 4; w++) begin
          for (int b = 0; b < 4; b++) begin
            case (t)
              0: lane_field[4 * w + b][7:0] = table_mem[0][entry][32 * w + 8 * b +: 8];
              1: lane_field[4 * w + b][15:8] = table_mem[1][entry][32 * w + 8 * b +: 8];
              2: lane_field[4 * w + b][23:16] = table_mem[2][entry][32 * w + 8 * b +: 8];
              3: lane_weight[1][4 * w + b] = table_mem[3][entry][32 * w + 8 * b +: 8];
              4: lane_weight[2][4 * w + b] = table_mem[4][entry][32 * w + 8 * b +: 8];
              default: lane_weight[0][4 * w + b] = table_mem[5][entry][32 * w + 8 * b +: 8];
            endcase
          end
        end
      end
      lane_field[lane] = delay_field(turned[pair] ? 256 : 255, 0);
      lane_weight[1][lane] = 8'(signed_weight(1'b1));
      lane_weight[2][lane] = ~lane_weight[1][lane];

      // stage, then commit at a varying point of the frame
      for (int t = 0; t < TABLES; t++) begin
        for (int w = 0; w < 4; w++) begin
          if (staging[t][w] !== entry_word(t, w)) reg_write(table_word_addr(t, w), entry_word(t, w));
        end
      end
      reg_write(ADDR_TABLE_ADDR, 32'(entry));
      offset = (k * 7) % 21;
      after_start(offset);
      if (k % 3 == 2) begin
        case (k % 4)
          0: follower = table_word_addr(0, 0);
          1: follower = ADDR_TABLE_ADDR;
          2: follower = ADDR_TABLE_COMMIT;
          default: follower = ADDR_ENV_FRACTION;
        endcase
        write_request(WRITE_HELD, ADDR_TABLE_COMMIT, 32'h0, 4'hF, 1'b0, 1 + k % 4, follower, cfg_write_value(follower),
                      resp);
      end
      else reg_write(ADDR_TABLE_COMMIT, 32'h0);
      if (k % 4 == 1) begin
        for (int t = 0; t < TABLES; t++) reg_read(table_word_addr(t, lane / 4), data);
      end
    end
    // commits to the entries read last, and table reads, at every offset into a frame
    note("commits and table reads against the last read cycles");
    for (int k = 0; k < 16; k++) begin
      pair = 12 + k % 4;
      entry = entry_of(pair / 2, pair % 2, 0);
      lane = (3 * (pair / 2) + 5 * (pair % 2)) % 16;
      for (int t = 0; t < TABLES; t++) begin
        for (int w = 0; w < 4; w++) begin
          for (int b = 0; b < 4; b++) begin
            case (t)
              0: lane_field[4 * w + b][7:0] = table_mem[0][entry][32 * w + 8 * b +: 8];
              1: lane_field[4 * w + b][15:8] = table_mem[1][entry][32 * w + 8 * b +: 8];
              2: lane_field[4 * w + b][23:16] = table_mem[2][entry][32 * w + 8 * b +: 8];
              3: lane_weight[1][4 * w + b] = table_mem[3][entry][32 * w + 8 * b +: 8];
              4: lane_weight[2][4 * w + b] = table_mem[4][entry][32 * w + 8 * b +: 8];
              default: lane_weight[0][4 * w + b] = table_mem[5][entry][32 * w + 8 * b +: 8];
            endcase
          end
        end
      end
      lane_weight[0][lane] = 8'(signed_weight(1'b1));
      lane_weight[1][lane] = 8'(signed_weight(1'b1));
      for (int t = 3; t < TABLES; t++) begin
        for (int w = 0; w < 4; w++) begin
          if (staging[t][w] !== entry_word(t, w)) reg_write(table_word_addr(t, w), entry_word(t, w));
        end
      end
      reg_write(ADDR_TABLE_ADDR, 32'(entry));
      after_start(k);
      reg_write(ADDR_TABLE_COMMIT, 32'h0);
      after_start(15 - k);
      reg_read(table_word_addr(3 + k % 3, k % 4), data);
    end

    wait_number(traffic_number + 4);
    drain();
    note($sformatf("%0d frames met a commit in flight: %0d took the new entry, %0d the old one", frames_either, frames_new,
                   frames_old));
    expect_reg(ADDR_STATUS, 0, 32'h7);
  endtask

  // register reset alone in mid-traffic
  task automatic run_cfg_reset();
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    logic [31:0] data;
    int dropped_before;
    note("imaging with the envelope");
    reg_write(ADDR_ENV_SHIFT, 32'd6);
    cas_mode = CAS_SMALL;
    small_setup(1'b1);
    wait_number(30);

    // move every register away from its reset value, one write after each start
    note("registers away from their reset values");
    after_start(1);
    reg_write(ADDR_ENV_FRACTION, 32'h33);
    after_start(1);
    reg_write(ADDR_HILBERT, 32'h8E_2A_F1_63);
    for (int z = 4; z < ZONES; z++) begin
      after_start(1);
      reg_write(ADDR_ZONE_START + 16'(4 * z), 32'(9000 + 100 * z));
    end
    reg_write(ADDR_TABLE_ADDR, 32'hC3);
    after_start(1);
    set_ctrl(1'b1, 1'b1, 1'b1);
    wait_number(traffic_number + 3);

    // leave a write response and read data waiting, the reset must clear both
    note("register reset during a frame, with responses waiting");
    fork
      write_request(WRITE_LEFT, ADDR_TABLE_ADDR, 32'hC3, 4'hF, 1'b0, 0, 16'h0, 32'h0, write_resp);
      axi_read(ADDR_ID, data, read_resp, 1'b0, 1'b1);
    join
    after_start(3);
    cfg_rst_n = 1'b0;
    dropped_before = starts_dropped;
    wait_cycles(40);

    // release, with a read and a write in the first cycle after
    drive_slot();
    cfg_rst_n = 1'b1;
    fork
      axi_read(ADDR_CTRL, data, read_resp, 1'b1);
      axi_write(ADDR_ENV_SHIFT, 32'd7, 4'hF, write_resp, 1'b1);
    join
    if (data[2:0] !== 3'b000 || read_resp !== 2'b00 || write_resp !== 2'b00)
      fail($sformatf("first access after the register reset: CTRL %h response %b, write response %b", data, read_resp,
                     write_resp));

    // registers back at their reset values, core state kept
    note("registers after the reset");
    expect_reg(ADDR_ID, ID_VALUE, '1);
    expect_reg(ADDR_ENV_FRACTION, 32'h80, 32'hFF);
    expect_reg(ADDR_HILBERT, HILBERT_RESET, '1);
    expect_reg(ADDR_TABLE_ADDR, 0, 32'hFF);
    for (int z = 0; z < ZONES; z++) expect_reg(ADDR_ZONE_START + 16'(4 * z), 0, 32'h3FFF);
    expect_reg(ADDR_ENV_SHIFT, 7, 32'hF);
    expect_reg(ADDR_CTRL, 0, 32'h7);
    expect_reg(ADDR_STATUS, 0, 32'h7);
    wait_cycles(100);
    reg_read(ADDR_DROPS, data);
    if (starts_dropped - dropped_before < 3 || data == 0) fail("starts during and after the register reset not dropped");

    note("imaging enabled again");
    reg_write(ADDR_ZONE_START + 16'h4, 32'd16383);
    for (int z = 2; z < ZONES; z++) reg_write(ADDR_ZONE_START + 16'(4 * z), 32'd16383);
    reg_write(ADDR_ENV_SHIFT, 32'd5);
    after_planned_start();
    set_ctrl(1'b1, 1'b0, 1'b1);
    wait_number(traffic_number + 70);
    drain();
    expect_reg(ADDR_STATUS, 0, 32'h7);
  endtask

  // core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] data;
    int at;
    int accepted;
    logic [31:0] kept;
    note("imaging with the envelope");
    reg_write(ADDR_ENV_SHIFT, 32'd6);
    cas_mode = CAS_SMALL;
    small_setup(1'b1);
    wait_number(20);

    // leave a spacing error and a drop behind
    next_sample(at);
    fe_plan[at + 20] = {1'b0, 384'(0)};
    after_start(1);
    seq_plan[last_accept + 20] = 14'd7;
    wait_cycles(60);
    expect_reg(ADDR_STATUS, 32'(STATUS_SPACING), 32'h7);
    expect_reg(ADDR_DROPS, 1, 32'hFFFF);

    // stage a new entry for zone 0, commit it during a frame and reset behind it
    note("core reset behind a commit and a table read");
    random_entry(CLASS_SMALL);
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < 4; w++) reg_write(table_word_addr(t, w), entry_word(t, w));
    end
    reg_write(ADDR_TABLE_ADDR, 32'(entry_of(2, 1, 0)));
    after_start(1);
    fork
      axi_write(ADDR_TABLE_COMMIT, 32'h0, 4'hF, write_resp);
      begin
        while (!(write_open && write_kind == REG_COMMIT)) @(negedge core_clk);
        core_rst_n = 1'b0;
        traffic_number = -1;
        starts_unnumbered = 1'b1;
      end
    join
    note($sformatf("commit answered %0d", write_resp));

    // other registers work during the reset, while STATUS, DROPS, table reads and commits wait
    note("register access during core reset");
    expect_reg(ADDR_ID, ID_VALUE, '1);
    reg_write(ADDR_ZONE_START + 16'h4, 32'd40);
    kept = staging[1][1];
    reg_write(table_word_addr(1, 1), $urandom);
    reg_write(table_word_addr(1, 1), kept);
    expect_reg(ADDR_CTRL, 32'h5, 32'h7);
    fork
      axi_read(ADDR_STATUS, data, read_resp);
      axi_write(ADDR_DROPS, 32'h0, 4'hF, write_resp);
      begin
        wait_cycles(30);
        after_planned_start();
        drive_slot();
        core_rst_n = 1'b1;
      end
    join
    if (data[2:0] !== 3'b000) fail("STATUS not cleared by the core reset");

    // the entry holds what the commit's answer says
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < 4; w++) reg_read(table_word_addr(t, w), data);
    end

    // starts without fe_first are dropped, then fe_first restarts the frames
    note("starts before fe_first");
    wait_cycles(130);
    reg_read(ADDR_DROPS, data);
    if (data == 0) fail("starts before fe_first not counted");
    starts_unnumbered = 1'b0;
    first_pending = 1'b1;
    wait_number(24);

    // a table read waiting for the frame's read cycles when the reset begins
    note("core reset behind a table read");
    after_start(1);
    accepted = reads_accepted;
    fork
      axi_read(table_word_addr(3, 2), data, read_resp);
      begin
        while (reads_accepted == accepted) @(negedge core_clk);
        core_rst_n = 1'b0;
        traffic_number = -1;
      end
    join
    note($sformatf("table read answered %0d", read_resp));

    // DROPS and a STATUS write wait for the end of the reset
    fork
      axi_read(ADDR_DROPS, data, read_resp);
      axi_write(ADDR_STATUS, 32'h7, 4'hF, write_resp);
      begin
        wait_cycles(24);
        drive_slot();
        core_rst_n = 1'b1;
      end
    join
    if (data[15:0] !== 16'h0) fail($sformatf("DROPS %h after core reset", data));
    first_pending = 1'b1;
    wait_number(12);

    // a table read and a commit wait likewise
    note("table read and commit during core reset");
    after_start(30);
    core_rst_n = 1'b0;
    traffic_number = -1;
    wait_cycles(6);
    fork
      axi_read(table_word_addr(5, 3), data, read_resp);
      axi_write(ADDR_TABLE_COMMIT, 32'h0, 4'hF, write_resp);
      begin
        wait_cycles(24);
        drive_slot();
        core_rst_n = 1'b1;
      end
    join
    first_pending = 1'b1;
    wait_number(12);

    note("accesses in the first cycle after a core reset");
    after_start(30);
    core_rst_n = 1'b0;
    traffic_number = -1;
    wait_cycles(16);
    drive_slot();
    core_rst_n = 1'b1;
    fork
      axi_read(ADDR_DROPS, data, read_resp, 1'b1);
      axi_write(ADDR_TABLE_COMMIT, 32'h0, 4'hF, write_resp, 1'b1);
    join
    if (data[15:0] !== 16'h0 || read_resp !== 2'b00 || write_resp !== 2'b00)
      fail($sformatf("first access after core reset: DROPS %h response %b, commit response %b", data, read_resp,
                     write_resp));
    wait_cycles(8);
    first_pending = 1'b1;
    wait_number(30);
    drain();
    expect_reg(ADDR_STATUS, 0, 32'h7);
  endtask

  // envelope bit and settings changed while frames are in flight
  task automatic run_envelope_switch();
    // The lags differ by 32, so the depths stay consecutive modulo 16 across the switch.
    note("envelope on, four zones");
    reg_write(ADDR_ENV_SHIFT, 32'd6);
    lag_small = 8;
    lag_big = 40;
    lag_switch = 48;
    cas_mode = CAS_SMALL;
    standard_setup(1'b1);
    wait_number(34);

    note("envelope off for a while");
    after_start(1);
    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_number(48);
    after_start(1);
    set_ctrl(1'b1, 1'b0, 1'b1);
    wait_number(70);

    note("settings changed in flight");
    after_start(1);
    reg_write(ADDR_ENV_SHIFT, 32'd7);
    after_start(1);
    reg_write(ADDR_ENV_FRACTION, 32'hFF);
    after_start(1);
    reg_write(ADDR_HILBERT, 32'h9C_E0_40_B7);
    wait_number(traffic_number + 6);
    after_start(1);
    reg_write(ADDR_ENV_FRACTION, 32'h00);
    after_start(1);
    reg_write(ADDR_ENV_SHIFT, 32'd5);
    wait_number(traffic_number + 4);

    // full-scale cascade sums saturate the history at both ends
    cas_mode = CAS_RANDOM;
    after_start(1);
    reg_write(ADDR_ENV_SHIFT, 32'd0);
    after_start(1);
    reg_write(ADDR_ENV_FRACTION, 32'h80);
    wait_number(traffic_number + 10);
    after_start(1);
    reg_write(ADDR_ENV_SHIFT, 32'd15);
    reg_write(ADDR_ENV_FRACTION, 32'h40);
    wait_number(traffic_number + 4);

    // imaging off for a few starts, the frame in flight finishes
    note("imaging off and on again");
    after_start(1);
    set_ctrl(1'b0, 1'b0, 1'b1);
    wait_cycles(70);
    after_planned_start();
    set_ctrl(1'b1, 1'b0, 1'b1);
    wait_number(traffic_number + 3);

    note("envelope toggled frame by frame");
    cas_mode = CAS_SMALL;
    after_start(1);
    reg_write(ADDR_ENV_SHIFT, 32'd8);
    for (int k = 0; k < 6; k++) begin
      after_start(1);
      set_ctrl(1'b1, 1'b0, k % 2 == 1);
    end
    wait_number(traffic_number + 20);
    drain();
    expect_reg(ADDR_STATUS, 0, 32'h7);
  endtask

  // error detection and status
  int saturate_count = 65600;
  int close_gaps [5] = '{1, 7, 10, 19, 20};

  task automatic run_errors();
    int zones [16];
    int at;
    int number;
    logic [31:0] data;

    note("imaging");
    expect_all_checked = 1'b0;
    small_setup(1'b0);
    wait_number(16);

    // close starts are dropped and counted, and spacing counts from accepted starts only
    note("starts too close");
    after_start(1);
    seq_plan[last_accept + 3] = 14'd3;
    seq_plan[last_accept + 20] = 14'd3;
    after_start(1);
    plan_start(last_accept + 21, depth_for(traffic_number));
    after_start(0);
    wait_cycles(60);
    expect_reg(ADDR_DROPS, 32'(starts_dropped), 32'hFFFF);
    expect_reg(ADDR_STATUS, 0, 32'h7);
    reg_write(ADDR_DROPS, 32'h0);
    expect_reg(ADDR_DROPS, 0, 32'hFFFF);
    after_start(1);
    seq_plan[last_accept + 12] = 14'd5;
    wait_cycles(40);
    expect_reg(ADDR_DROPS, 1, 32'hFFFF);

    // missing and misaligned cascade words
    note("cascade words");
    after_start(1);
    cas_plan[last_accept + 18 + 6][99] = 1'b0;
    wait_cycles(60);
    expect_reg(ADDR_STATUS, 32'(STATUS_CASCADE), 32'h7);
    reg_write(ADDR_STATUS, 32'h5);
    expect_reg(ADDR_STATUS, 32'(STATUS_CASCADE), 32'h7);
    reg_write(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_STATUS, 0, 32'h7);
    after_start(1);
    cas_plan[last_accept + 18 + 10][98:96] = 3'd4;
    wait_cycles(60);
    expect_reg(ADDR_STATUS, 32'(STATUS_CASCADE), 32'h7);

    // a sample 20 cycles after the previous one
    note("samples too close");
    next_sample(at);
    fe_plan[at + 20] = {1'b0, 384'(0)};
    wait_cycles(60);
    expect_reg(ADDR_STATUS, 32'(STATUS_CASCADE | STATUS_SPACING), 32'h7);
    reg_write(ADDR_STATUS, 32'(STATUS_CASCADE));
    expect_reg(ADDR_STATUS, 32'(STATUS_SPACING), 32'h7);
    reg_write(ADDR_STATUS, 32'(STATUS_SPACING));
    expect_reg(ADDR_STATUS, 0, 32'h7);

    // a burst of close samples, one with fe_first, none of them captured
    for (int k = 0; k < 3; k++) begin
      next_sample(at);
      foreach (close_gaps[g]) fe_plan[at + close_gaps[g]] = {g == 3, 384'($urandom) << (32 * g)};
      wait_cycles(60);
      expect_reg(ADDR_STATUS, 32'(STATUS_SPACING), 32'h7);
      reg_write(ADDR_STATUS, 32'(STATUS_SPACING));
    end
    expect_reg(ADDR_STATUS, 0, 32'h7);

    // Zone z puts lane z at 0 samples and lane z + 5 at 125, the others between,
    // so each edge of the read window is met by one lane alone. The second three
    // starts come just before a sample, which then arrives during the reads.
    note("read window edges, lane by lane");
    wait_number(96);
    frames_on = 1'b0;
    wait_cycles(60);
    for (int z = 0; z < ZONES; z++) zones[z] = 16383;
    program_zones(zones);
    for (int i = 0; i < lane_count; i++) begin
      for (int tree = 0; tree < 3; tree++) lane_weight[tree][i] = 8'(signed_weight(1'b0));
    end
    for (int zone = 0; zone < ZONES; zone++) begin
      for (int i = 0; i < lane_count; i++) lane_field[i] = delay_field(4 + 4 * ((7 * i + 3 * zone) % 124) + i % 4, 0);
      lane_field[zone] = delay_field($urandom_range(0, 3), 0);
      lane_field[(zone + 5) % 16] = delay_field(500 + $urandom_range(0, 3), 0);
      entry_class = -1;
      for (int pair = 0; pair < 16; pair++) load_entry(entry_of(pair / 2, pair % 2, zone));
      reg_write(ADDR_ZONE_START + 16'(4 * zone), 32'h0);
      wait_cycles(10);
      wait_number(130);
      for (int k = 0; k < 6; k++) begin
        next_sample(at);
        plan_start(at + (k < 3 ? 6 : 19), traffic_number + (k % 3 == 0 ? -127 : k % 3 == 1 ? -126 : -128));
        wait_cycles(k < 3 ? 44 : 57);
        expect_reg(ADDR_STATUS, k % 3 == 0 ? 0 : 32'(STATUS_WINDOW), 32'h7);
        if (k % 3 > 0) reg_write(ADDR_STATUS, 32'(STATUS_WINDOW));
      end
    end

    // a depth far above the newest sample
    next_sample(at);
    plan_start(at + 6, traffic_number + 8000);
    wait_cycles(60);
    expect_reg(ADDR_STATUS, 32'(STATUS_WINDOW), 32'h7);
    reg_write(ADDR_STATUS, 32'h7);
    expect_reg(ADDR_STATUS, 0, 32'h7);

    // DROPS saturates
    note("DROPS saturation");
    traffic_on = 1'b0;
    set_ctrl(1'b0, 1'b0, 1'b0);
    wait_cycles(12);
    flood_starts = 1'b1;
    wait_cycles(saturate_count);
    flood_starts = 1'b0;
    wait_cycles(20);
    expect_reg(ADDR_DROPS, 32'hFFFF, 32'hFFFF);

    // drops right after the clear's response are counted
    reg_write(ADDR_DROPS, 32'h0);
    wait_cycles(1);
    flood_starts = 1'b1;
    wait_cycles(8);
    flood_starts = 1'b0;
    wait_cycles(20);
    expect_reg(ADDR_DROPS, 8, 32'hFFFF);
    drain();
  endtask

  // workload vectors from the model
  logic [31:0] counts [4];
  logic [47:0] regs [WORKLOAD_REGS];
  logic [387:0] sample_words [WORKLOAD_SAMPLES];
  logic [15:0] frame_words_in [WORKLOAD_SAMPLES];
  logic [95:0] cascade_words [8 * WORKLOAD_SAMPLES];
  logic [99:0] expected_cascade [8 * WORKLOAD_SAMPLES];
  logic [19:0] expected_envelope [2 * WORKLOAD_SAMPLES];

  task automatic run_workload();
    int frames;
    int at;
    int started;
    int start;
    int last;

    for (int k = 0; k < 4; k++) counts[k] = '0;
    $readmemh("tests/cases/workload/counts.hex", counts);
    if (counts[1] == 0) begin
      fail("workload vectors missing: tests/cases/workload/counts.hex");
      return;
    end
    note($sformatf("%0d register writes, %0d samples, %0d frames, %0d envelope samples", counts[0], counts[1],
                   counts[2], counts[3]));
    if (counts[0] > WORKLOAD_REGS || counts[1] > WORKLOAD_SAMPLES) begin
      fail("workload larger than the testbench holds");
      return;
    end
    cycle_limit = cycle + 1000 + 16 * int'(counts[0]) + 22 * int'(counts[1]);
    $readmemh("tests/cases/workload/regs.hex", regs);
    $readmemh("tests/cases/workload/samples.hex", sample_words);
    $readmemh("tests/cases/workload/frames.hex", frame_words_in);
    $readmemh("tests/cases/workload/cascade.hex", cascade_words);
    $readmemh("tests/cases/workload/expected_cascade.hex", expected_cascade);
    $readmemh("tests/cases/workload/expected_envelope.hex", expected_envelope);
    frames = int'(counts[2]);
    workload_env_count = int'(counts[3]);
    for (int k = 0; k < 8 * frames; k++) workload_cascade[k] = expected_cascade[k];
    for (int k = 0; k < workload_env_count; k++) workload_envelope[k] = expected_envelope[k];

    // registers in file order
    note("registers");
    quiet_idle = 1'b1;
    for (int k = 0; k < int'(counts[0]); k++) reg_write(regs[k][47:32], regs[k][31:0]);
    wait_cycles(16);

    // samples at 21 and 22 cycles, starts three cycles after
    note("samples and frames");
    at = cycle + 8;
    started = 0;
    workload_mode = 1'b1;
    workload_first_id = frame_count;
    for (int j = 0; j < int'(counts[1]); j++) begin
      fe_plan[at] = sample_words[j][384:0];
      if (frame_words_in[j][15]) begin
        start = at + 3;
        seq_plan[start] = frame_words_in[j][13:0];
        for (int line = 0; line < LINES; line++)
          cas_plan[start + 18 + 2 * line] = {1'b1, 3'(line), cascade_words[started * LINES + line]};
        started++;
      end
      last = at;
      at += j % 5 == 4 ? 22 : 21;
    end
    if (started != frames) fail($sformatf("frames.hex starts %0d frames, counts.hex says %0d", started, frames));
    while (cycle < last + 40) @(negedge core_clk);
    wait_cycles(ENVELOPE_DEADLINE + 40);

    if (frames_checked != frames) fail($sformatf("%0d of %0d workload frames seen", frames_checked, frames));
    if (workload_env_index != workload_env_count)
      fail($sformatf("%0d of %0d workload envelope samples seen", workload_env_index, workload_env_count));
    expect_reg(ADDR_STATUS, 0, 32'h7);
    expect_reg(ADDR_DROPS, 0, 32'hFFFF);

    $display("FIGURE sums_per_frame %0d", figure_sums == NEVER ? 0 : figure_sums);
    $display("FIGURE frame_cycles %0d", figure_spacing == NEVER ? 0 : figure_spacing);
    $display("FIGURE read_cycles %0d", figure_span);
    $display("FIGURE cascade_latency_cycles %0d", figure_latency);
  endtask

  // watchdog
  initial begin
    while (cycle < cycle_limit && errors < 100) @(negedge core_clk);
    if (errors >= 100) $display("ERROR [%0d] %s: stopped after 100 errors", cycle, test_name);
    else fail($sformatf("watchdog: no end by cycle %0d", cycle_limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] data;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("saturate=%d", saturate_count));
    settings_now = settings_reset();
    settings_base = settings_reset();
    for (int k = 0; k < 64; k++) begin
      due_in_cycle[k] = -1;
      due_out_cycle[k] = -1;
    end
    for (int e = 0; e < ENTRIES; e++) table_known[e] = 1'b0;
    for (int k = 0; k < 8; k++) cas_in_seen[k] = '0;

    note("start");
    start_up();
    case (test_name)
      "workload": begin
        cycle_limit = NEVER;
        run_workload();
      end
      "fraction_sweep": run_fraction_sweep();
      "table_rewrite": run_table_rewrite();
      "cfg_reset": run_cfg_reset();
      "core_reset": run_core_reset();
      "envelope_switch": run_envelope_switch();
      "errors": begin
        cycle_limit = 60000 + saturate_count;
        run_errors();
      end
      "registers": run_registers();
      "first_slice": run_first_slice();
      default: fail("unknown test");
    endcase

    // let the model judge STATUS and DROPS at the end of every run
    reg_read(ADDR_STATUS, data);
    reg_read(ADDR_DROPS, data);
    wait_cycles(8);
    note($sformatf("%0d frames, %0d cascade words (%0d unchecked), %0d envelope samples (%0d values, %0d clamped), %0d reads (%0d unchecked)",
                   frames_checked, words_checked, words_unchecked, env_seen, env_values_checked, env_values_clamped,
                   reads_checked, reads_unchecked));
    if (expect_all_checked && words_unchecked > 0) fail("bench: cascade words left unchecked in a run that reads in window only");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
