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

  // The core registers are reset at the edges that end cycles core_assert_at + 4 to core_release_at + 3,
  // counted as the port is seen at each edge. Inputs sampled at those edges are ignored.
  localparam int CORE_RESET_LEAD = 4;
  localparam int CORE_RESET_TAIL = 3;
  int core_reset_edge = NEVER;

  function automatic bit core_held(int c);
    return c >= core_assert_at + CORE_RESET_LEAD && c <= core_release_at + CORE_RESET_TAIL;
  endfunction

  // register domain: 0 running, 1 held, 2 either
  function automatic int cfg_state(int c);
    if (c < cfg_assert_at) return 0;
    if (c < cfg_assert_at + 8) return 2;
    if (c <= cfg_release_at + 1) return 1;
    if (c <= cfg_release_at + 8) return 2;
    return 0;
  endfunction

  // No STATUS, DROPS or table access may be accepted at an edge that resets the core registers.
  function automatic bit core_closed(int c);
    return core_held(c);
  endfunction

  // A table read or commit accepted before the core reset and not answered before its first edge may be
  // refused. Both take the first core edge at which the response valid is high. An OKAY can still
  // arrive in the first cfg_clk cycle of the reset, from an acknowledge given at the edge before it, and
  // a later answer must be SLVERR.
  function automatic bit reset_cut(int accepted, int valid_at);
    return accepted < core_assert_at + CORE_RESET_LEAD && valid_at > core_assert_at + CORE_RESET_LEAD;
  endfunction

  function automatic bit answer_late(int valid_at);
    return valid_at > core_assert_at + CORE_RESET_LEAD + 2;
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

  // The cycle in which a clear acts is not given at the ports, so a STATUS bit whose last event falls
  // within eight cycles of its last clear may read either way, and so may a drop near a DROPS clear.
  int status_event_from [3] = '{-NEVER, -NEVER, -NEVER};
  int status_event_to [3] = '{-NEVER, -NEVER, -NEVER};
  int status_clear_at [3] = '{-NEVER, -NEVER, -NEVER};
  int drops_maybe = 0;

  function automatic void status_set(logic [2:0] bits, int c, int settle);
    status_expect |= bits;
    status_touch = max_of(status_touch, settle);
    for (int b = 0; b < 3; b++) begin
      if (!bits[b]) continue;
      status_event_from[b] = c;
      status_event_to[b] = settle;
    end
  endfunction

  function automatic logic [2:0] status_open();
    logic [2:0] open;
    for (int b = 0; b < 3; b++)
      open[b] = status_clear_at[b] >= status_event_from[b] - 8 && status_clear_at[b] <= status_event_to[b];
    return open;
  endfunction

  function automatic void drop_start(int c);
    starts_dropped++;
    if (c <= drops_cleared_at + 8) begin
      drops_maybe++;
      return;
    end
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
  int commit_valid_at = NEVER;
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
    commit_valid_at = write_valid_at;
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
  int frame_words [SLOTS];
  int frame_first_word [SLOTS];
  int frame_last_word [SLOTS];

  // A frame has up to four candidate outcomes, indexed 2 * settings + entry. Settings 1 is the value
  // before a register write accepted in frame cycles -8 to 0, entry 1 the old entry of a commit in flight.
  settings_t frame_settings [SLOTS];
  settings_t frame_settings_old [SLOTS];
  bit frame_settings_open [SLOTS];
  bit frame_commit_open [SLOTS];
  bit frame_maybe [SLOTS];
  bit [3:0] frame_mask [SLOTS];
  bit [7:0] frame_known [SLOTS][4];
  logic [31:0] frame_sum [SLOTS][4][LINES][3];
  int frames_either = 0;
  int frames_old = 0;
  int frames_new = 0;
  int settings_either = 0;
  int settings_old = 0;
  int settings_new = 0;
  int maybe_accepted = 0;
  int maybe_dropped_count = 0;

  // cascade cycles due for accepted frames
  int due_in_cycle [64];
  int due_in_slot [64];
  int due_out_cycle [64];
  int due_out_slot [64];
  logic [99:0] cas_in_seen [8];

  // what each accepted frame showed, for the runs that look back
  int record_depth [RECORDS];
  int record_t0 [RECORDS];
  int record_choice [RECORDS];
  logic [31:0] record_out [RECORDS][LINES][3];
  logic [31:0] record_in [RECORDS][LINES][3];

  // envelope history and the outputs still due
  // An entry written by a frame whose settings are still open holds both values and the frame's id.
  longint history_value [LINES][16][3];
  longint history_old [LINES][16][3];
  int history_owner [LINES][16];
  bit history_written [LINES][16];
  bit history_known [LINES][16];
  int env_head = 0;
  int env_tail = 0;
  int env_line_due [64];
  int env_slot_due [64];
  bit env_checked_due [64];
  int env_deadline [64];
  longint env_taps [64][2][3][15];
  int env_owner [64][15];
  int env_values_open = 0;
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
  int write_valid_at = NEVER;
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
  int read_valid_at = NEVER;
  int read_valid_first = NEVER;
  int reads_checked = 0;
  int reads_unchecked = 0;
  int reads_accepted = 0;
  int writes_seen = 0;

  // A STATUS or DROPS read still open when the core registers are reset is judged on the values before it.
  bit read_frozen = 1'b0;
  bit frozen_checked;
  logic [2:0] frozen_status;
  logic [2:0] frozen_open;
  int frozen_low;
  int frozen_high;

  // first core edge at which each response valid is high
  always @(posedge core_clk) begin
    if (write_open && write_valid_at == NEVER && axi_bvalid === 1'b1) write_valid_at = cycle;
    if (read_open && read_valid_at == NEVER && axi_rvalid === 1'b1) read_valid_at = cycle;
  end

  // STATUS clip bits as events in time. A result sets its bit from the cycle after env_valid, and one
  // whose value is unspecified may set it. A clear acts 0 to CLEAR_LATENCY cycles after it is accepted,
  // the same number for every clear, and a set in the cycle in which a clear acts wins.
  localparam int CLIP_CLEAR = 0;
  localparam int CLIP_SET = 1;
  localparam int CLIP_MAYBE = 2;
  localparam int CLIP_EITHER = 2;
  localparam int CLEAR_LATENCY = 8;
  int clip_base [2] = '{0, 0};
  int clip_at [2][$];
  int clip_kind [2][$];
  int clip_reads_exact [2][2] = '{'{0, 0}, '{0, 0}};
  int clip_reads_open = 0;
  int read_answer_at = 0;

  // insert in time order
  function automatic void clip_event(int b, int kind, int at);
    int k;
    clip_at[b].push_back(at);
    clip_kind[b].push_back(kind);
    for (k = clip_at[b].size() - 1; k > 0 && clip_at[b][k - 1] > at; k--) begin
      clip_at[b][k] = clip_at[b][k - 1];
      clip_kind[b][k] = clip_kind[b][k - 1];
    end
    clip_at[b][k] = at;
    clip_kind[b][k] = kind;
  endfunction

  // value of a clip bit in cycle x after its first count events, 0, 1 or either
  function automatic int clip_value(int b, int x, int latency, int count);
    int cleared;
    int start;
    bit set_seen;
    bit maybe_seen;
    cleared = -NEVER;
    for (int k = 0; k < count; k++) begin
      if (clip_kind[b][k] == CLIP_CLEAR && clip_at[b][k] + latency <= x)
        cleared = max_of(cleared, clip_at[b][k] + latency);
    end
    start = cleared > -NEVER ? 0 : clip_base[b];
    set_seen = 1'b0;
    maybe_seen = 1'b0;
    for (int k = 0; k < count; k++) begin
      if (clip_kind[b][k] == CLIP_CLEAR || clip_at[b][k] > x || clip_at[b][k] < cleared) continue;
      if (clip_kind[b][k] == CLIP_SET) set_seen = 1'b1;
      else maybe_seen = 1'b1;
    end
    if (set_seen || start == 1) return 1;
    if (maybe_seen || start == CLIP_EITHER) return CLIP_EITHER;
    return 0;
  endfunction

  // what a read accepted in one cycle and answered in a later one may return
  function automatic int clip_read(int b, int accepted, int answered);
    bit [1:0] seen;
    int value;
    seen = '0;
    for (int latency = 0; latency <= CLEAR_LATENCY; latency++) begin
      for (int x = accepted; x <= answered; x++) begin
        value = clip_value(b, x, latency, clip_at[b].size());
        seen |= value == 0 ? 2'b01 : value == 1 ? 2'b10 : 2'b11;
      end
    end
    return seen == 2'b01 ? 0 : seen == 2'b10 ? 1 : CLIP_EITHER;
  endfunction

  // fold events that no open read can reach into the base value, once every clear among them acts
  // before the events kept
  function automatic void clip_fold(int c);
    int count;
    int value;
    bit late;
    for (int b = 0; b < 2; b++) begin
      count = 0;
      while (count < clip_at[b].size() && clip_at[b][count] < c - 400) count++;
      if (count == 0) continue;
      late = 1'b0;
      for (int k = 0; k < count; k++) begin
        if (clip_kind[b][k] == CLIP_CLEAR && count < clip_at[b].size()
            && clip_at[b][k] + CLEAR_LATENCY >= clip_at[b][count]) late = 1'b1;
      end
      if (late) continue;
      value = clip_value(b, NEVER, 0, count);
      for (int latency = 1; latency <= CLEAR_LATENCY; latency++)
        if (clip_value(b, NEVER, latency, count) != value) value = CLIP_EITHER;
      clip_base[b] = value;
      repeat (count) begin
        void'(clip_at[b].pop_front());
        void'(clip_kind[b].pop_front());
      end
    end
  endfunction

  // result of unspecified value
  function automatic void clip_unspecified(int c);
    for (int b = 0; b < 2; b++) clip_event(b, CLIP_MAYBE, c + 1);
  endfunction

  // core reset cancels everything in flight, at the edge that resets the core registers
  function automatic void core_reset_begins(int c);
    if (read_open && !read_frozen && read_kind inside {REG_STATUS, REG_DROPS}) begin
      core_read_judge(frozen_checked, frozen_status, frozen_open, frozen_low, frozen_high);
      read_frozen = 1'b1;
    end

    for (int k = 0; k < 64; k++) begin
      due_in_cycle[k] = -1;
      due_out_cycle[k] = -1;
    end
    env_head = env_tail;
    status_expect = '0;
    status_touch = c;
    for (int b = 0; b < 3; b++) status_event_from[b] = -NEVER;
    for (int b = 0; b < 2; b++) begin
      clip_base[b] = 0;
      clip_at[b].delete();
      clip_kind[b].delete();
    end
    drops_log.delete();
    drops_settled = 0;
    drops_maybe = 0;
    drops_cleared_at = -NEVER;
    have_first = 1'b0;
    last_accept = -NEVER;
    for (int line = 0; line < LINES; line++) begin
      for (int k = 0; k < 16; k++) begin
        history_written[line][k] = 1'b0;
        history_owner[line][k] = -1;
      end
    end
  endfunction

  function automatic void cfg_reset_begins(int c);
    settings_change(c, c + 7, settings_reset());
    table_addr_now = '0;
    staging_known = '0;
  endfunction

  // sample capture
  function automatic void model_sample(int c);
    if (core_held(c)) return;
    if (have_first && c - last_capture < MIN_SPACING) begin
      samples_dropped++;
      status_set(STATUS_SPACING, c, c + 8);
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
    int k;
    bit line_ok;
    bit window;
    bit [1:0] windows;
    bit known;
    logic [127:0] words [TABLES];
    logic [23:0] field;
    settings_t s;

    depth = frame_depth[slot];
    newest = sample_number;
    low_bound = max_of(0, newest - 127);
    frame_mask[slot] = '0;
    frame_commit_open[slot] = 1'b0;
    windows = '0;

    for (int choice = 0; choice < (frame_settings_open[slot] ? 2 : 1); choice++) begin
      s = choice == 1 ? frame_settings_old[slot] : frame_settings[slot];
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
      if (candidates == 2) frame_commit_open[slot] = 1'b1;

      for (int old_entry = 0; old_entry < candidates; old_entry++) begin
        k = 2 * choice + old_entry;
        frame_mask[slot][k] = 1'b1;
        frame_known[slot][k] = '0;
        for (int line = 0; line < LINES; line++) begin
          line_ok = 1'b1;
          sums[0] = 0;
          sums[1] = 0;
          sums[2] = 0;
          for (int group = 0; group < GROUPS; group++) begin
            entry = entry_of(line, group, zone);
            if (old_entry == 1 && entry == commit_entry) begin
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
                windows[choice] = 1'b1;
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
    end

    // STATUS.window cannot be judged when only one of the settings reads out of window
    if (frame_settings_open[slot] && windows[0] != windows[1])
      fail($sformatf("bench: frame at %0d reads out of window with one of its settings only", c));
    window = |windows;
    if (window) status_set(STATUS_WINDOW, c, c + 40);
  endfunction

  // Cascade words planned so that cas_out carries chosen sums, which at ENV_SHIFT 0 are the history values.
  // With levels the quadrature sums to 0 once the history is full, so every magnitude is its level.
  localparam int TARGET_OFF = 0;
  localparam int TARGET_RANDOM = 1;
  localparam int TARGET_LEVELS = 2;
  localparam int TARGET_CLIPS = 3;
  int target_kind = TARGET_OFF;
  int target_range [3] = '{30000, 10000, 10000};
  int target_level [3] = '{0, 0, 0};

  // Results planned for the clip_status run. With HILBERT at 0 each magnitude is the size of its centre
  // tap, which the frame at depth d - 7 writes, and the other taps do not count.
  localparam int CLIP_IN_RANGE = 0;
  localparam int CLIP_LIMITS = 1;
  localparam int CLIP_LOW = 2;
  localparam int CLIP_HIGH = 3;
  localparam int CLIP_BOTH = 4;
  localparam int CLIP_LOW_HIGH = 5;
  localparam int CLIP_HIGH_LOW = 6;
  localparam int CLIP_MIX = 7;
  int clip_class = CLIP_IN_RANGE;
  bit shot_armed = 1'b0;
  int shot_class = CLIP_LOW;
  bit shot_upper = 1'b0;
  int shot_depth = -1;
  int shot_line = -1;
  int shot_seen_at = -NEVER;

  // E of one result of a class, for the lower or the upper line of its frame
  function automatic longint clip_target(int kind, bit upper);
    int end_kind;
    case (kind)
      CLIP_BOTH: end_kind = $urandom_range(0, 1) == 0 ? CLIP_LOW : CLIP_HIGH;
      CLIP_LOW_HIGH: end_kind = upper ? CLIP_HIGH : CLIP_LOW;
      CLIP_HIGH_LOW: end_kind = upper ? CLIP_LOW : CLIP_HIGH;
      CLIP_MIX: end_kind = int'($urandom_range(0, 3));
      default: end_kind = kind;
    endcase
    case (end_kind)
      CLIP_LIMITS: begin
        case ($urandom_range(0, 3))
          0: return 0;
          1: return 65535;
          2: return 1;
          default: return 65534;
        endcase
      end
      CLIP_LOW: return $urandom_range(0, 2) == 0 ? -64'sd1 : -longint'($urandom_range(1, 60000));
      CLIP_HIGH: return $urandom_range(0, 2) == 0 ? 64'sd65536 : 64'sd65536 + longint'($urandom_range(0, 900000));
      default: return longint'($urandom_range(1, 65534));
    endcase
  endfunction

  // taps whose sizes give that E under the present fractions, each with a random sign
  function automatic void clip_taps(longint target, output int taps [3]);
    logic [16:0] fraction;
    longint fraction_a;
    longint fraction_b;
    longint sizes [3];
    fraction = settings_now.fraction;
    fraction_a = longint'(fraction[7:0]);
    fraction_b = longint'(fraction[16] ? fraction[15:8] : fraction[7:0]);
    for (int attempt = 0; attempt < 16; attempt++) begin
      sizes[1] = longint'($urandom_range(0, 120000));
      sizes[2] = longint'($urandom_range(0, 120000));
      sizes[0] = target + ((fraction_a * sizes[1] + fraction_b * sizes[2]) >>> 8);
      if (sizes[0] >= 0 && sizes[0] <= 1048575) break;
    end
    if (sizes[0] < 0) sizes[0] = 0;
    if (sizes[0] > 1048575) sizes[0] = 1048575;
    for (int kind = 0; kind < 3; kind++)
      taps[kind] = $urandom_range(0, 1) == 0 ? int'(sizes[kind]) : -int'(sizes[kind]);
  endfunction

  function automatic void clip_plan(int depth, int line, output int taps [3]);
    bit upper;
    int kind;
    upper = line >= 4;
    if ((depth + 7 + line) % 4 != 0) begin
      for (int k = 0; k < 3; k++) taps[k] = int'($urandom_range(0, 40000)) - 20000;
      return;
    end
    kind = clip_class;
    if (shot_armed && upper == shot_upper) begin
      kind = shot_class;
      shot_armed = 1'b0;
      shot_depth = depth + 7;
      shot_line = line;
    end
    clip_taps(clip_target(kind, upper), taps);
  endfunction

  function automatic void plan_targets(int slot);
    int value;
    int taps [3];
    logic [31:0] sums [3];
    for (int line = 0; line < LINES; line++) begin
      if (!frame_known[slot][0][line]) continue;
      if (target_kind == TARGET_CLIPS) clip_plan(frame_depth[slot], line, taps);
      for (int kind = 0; kind < 3; kind++) begin
        if (target_kind == TARGET_CLIPS) value = taps[kind];
        else if (target_kind == TARGET_LEVELS) value = target_level[kind];
        else value = int'($urandom_range(0, 2 * target_range[kind])) - target_range[kind];
        sums[kind] = 32'(value) - frame_sum[slot][0][line][kind];
      end
      cas_plan[frame_t0[slot] + 18 + 2 * line] = {1'b1, 3'(line), sums[0], sums[1], sums[2]};
    end
  endfunction

  // frame start
  function automatic void model_start(int c, int depth);
    int low;
    int high;
    bit any_on;
    bit all_on;
    settings_t s;
    settings_t s_old;
    int slot;

    if (core_held(c)) return;

    if (!have_first || c - last_accept < MIN_SPACING) begin
      drop_start(c);
      return;
    end

    settings_range(c, low, high);
    any_on = 1'b0;
    all_on = 1'b1;
    for (int k = low; k <= high; k++) begin
      s = settings_pick(k);
      any_on |= s.ctrl[0];
      all_on &= s.ctrl[0];
    end
    if (!any_on) begin
      drop_start(c);
      return;
    end
    if (high > low + 1) begin
      fail($sformatf("bench: start at cycle %0d too close to two register changes", c));
      return;
    end

    // A CTRL write in the open window that clears or sets imaging_enable leaves two outcomes: the
    // start runs with all of the settings that enable it, or it is dropped.
    s = settings_pick(high);
    s_old = settings_pick(low);
    if (!all_on) begin
      if (!s.ctrl[0]) s = s_old;
      s_old = s;
    end else if (s.ctrl[2] != s_old.ctrl[2]) begin
      fail($sformatf("bench: start at cycle %0d too close to a change of envelope_enable", c));
    end

    if (last_accept > -NEVER) figure_spacing = min_of(figure_spacing, c - last_accept);
    last_accept = c;
    slot = frame_count % SLOTS;
    frame_id[slot] = frame_count;
    frame_t0[slot] = c;
    frame_depth[slot] = depth;
    frame_settings[slot] = s;
    frame_settings_old[slot] = s_old;
    frame_settings_open[slot] = s != s_old;
    frame_maybe[slot] = !all_on;
    record_choice[frame_count % RECORDS] = s != s_old ? -1 : 0;
    if (s != s_old) settings_either++;
    frame_words[slot] = 0;
    frame_first_word[slot] = -1;
    frame_last_word[slot] = -1;
    record_depth[frame_count % RECORDS] = depth;
    record_t0[frame_count % RECORDS] = c;
    frame_count++;
    frame_compute(slot, c);
    if (target_kind != TARGET_OFF) plan_targets(slot);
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
    if (frame_settings[slot].ctrl[1] && frame_settings_old[slot].ctrl[1]) return;
    if (cas_in_valid !== 1'b1 || cas_in_line !== 3'(line)) begin
      if (frame_settings[slot].ctrl[1] || frame_settings_old[slot].ctrl[1])
        fail($sformatf("bench: cascade word spoiled in a frame at %0d whose first_slice is open", frame_t0[slot]));
      status_set(STATUS_CASCADE, c, c + 8);
    end
  endfunction

  // model step at each rising edge of core_clk
  always @(posedge core_clk) begin
    if (!core_rst_n && core_port_seen) begin
      core_assert_at = cycle;
      core_release_at = NEVER;
      core_reset_edge = cycle + CORE_RESET_LEAD;
    end
    if (cycle == core_reset_edge) core_reset_begins(cycle);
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

  // settle the settings of a frame once its outcomes allow only one of them
  function automatic void settle(int slot);
    int choice;
    int id;
    id = frame_id[slot];
    if (record_choice[id % RECORDS] >= 0) return;
    if (|frame_mask[slot][1:0] && |frame_mask[slot][3:2]) return;
    choice = |frame_mask[slot][3:2] ? 1 : 0;
    record_choice[id % RECORDS] = choice;
    if (choice == 1) settings_old++;
    else settings_new++;
    for (int line = 0; line < LINES; line++) begin
      for (int entry = 0; entry < 16; entry++) begin
        if (history_owner[line][entry] != id) continue;
        if (choice == 1) history_value[line][entry] = history_old[line][entry];
        history_owner[line][entry] = -1;
      end
    end
  endfunction

  // keep the taps of one line once its own history entry is written, the value is formed when it appears
  function automatic void envelope_push(int slot, int line);
    int depth;
    int entry;
    bit checked;
    depth = frame_depth[slot];
    checked = 1'b1;
    for (int j = 0; j < 15; j++) begin
      entry = (depth - 14 + j) & 15;
      if (!history_written[line][entry] || !history_known[line][entry]) checked = 1'b0;
      env_owner[env_tail & 63][j] = history_owner[line][entry];
      for (int kind = 0; kind < 3; kind++) begin
        env_taps[env_tail & 63][0][kind][j] = history_value[line][entry][kind];
        env_taps[env_tail & 63][1][kind][j] = history_old[line][entry][kind];
      end
    end
    env_line_due[env_tail & 63] = line;
    env_slot_due[env_tail & 63] = slot;
    env_checked_due[env_tail & 63] = checked;
    env_deadline[env_tail & 63] = frame_t0[slot] + ENVELOPE_DEADLINE;
    env_tail++;
  endfunction

  // envelope value of a queued line under one choice of its frame's settings, -1 while a tap is undecided
  function automatic int envelope_expected(int index, int choice, output longint magnitudes [3]);
    int slot;
    int id;
    int owner;
    int pick;
    longint taps [3][15];
    settings_t s;
    slot = env_slot_due[index];
    id = frame_id[slot];
    s = choice == 1 ? frame_settings_old[slot] : frame_settings[slot];
    for (int j = 0; j < 15; j++) begin
      owner = env_owner[index][j];
      pick = 0;
      if (owner == id) pick = choice;
      else if (owner >= 0) pick = record_choice[owner % RECORDS];
      if (pick < 0) return -1;
      for (int kind = 0; kind < 3; kind++) taps[kind][j] = env_taps[index][pick][kind][j];
    end
    for (int kind = 0; kind < 3; kind++) magnitudes[kind] = hilbert_magnitude(taps[kind], s.hilbert);
    return envelope_of(magnitudes[0], magnitudes[1], magnitudes[2], s.fraction);
  endfunction

  // cascade word of an accepted frame
  function automatic void check_due(int c, int slot);
    int line;
    int record;
    int first;
    int entry;
    logic [99:0] presented;
    logic [31:0] seen [3];
    logic [31:0] given [4][3];
    logic [31:0] want [3];
    bit [3:0] still;
    bit compared;
    settings_t s;
    settings_t s_old;
    logic [99:0] expected_word;

    s = frame_settings[slot];
    s_old = frame_settings_old[slot];
    line = (c - frame_t0[slot] - 22) / 2;
    record = frame_id[slot] % RECORDS;
    for (int k = 0; k < 4; k++) begin
      presented = (k >= 2 ? s_old.ctrl[1] : s.ctrl[1]) ? 100'd0 : cas_in_seen[(c - 4) & 7];
      given[k][0] = presented[95:64];
      given[k][1] = presented[63:32];
      given[k][2] = presented[31:0];
    end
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

    // keep the outcomes that this word allows, a frame never mixes them
    still = '0;
    compared = 1'b0;
    first = -1;
    for (int k = 0; k < 4; k++) begin
      if (!frame_mask[slot][k]) continue;
      if (first < 0) first = k;
      if (!frame_known[slot][k][line]) begin
        still[k] = 1'b1;
        continue;
      end
      compared = 1'b1;
      for (int kind = 0; kind < 3; kind++) want[kind] = given[k][kind] + frame_sum[slot][k][line][kind];
      if (seen[0] === want[0] && seen[1] === want[1] && seen[2] === want[2]) still[k] = 1'b1;
    end
    if (compared && still == '0) begin
      for (int kind = 0; kind < 3; kind++) want[kind] = given[first][kind] + frame_sum[slot][first][line][kind];
      fail($sformatf("frame at %0d depth %0d line %0d: sums %h %h %h, expected %h %h %h%s%s",
                     frame_t0[slot], frame_depth[slot], line, seen[0], seen[1], seen[2],
                     want[0], want[1], want[2], frame_commit_open[slot] ? " (or the old entry)" : "",
                     frame_settings_open[slot] ? " (or the old settings)" : ""));
    end else begin
      frame_mask[slot] = still;
      if (compared) words_checked++;
      else words_unchecked++;
      settle(slot);
    end

    for (int k = 0; k < 4; k++) begin
      if (frame_mask[slot][k]) begin
        first = k;
        break;
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      record_out[record][line][kind] = seen[kind];
      record_in[record][line][kind] = given[first][kind];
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
      entry = frame_depth[slot] & 15;
      for (int kind = 0; kind < 3; kind++) begin
        history_value[line][entry][kind] = to_history(seen[kind], int'(s.shift));
        history_old[line][entry][kind] = to_history(seen[kind], int'(s_old.shift));
      end
      history_owner[line][entry] = -1;
      if (record_choice[record] == 1) history_value[line][entry] = history_old[line][entry];
      else if (record_choice[record] < 0 && s.shift != s_old.shift) history_owner[line][entry] = frame_id[slot];
      history_written[line][entry] = 1'b1;
      history_known[line][entry] = !$isunknown({seen[0], seen[1], seen[2]});
      if (((frame_depth[slot] + line) & 3) == 0) envelope_push(slot, line);
    end

    if (line == LINES - 1) begin
      frames_checked++;
      if (frame_commit_open[slot]) begin
        frames_either++;
        if (!frame_mask[slot][0] && !frame_mask[slot][2]) frames_old++;
        if (!frame_mask[slot][1] && !frame_mask[slot][3]) frames_new++;
      end
      figure_sums = min_of(figure_sums, 3 * frame_words[slot]);
      if (frame_first_word[slot] >= 0 && frame_last_word[slot] >= 0)
        figure_span = max_of(figure_span, frame_last_word[slot] - frame_first_word[slot] + GROUPS);
    end
  endfunction

  // envelope cases of ENV_FRACTION that the null_fractions run must reach, counted over checked samples
  localparam int CASES = 10;
  localparam int CASE_JOINT = 0;
  localparam int CASE_JOINT_B_SET = 1;
  localparam int CASE_APART = 2;
  localparam int CASE_CLIP_LOW = 3;
  localparam int CASE_CLIP_HIGH = 4;
  localparam int CASE_A_ZERO = 5;
  localparam int CASE_A_FULL = 6;
  localparam int CASE_B_ZERO = 7;
  localparam int CASE_B_FULL = 8;
  localparam int CASE_NOT_JOINT = 9;
  int case_count [CASES];
  string case_name [CASES] = '{"separate 0 in range", "separate 0 with fraction_b set, in range",
                               "separate 1 with unequal fractions, in range", "separate 1 clipped at 0",
                               "separate 1 clipped at 65535", "separate 1 with fraction 0", "separate 1 with fraction 255",
                               "separate 1 with fraction_b 0", "separate 1 with fraction_b 255",
                               "separate 1 unlike release 1.0's result"};
  bit joint_fraction_seen [256];

  function automatic void tally_fractions(logic [16:0] fraction, longint magnitudes [3]);
    int fraction_a;
    int fraction_b;
    longint value;
    bit in_range;
    bit both_nulls;
    fraction_a = int'(fraction[7:0]);
    fraction_b = int'(fraction[15:8]);
    both_nulls = magnitudes[1] > 0 && magnitudes[2] > 0;
    if (!fraction[16]) begin
      value = separate_difference(magnitudes[0], magnitudes[1], magnitudes[2], fraction_a, fraction_a);
      if (value <= 0 || value >= 65535 || !both_nulls) return;
      case_count[fraction_b != 0 ? CASE_JOINT_B_SET : CASE_JOINT]++;
      joint_fraction_seen[fraction_a] = 1'b1;
      return;
    end

    value = separate_difference(magnitudes[0], magnitudes[1], magnitudes[2], fraction_a, fraction_b);
    in_range = value > 0 && value < 65535;
    if (value < 0) case_count[CASE_CLIP_LOW]++;
    if (value > 65535) case_count[CASE_CLIP_HIGH]++;
    if (envelope_of(magnitudes[0], magnitudes[1], magnitudes[2], fraction) !=
        envelope_value(magnitudes[0], magnitudes[1], magnitudes[2], fraction_a))
      case_count[CASE_NOT_JOINT]++;
    if (!in_range || !both_nulls || fraction_a == fraction_b) return;
    case_count[CASE_APART]++;
    if (fraction_a == 0) case_count[CASE_A_ZERO]++;
    if (fraction_a == 255) case_count[CASE_A_FULL]++;
    if (fraction_b == 0) case_count[CASE_B_ZERO]++;
    if (fraction_b == 255) case_count[CASE_B_FULL]++;
  endfunction

  // results counted by E before the clip
  localparam int CLIP_CASES = 7;
  int clip_case_count [CLIP_CASES];
  string clip_case_name [CLIP_CASES] = '{"E below 0", "E = -1", "E above 65535", "E = 65536", "E = 0", "E = 65535",
                                        "E from 1 to 65534"};

  function automatic void clip_tally(longint difference);
    if (difference < 0) clip_case_count[0]++;
    if (difference == -1) clip_case_count[1]++;
    if (difference > 65535) clip_case_count[2]++;
    if (difference == 65536) clip_case_count[3]++;
    if (difference == 0) clip_case_count[4]++;
    if (difference == 65535) clip_case_count[5]++;
    if (difference > 0 && difference < 65535) clip_case_count[6]++;
  endfunction

  // clip bits of a result under each choice of settings that it still allows, either where they differ
  function automatic void clip_result(int c, int slot, bit [1:0] allowed, bit [1:0] matched, int expected [2],
                                      longint magnitudes [2][3]);
    bit [1:0] choices;
    bit [1:0] bits;
    bit [1:0] all_bits;
    bit [1:0] any_bits;
    longint difference;
    settings_t s;
    choices = matched != '0 ? matched & allowed : allowed;
    all_bits = 2'b11;
    any_bits = 2'b00;
    for (int choice = 0; choice < 2; choice++) begin
      if (!choices[choice]) continue;
      if (expected[choice] < 0) begin
        all_bits = 2'b00;
        any_bits = 2'b11;
        continue;
      end
      s = choice == 1 ? frame_settings_old[slot] : frame_settings[slot];
      difference = envelope_difference(magnitudes[choice][0], magnitudes[choice][1], magnitudes[choice][2], s.fraction);
      bits = clip_of(difference);
      all_bits &= bits;
      any_bits |= bits;
      if (choices != 2'b11) clip_tally(difference);
    end
    for (int b = 0; b < 2; b++) begin
      if (all_bits[b]) clip_event(b, CLIP_SET, c + 1);
      else if (any_bits[b]) clip_event(b, CLIP_MAYBE, c + 1);
    end
  endfunction

  // compare an envelope sample with each choice of settings that its frame still allows
  function automatic void check_envelope(int index, int c);
    int slot;
    int first;
    int expected [2];
    longint magnitudes [2][3];
    bit [1:0] allowed;
    bit [1:0] matched;
    slot = env_slot_due[index];
    allowed = {|frame_mask[slot][3:2], |frame_mask[slot][1:0]};
    first = allowed[0] ? 0 : 1;
    matched = '0;
    for (int choice = 0; choice < 2; choice++) begin
      expected[choice] = -1;
      if (!allowed[choice]) continue;
      expected[choice] = envelope_expected(index, choice, magnitudes[choice]);
      if (env_data === 16'(expected[choice])) matched[choice] = 1'b1;
    end

    // count the case of a sample whose settings are known
    if (expected[first] >= 0 && (matched == 2'b01 || matched == 2'b10)) begin
      if (matched[0]) tally_fractions(frame_settings[slot].fraction, magnitudes[0]);
      else tally_fractions(frame_settings_old[slot].fraction, magnitudes[1]);
    end
    clip_result(c, slot, allowed, matched, expected, magnitudes);
    if (expected[first] < 0) begin
      env_values_open++;
      return;
    end
    env_values_checked++;
    if (expected[first] == 0 || expected[first] == 65535) env_values_clamped++;
    if (matched == '0) begin
      fail($sformatf("line %0d env_data %0d, expected %0d%s", env_line, env_data, expected[first],
                     allowed == 2'b11 ? $sformatf(" or with the old settings %0d", expected[1]) : ""));
    end else if (allowed == 2'b11 && matched != 2'b11) begin
      if (!matched[0]) frame_mask[slot][1:0] = '0;
      if (!matched[1]) frame_mask[slot][3:2] = '0;
      settle(slot);
    end
  endfunction

  // frame cycle of the lower and the upper line's envelope sample, and the planned single result
  int env_offset [2] = '{-1, -1};

  function automatic void envelope_seen(int c, int index);
    int slot;
    slot = env_slot_due[index];
    env_offset[env_line_due[index] >= 4] = c - frame_t0[slot];
    if (frame_depth[slot] == shot_depth && env_line_due[index] == shot_line) shot_seen_at = c;
  endfunction

  // A start that may have been dropped shows its outcome in its first cascade word. A dropped start passes
  // the word of cas_in through, which can itself be a valid word of line 0, so the sums decide.
  function automatic bit maybe_dropped(int c, int slot);
    int t0;
    bit taken;
    bit passed;
    bit known;
    logic [99:0] presented;
    logic [99:0] seen_word;
    logic [31:0] sums [3];
    if (!frame_maybe[slot]) return 1'b0;
    frame_maybe[slot] = 1'b0;
    t0 = frame_t0[slot];
    seen_word = {cas_out_valid, cas_out_line, cas_out_ref, cas_out_null_a, cas_out_null_b};
    presented = frame_settings[slot].ctrl[1] ? 100'd0 : cas_in_seen[(c - 4) & 7];
    taken = 1'b0;
    known = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!frame_mask[slot][k] || !frame_known[slot][k][0]) continue;
      known = 1'b1;
      sums[0] = presented[95:64] + frame_sum[slot][k][0][0];
      sums[1] = presented[63:32] + frame_sum[slot][k][0][1];
      sums[2] = presented[31:0] + frame_sum[slot][k][0][2];
      if (seen_word === {1'b1, 3'd0, sums[0], sums[1], sums[2]}) taken = 1'b1;
    end
    // without known sums, only a word that is not of line 0 tells a dropped start
    passed = seen_word === (settings_now.ctrl[1] ? 100'd0 : cas_in_seen[(c - 4) & 7]);
    if (!known) passed = !(cas_out_valid === 1'b1 && cas_out_line === 3'd0);
    else if (taken && passed)
      fail($sformatf("bench: the start of cycle %0d adds nothing to line 0, so its outcome is unknown", t0));
    if (!passed) begin
      maybe_accepted++;
      note($sformatf("start of cycle %0d met a change of imaging_enable and was taken", t0));
      return 1'b0;
    end
    maybe_dropped_count++;
    note($sformatf("start of cycle %0d met a change of imaging_enable and was dropped", t0));
    for (int line = 0; line < LINES; line++) begin
      if (due_in_cycle[(t0 + 18 + 2 * line) & 63] == t0 + 18 + 2 * line) due_in_cycle[(t0 + 18 + 2 * line) & 63] = -1;
      if (due_out_cycle[(t0 + 22 + 2 * line) & 63] == t0 + 22 + 2 * line) due_out_cycle[(t0 + 22 + 2 * line) & 63] = -1;
    end
    drop_start(t0);
    if (last_accept == t0) last_accept = -NEVER;
    return 1'b1;
  endfunction

  // cascade and envelope outputs in every cycle
  function automatic void check_outputs(int c);
    logic [99:0] expected_word;
    logic [99:0] seen_word;
    int index;

    seen_word = {cas_out_valid, cas_out_line, cas_out_ref, cas_out_null_a, cas_out_null_b};
    if (c % 64 == 0) clip_fold(c);

    // judge nothing before the power-up reset has reached the core registers
    if (core_reset_edge == NEVER && c <= CORE_RESET_LEAD) return;

    // cas_out stays invalid from the cycle after the first reset edge until the first word sampled after the last
    // one comes out
    if (c > core_assert_at + CORE_RESET_LEAD && c <= core_release_at + CORE_RESET_TAIL + 4) begin
      if (cas_out_valid !== 1'b0) fail($sformatf("cas_out_valid is %b during core reset", cas_out_valid));
    end else if (due_out_cycle[c & 63] == c && !maybe_dropped(c, due_out_slot[c & 63])) begin
      check_due(c, due_out_slot[c & 63]);
    end else if (c >= first_slice_quiet_from && c <= first_slice_quiet_to) begin
    end else begin
      expected_word = settings_now.ctrl[1] ? 100'd0 : cas_in_seen[(c - 4) & 7];
      if (seen_word !== expected_word) begin
        fail($sformatf("cas_out %h, expected the word of cycle %0d %h", seen_word, c - 4, expected_word));
      end
    end

    if (env_valid === 1'b1) begin
      env_seen++;
      if (env_head == env_tail) begin
        fail($sformatf("env_valid with no envelope sample due (line %0d data %0d)", env_line, env_data));
      end else begin
        index = env_head & 63;
        env_head++;
        if (env_line !== 3'(env_line_due[index])) begin
          fail($sformatf("env_line %0d, expected %0d", env_line, env_line_due[index]));
          clip_unspecified(c);
        end else begin
          envelope_seen(c, index);
          if (env_checked_due[index]) check_envelope(index, c);
          else clip_unspecified(c);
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
      REG_CTRL: return 32'h7;
      REG_STATUS: return 32'h1F;
      REG_DROPS: return 32'hFFFF;
      REG_SHIFT: return 32'hF;
      REG_FRACTION: return 32'h1_FFFF;
      REG_TABLE_ADDR: return 32'hFF;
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
    write_valid_at = NEVER;
    write_before = cfg_value(kind, index);
    writes_seen++;
    s = settings_now;
    value = merge(cfg_value(kind, index), data, strobe);
    case (kind)
      REG_CTRL: s.ctrl = value[2:0];
      REG_SHIFT: s.shift = value[3:0];
      REG_FRACTION: s.fraction = value[16:0];
      REG_HILBERT: s.hilbert = value;
      REG_ZONE: s.zone[index] = value[13:0];
      REG_TABLE_ADDR: table_addr_now = value[7:0];
      REG_STATUS: begin
        if (strobe[0]) begin
          status_expect &= ~data[2:0];
          for (int b = 0; b < 3; b++) if (data[b]) status_clear_at[b] = c;
          for (int b = 0; b < 2; b++) if (data[3 + b]) clip_event(b, CLIP_CLEAR, c);
        end
        status_touch = max_of(status_touch, c + 8);
      end
      REG_DROPS: begin
        drops_maybe = 0;
        foreach (drops_log[k]) if (drops_log[k] >= c - 8) drops_maybe++;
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
    read_valid_at = NEVER;
    read_valid_first = NEVER;
    read_frozen = 1'b0;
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

  // clip bits and unnamed bits of a STATUS read
  function automatic void clip_check(logic [31:0] data);
    int value;
    if (data[31:5] !== '0) fail($sformatf("STATUS bits 31..5 read %h", data[31:5]));
    for (int b = 0; b < 2; b++) begin
      value = clip_read(b, read_accept, read_answer_at);
      if (value == CLIP_EITHER) begin
        clip_reads_open++;
        continue;
      end
      clip_reads_exact[b][value]++;
      if (data[3 + b] !== 1'(value))
        fail($sformatf("STATUS %s %b, expected %0d", b == 0 ? "clip_low" : "clip_high", data[3 + b], value));
    end
  endfunction

  // judgement of a STATUS or DROPS read from the model's present state
  function automatic void core_read_judge(output bit checked, output logic [2:0] expected, output logic [2:0] open,
                                          output int low, output int high);
    checked = 1'b0;
    expected = status_expect;
    open = status_open();
    low = 0;
    high = 0;
    if (read_kind == REG_STATUS) checked = status_touch < read_accept - 2;
    if (read_kind == REG_DROPS && drops_cleared_at < read_accept - 16) begin
      checked = 1'b1;
      low = drops_settled;
      foreach (drops_log[k]) if (drops_log[k] < read_accept - 8) low++;
      high = min_of(drops_total() + drops_maybe, 65535);
      low = min_of(low, 65535);
    end
  endfunction

  function automatic string core_reset_text();
    return core_reset_edge == NEVER ? "" : $sformatf(", core reset from the edge of cycle %0d", core_reset_edge);
  endfunction

  function automatic void read_done(int c, logic [31:0] data, logic [1:0] resp);
    logic [31:0] mask;
    logic [31:0] known_bits;
    logic [2:0] open;
    logic [2:0] expected;
    bit checked;
    bit cut;
    int low;
    int high;
    mask = field_mask(read_kind);
    cut = reset_cut(read_accept, read_valid_first);
    if (resp == 2'b10) begin
      if (!(read_kind == REG_TABLE && cut))
        fail($sformatf("read of kind %0d accepted in cycle %0d answered SLVERR in cycle %0d%s", read_kind, read_accept,
                       read_valid_first, core_reset_text()));
      else if (data !== 32'h0) fail("refused table read returned data");
      return;
    end
    if (resp !== 2'b00) begin
      fail($sformatf("read answered with response %b", resp));
      return;
    end
    if (read_kind == REG_TABLE && cut && answer_late(read_valid_first)) begin
      fail($sformatf("table read accepted in cycle %0d, still waiting at the core reset, answered OKAY in cycle %0d%s",
                     read_accept, read_valid_first, core_reset_text()));
      return;
    end
    // STATUS bits 4..3 may be unknown while unspecified, and are judged below
    known_bits = read_kind == REG_STATUS ? 32'hFFFF_FFE7 : 32'hFFFF_FFFF;
    if ($isunknown(data & known_bits) && read_known && read_kind != REG_COMMIT) begin
      fail($sformatf("read of kind %0d index %0d (table entry %0d) returned %h, expected %h", read_kind, read_index,
                     table_addr_now, data, read_expect));
      return;
    end
    if (read_frozen) begin
      checked = frozen_checked;
      expected = frozen_status;
      open = frozen_open;
      low = frozen_low;
      high = frozen_high;
    end else begin
      core_read_judge(checked, expected, open, low, high);
    end
    case (read_kind)
      REG_STATUS: begin
        if (checked) begin
          reads_checked++;
          if ((data[2:0] & ~open) !== (expected & ~open))
            fail($sformatf("STATUS %h, expected %h%s", data & mask, expected,
                           open != 0 ? $sformatf(" in the bits outside %h", open) : ""));
        end else reads_unchecked++;
        if (!read_frozen) clip_check(data);
      end
      REG_DROPS: begin
        if (checked) begin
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
    bit cut;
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
        // Judge nothing before the power-up reset has acted, since the netlist starts in any state
        if (!(state == 2 && c < 8)) fail("write response with no write open");
      end else begin
        if (!write_answered) begin
          write_answered = 1'b1;
          write_resp = axi_bresp;
          cut = write_kind == REG_COMMIT && reset_cut(write_accept, write_valid_at);
          if (axi_bresp == 2'b10 && !cut)
            fail($sformatf("write of kind %0d accepted in cycle %0d answered SLVERR in cycle %0d%s", write_kind,
                           write_accept, write_valid_at, core_reset_text()));
          else if (axi_bresp == 2'b00 && cut && answer_late(write_valid_at))
            fail($sformatf("commit accepted in cycle %0d, still waiting at the core reset, answered OKAY in cycle %0d%s",
                           write_accept, write_valid_at, core_reset_text()));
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
      if (core_closed(c) && decode(axi_awaddr, index) inside {REG_STATUS, REG_DROPS, REG_COMMIT})
        fail($sformatf("write to %h accepted in cycle %0d, in the core reset whose port fell in cycle %0d%s", axi_awaddr,
                       c, core_assert_at, core_reset_text()));
      model_write(axi_awaddr, axi_wdata, axi_wstrb, c);
    end

    // read data
    if (axi_rvalid === 1'b1) begin
      if (!read_open) begin
        if (!(state == 2 && c < 8)) fail("read data with no read open");
      end else begin
        if (!read_answered) begin
          read_answered = 1'b1;
          read_data_first = axi_rdata;
          read_resp_first = axi_rresp;
          read_answer_at = c;
          read_valid_first = read_valid_at;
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
      if (core_closed(c) && decode(axi_araddr, index) inside {REG_STATUS, REG_DROPS, REG_TABLE})
        fail($sformatf("read of %h accepted in cycle %0d, in the core reset whose port fell in cycle %0d%s", axi_araddr,
                       c, core_assert_at, core_reset_text()));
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

  // A register reset drops a write that is still waiting for its response.
  task automatic wait_write_response(string what);
    int waited;
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < PATIENCE && cfg_rst_n === 1'b1) begin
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

  // A write presented three cycles ahead on a cfg_clk rising edge is accepted at the cfg_clk edge that
  // ends the target cycle. A target in the wrong phase of cfg_clk moves one cycle earlier.
  function automatic int cfg_edge_at(int target);
    int phase;
    phase = cfg_clk === 1'b0 ? cycle % 2 : (cycle + 1) % 2;
    return target % 2 == phase ? target : target - 1;
  endfunction

  task automatic write_at(input logic [15:0] addr, input logic [31:0] data, input int target, output int accepted);
    logic [1:0] resp;
    int seen;
    target = cfg_edge_at(target);
    if (cycle > target - 3) fail($sformatf("bench: write to %h aimed at cycle %0d, now %0d", addr, target, cycle));
    while (cycle < target - 3) @(negedge core_clk);
    seen = writes_seen;
    axi_write(addr, data, 4'hF, resp, 1'b1);
    accepted = writes_seen != seen ? write_accept : -NEVER;
    if (accepted != target) note($sformatf("write to %h aimed at cycle %0d, accepted at %0d", addr, target, accepted));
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

  // With word_zero every lane starts below one sample, so a frame at depth 0 reads word 0 of every bank.
  task automatic load_zone(int zone, int kind, bit word_zero = 1'b0);
    for (int line = 0; line < LINES; line++) begin
      for (int group = 0; group < GROUPS; group++) begin
        random_entry(kind);
        if (word_zero) for (int lane = 0; lane < lane_count; lane++) lane_field[lane][9:0] = 10'($urandom_range(0, 3));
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
  int sample_gap = 0;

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
    traffic_next = at + (sample_gap > 0 ? sample_gap : traffic_index % 5 == 4 ? 22 : 21);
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
  task automatic small_setup(bit envelope, bit word_zero = 1'b0);
    int zones [16];
    for (int z = 0; z < ZONES; z++) zones[z] = z == 0 ? 0 : 16383;
    program_zones(zones);
    load_zone(0, CLASS_SMALL, word_zero);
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
    expect_reg(ADDR_ENV_FRACTION, 32'h80, 32'h1_FFFF);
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
      reg_write(ADDR_TABLE_ADDR, $urandom, 4'(1 << b));
      reg_read(ADDR_TABLE_ADDR, data);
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
    int accepted;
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

      // a TABLE_ADDR write behind the waiting read must not move it to the other group's entry
      accepted = reads_accepted;
      fork
        reg_read(table_word_addr(3 + k % 3, k % 4), data);
        begin
          while (reads_accepted == accepted) @(negedge core_clk);
          reg_write(ADDR_TABLE_ADDR, 32'(entry ^ 16));
        end
      join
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
    expect_reg(ADDR_ENV_FRACTION, 32'h80, 32'h1_FFFF);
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

    // The master keeps both ready signals low after this reset, so a response that the reset left
    // behind would show on the bus.
    note("register reset with responses waiting and no ready after it");
    fork
      write_request(WRITE_LEFT, ADDR_ENV_FRACTION, 32'h41, 4'hF, 1'b0, 0, 16'h0, 32'h0, write_resp);
      axi_read(ADDR_HILBERT, data, read_resp, 1'b0, 1'b1);
    join
    wait_cycles(4);
    cfg_rst_n = 1'b0;
    wait_cycles(16);
    drive_slot();
    cfg_rst_n = 1'b1;
    wait_cycles(40);
    commit_against_reset();
    drain();
    expect_reg(ADDR_STATUS, 0, 32'h7);
  endtask

  // A commit held off by a frame's reads, with the register reset asserted in a different frame cycle
  // each time. The reset returns TABLE_ADDR to 0, but the commit may only write the entry that it was
  // accepted for, or nothing.
  task automatic commit_against_reset();
    int zones [16];
    int k;
    int entry;
    int start;
    logic [1:0] resp;
    logic [31:0] data;

    // Zone 15 serves every depth once all zone starts are 0, as they are after each reset.
    note("commits cut off by a register reset");
    frames_on = 1'b0;
    wait_cycles(ENVELOPE_DEADLINE);
    for (int z = 0; z < ZONES; z++) zones[z] = 0;
    program_zones(zones);
    load_zone(15, CLASS_FIXED);
    lag_big = 80;
    frames_on = 1'b1;
    entry = entry_of(3, 1, 7);
    for (int trial = 0; trial < 22; trial++) begin
      k = trial / 2;
      after_planned_start();
      set_ctrl(1'b1, 1'b0, 1'b0);
      random_entry(CLASS_SMALL);
      for (int t = 0; t < TABLES; t++) begin
        for (int w = 0; w < 4; w++) reg_write(table_word_addr(t, w), entry_word(t, w));
      end
      reg_write(ADDR_TABLE_ADDR, 32'(entry));

      // take frames in both phases of cfg_clk
      do after_start(0); while ((cfg_edge_at(last_accept) == last_accept) != trial % 2);
      start = last_accept;

      // plan no start near the reset, where imaging_enable changes
      frames_on = 1'b0;
      fork
        axi_write(ADDR_TABLE_COMMIT, 32'h0, 4'hF, resp);
        begin
          while (cycle < start + 12 + k) @(negedge core_clk);
          cfg_rst_n = 1'b0;
          wait_cycles(12);
          drive_slot();
          cfg_rst_n = 1'b1;
        end
      join
      wait_cycles(12);
      frames_on = 1'b1;

      // entry 0 sits at the reset TABLE_ADDR
      for (int t = 0; t < TABLES; t++) reg_read(table_word_addr(t, k % 4), data);
    end
    after_planned_start();
    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_number(traffic_number + 8);
  endtask

  // core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] data;
    int at;
    int accepted;
    logic [31:0] kept;

    // Every lane reads word 0 in the frame at depth 0 after each fe_first, so a lane that missed
    // the first sample after a core reset shows in that frame's sums.
    note("imaging with the envelope, word 0 read after every fe_first");
    reg_write(ADDR_ENV_SHIFT, 32'd6);
    cas_mode = CAS_SMALL;
    small_setup(1'b1, 1'b1);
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

    // restart the sample numbers, so that the zones stay in window for the sections below
    note("fe_first again");
    first_pending = 1'b1;
    wait_number(12);
    settings_sweep();
    saturated_taps();
    drain();
    expect_reg(ADDR_STATUS, 0, 32'h7);
  endtask

  // One register write accepted in each of frame cycles -9 to 1 of a frame, and restored after it.
  // From -8 to 0 the frame may take either value, but all its words and envelope samples must agree.
  task automatic settings_sweep();
    localparam int KINDS = 5;
    int at;
    int start;
    int depth;
    int zone;
    int accepted;
    int kind;
    int choice;
    int total;
    int frames [$];
    int offsets [$];
    int took [32][3];
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] restore;

    note("register writes in frame cycles -9 to 1");
    after_start(1);
    reg_write(ADDR_ENV_FRACTION, 32'h20);
    after_start(1);
    reg_write(ADDR_HILBERT, HILBERT_RESET);
    for (int k = 0; k < 11 * KINDS; k++) begin
      kind = k % KINDS;
      next_sample(at);
      start = traffic_next + start_offset;
      depth = depth_for(traffic_number + 1);

      // pick a value that changes what the frame shows
      case (kind)
        0: begin
          zone = 0;
          for (int z = 0; z < ZONES; z++) if (int'(settings_now.zone[z]) <= depth) zone = z;
          addr = ADDR_ZONE_START + 16'(4 * zone);
          restore = 32'(settings_now.zone[zone]);
          value = depth > int'(restore) || restore == 0 ? restore + 1 : restore - 1;
        end
        1: begin
          addr = ADDR_CTRL;
          restore = 32'(settings_now.ctrl);
          value = restore ^ 32'(CTRL_FIRST_SLICE);
        end
        2: begin
          addr = ADDR_ENV_SHIFT;
          restore = 32'(settings_now.shift);
          value = restore ^ 32'h1;
        end
        3: begin
          addr = ADDR_ENV_FRACTION;
          restore = 32'(settings_now.fraction);
          value = restore ^ 32'h18;
        end
        default: begin
          addr = ADDR_HILBERT;
          restore = settings_now.hilbert;
          value = 32'h9C_E0_40_B7;
        end
      endcase

      // write, find the frame, and put the register back before the next frame's cycle -8
      write_at(addr, value, start - 9 + k / KINDS, accepted);
      while (last_accept < start && cycle <= start + 1) @(negedge core_clk);
      if (last_accept != start || accepted < start - 16 || accepted > start + 15)
        fail($sformatf("bench: write at %0d for the start at %0d", accepted, start));
      frames.push_back(frame_count - 1);
      offsets.push_back(accepted - start);
      reg_write(addr, restore);
    end
    wait_cycles(ENVELOPE_DEADLINE + 20);

    // count the outcomes by the cycle of the write
    for (int k = 0; k < 32; k++) for (int c = 0; c < 3; c++) took[k][c] = 0;
    foreach (frames[k]) begin
      choice = record_choice[frames[k] % RECORDS];
      if (choice < 0) choice = 2;
      took[offsets[k] + 16][choice] += 1;
    end
    for (int offset = -8; offset <= 0; offset++) begin
      total = took[offset + 16][0] + took[offset + 16][1] + took[offset + 16][2];
      if (total == 0) fail($sformatf("bench: no write accepted in frame cycle %0d", offset));
      else note($sformatf("write in frame cycle %0d: %0d frames, %0d took the new value, %0d the old, %0d either",
                          offset, total, took[offset + 16][0], took[offset + 16][1], took[offset + 16][2]));
    end
  endtask

  // Null A, null B and the reference take one pattern of taps: the centre at -2^20 and its neighbours at
  // the ends of the 21-bit range, so that both sizes of every magnitude reach 2^20. The fraction of 127
  // keeps the result near 19,000, where a lost bit of either size moves it.
  task automatic saturated_taps();
    int slot;
    logic [31:0] value;
    logic [31:0] sums [3];
    note("magnitudes with both sizes at 2^20");
    after_start(1);
    reg_write(ADDR_ENV_SHIFT, 32'd0);
    after_start(1);
    reg_write(ADDR_ENV_FRACTION, 32'd127);
    after_start(1);
    reg_write(ADDR_HILBERT, 32'h0000_007F);
    for (int k = 0; k < 24; k++) begin
      after_start(1);
      slot = (frame_count - 1) % SLOTS;
      if (frame_mask[slot] != 4'b0001) fail("bench: saturated taps need a frame with one outcome");
      for (int line = 0; line < LINES; line++) begin
        case ((frame_depth[slot] + line) % 4)
          0: value = 32'h7FFF_FFFF;
          3: value = 32'h0;
          default: value = 32'h8000_0000;
        endcase
        for (int kind = 0; kind < 3; kind++) sums[kind] = value - frame_sum[slot][0][line][kind];
        cas_plan[frame_t0[slot] + 18 + 2 * line] = {1'b1, 3'(line), sums[0], sums[1], sums[2]};
      end
    end
    wait_number(traffic_number + 2);
  endtask

  // ENV_FRACTION of the production stepping: fraction_b, separate and the frame's cut-off
  task automatic expect_register_domain_reset();
    expect_reg(ADDR_ID, ID_VALUE, '1);
    expect_reg(ADDR_CTRL, 0, '1);
    expect_reg(ADDR_ENV_FRACTION, 32'h80, '1);
    expect_reg(ADDR_HILBERT, HILBERT_RESET, '1);
    expect_reg(ADDR_TABLE_ADDR, 0, '1);
    for (int z = 0; z < ZONES; z++) expect_reg(ADDR_ZONE_START + 16'(4 * z), 0, '1);
  endtask

  task automatic fraction_write(logic [31:0] data, logic [3:0] strobe, logic [31:0] expected);
    reg_write(ADDR_ENV_FRACTION, data, strobe);
    expect_reg(ADDR_ENV_FRACTION, expected, '1);
  endtask

  // restart the sample numbers before zone 0 runs out of window
  task automatic keep_in_window();
    if (traffic_number < 200) return;
    first_pending = 1'b1;
    while (traffic_number != 0) @(negedge core_clk);
    wait_number(6);
  endtask

  task automatic wait_frames(int count);
    repeat (count) begin
      keep_in_window();
      after_start(0);
    end
  endtask

  task automatic expect_envelope(int value, int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(negedge core_clk);
      if (env_valid !== 1'b1) continue;
      seen++;
      if (env_data !== 16'(value)) fail($sformatf("line %0d env_data %0d, worked by hand as %0d", env_line, env_data, value));
    end
  endtask

  // Hold every magnitude at its level until the history is full and each envelope sample seen comes
  // from such frames, then compare a few samples with the value worked by hand.
  task automatic level_case(int reference, int null_a, int null_b, logic [31:0] fraction, int value);
    note($sformatf("magnitudes %0d, %0d and %0d with ENV_FRACTION %h give %0d", reference, null_a, null_b, fraction,
                   value));
    target_level = '{reference, null_a, null_b};
    target_kind = TARGET_LEVELS;
    after_start(1);
    reg_write(ADDR_ENV_FRACTION, fraction);
    wait_frames(21);
    expect_envelope(value, 6);
    target_kind = TARGET_RANDOM;
  endtask

  task automatic run_null_fractions();
    localparam logic [31:0] CUT_NEW = 32'h1_30D0;
    localparam logic [31:0] CUT_OLD = 32'h0_C020;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    int pairs [12][2] = '{'{8'h60, 8'hA0}, '{8'hA0, 8'h60}, '{0, 255}, '{255, 0}, '{0, 8'h90}, '{8'hC0, 0},
                          '{255, 8'h20}, '{8'h11, 255}, '{1, 254}, '{254, 1}, '{0, 1}, '{255, 254}};
    int aims [4] = '{-9, 2, -8, 0};
    int at;
    int start;
    int accepted;
    int offset;
    int slot;
    int either_before;
    int before_cut;
    int after_cut;
    int missing;

    note("every register after reset");
    expect_reg(ADDR_STATUS, 0, '1);
    expect_reg(ADDR_DROPS, 0, '1);
    expect_reg(ADDR_ENV_SHIFT, 0, '1);
    expect_reg(ADDR_TABLE_COMMIT, 0, '1);
    expect_register_domain_reset();

    note("byte strobes and unnamed bits of ENV_FRACTION");
    fraction_write(32'hFFFF_FFFF, 4'b1000, 32'h0_0080);
    fraction_write(32'hFFFF_FFFF, 4'b0100, 32'h1_0080);
    fraction_write(32'h0000_5A00, 4'b0010, 32'h1_5A80);
    fraction_write(32'hFFFF_FF3C, 4'b0001, 32'h1_5A3C);
    fraction_write(32'h0000_0000, 4'b0100, 32'h0_5A3C);
    fraction_write(32'hFFFE_FFFF, 4'b1111, 32'h0_FFFF);
    fraction_write(32'h0000_0080, 4'b1111, 32'h0_0080);

    // the release 1.0 testbench writes ones to unnamed bits of CTRL and to 0x0024
    note("release 1.0 writes to unnamed bits");
    reg_write(16'h0024, 32'hFFFF_FFFF);
    expect_reg(16'h0024, 0, '1);
    reg_write(ADDR_CTRL, 32'hFFFF_FFF8);
    expect_reg(ADDR_CTRL, 0, '1);
    expect_reg(ADDR_ENV_FRACTION, 32'h80, '1);

    note("imaging with planned cascade sums");
    target_kind = TARGET_RANDOM;
    small_setup(1'b1);
    wait_number(24);

    // two frames at each fraction, with nulls small enough that even 255 leaves most results in range
    note("separate 0 over every fraction, fraction_b at random");
    target_range = '{30000, 8000, 8000};
    for (int fraction = 0; fraction < 256; fraction++) begin
      keep_in_window();
      value = {15'($urandom), 1'b0, fraction % 3 == 0 ? 8'h00 : 8'($urandom), 8'(fraction)};
      after_start(1);
      reg_write(ADDR_ENV_FRACTION, value);
      wait_frames(1);
    end
    wait_frames(2);
    target_range = '{30000, 10000, 10000};

    note("separate 1 with unequal fractions");
    for (int k = 0; k < 28; k++) begin
      if (k < 12) value = {15'd0, 1'b1, 8'(pairs[k][1]), 8'(pairs[k][0])};
      else value = {15'($urandom), 1'b1, 16'($urandom)};
      after_start(1);
      reg_write(ADDR_ENV_FRACTION, value);
      wait_frames(3);
    end

    note("clips at both ends");
    level_case(100000, 3000, 200000, 32'h1_00FF, 65535);
    level_case(1000, 100, 2000, 32'h1_FF00, 0);
    level_case(66000, 1000, 1000, 32'h1_9070, 65000);

    // the case in which a mode bit in CTRL would have broken release 1.0 software
    note("release 1.0 register sequence after separate was set");
    level_case(1000, 1000, 1000, 32'h1_8040, 250);
    after_start(1);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    reg_write(16'h0024, $urandom);
    reg_write(ADDR_ENV_SHIFT, 32'h0);
    reg_write(ADDR_HILBERT, HILBERT_RESET);
    level_case(1000, 1000, 1000, 32'h40, 500);

    // one write changes both fractions and the mode, so a frame takes all of them or none
    note("ENV_FRACTION rewritten during imaging");
    either_before = settings_either;
    for (int k = 0; k < 42; k++) begin
      keep_in_window();
      after_start(k % 21);
      reg_write(ADDR_ENV_FRACTION, k % 2 == 0 ? 32'h1_A060 : 32'h0_0080);
    end
    wait_frames(6);
    if (settings_either == either_before) fail("bench: no ENV_FRACTION write met a frame's cut-off");
    else note($sformatf("%0d frames met a write in frame cycles -8 to 0", settings_either - either_before));

    // Frame cycles -9 and 2 land on a cfg_clk edge or one cycle earlier, both outside the cut-off.
    note("ENV_FRACTION written just before and just after the cut-off");
    target_level = '{40000, 20000, 30000};
    target_kind = TARGET_LEVELS;
    wait_frames(16);
    before_cut = 0;
    after_cut = 0;
    for (int k = 0; k < 24; k++) begin
      keep_in_window();
      previous = 32'(settings_now.fraction);
      value = previous == CUT_NEW ? CUT_OLD : CUT_NEW;
      next_sample(at);
      start = traffic_next + start_offset;
      write_at(ADDR_ENV_FRACTION, value, start + aims[k % 4], accepted);
      while (last_accept < start && cycle <= start + 1) @(negedge core_clk);
      if (last_accept != start) begin
        fail($sformatf("bench: no frame at %0d after the write at %0d", start, accepted));
        continue;
      end
      offset = accepted - start;
      slot = (frame_count - 1) % SLOTS;
      if (offset < -8) begin
        before_cut++;
        if (frame_settings_open[slot] || frame_settings[slot].fraction != value[16:0])
          fail($sformatf("bench: the write in frame cycle %0d is not the frame's only setting", offset));
      end else if (offset > 0) begin
        after_cut++;
        if (frame_settings_open[slot] || frame_settings[slot].fraction != previous[16:0])
          fail($sformatf("bench: the write in frame cycle %0d is one of the frame's settings", offset));
      end
      note($sformatf("write in frame cycle %0d", offset));
      wait_frames(1);
    end
    if (before_cut < 4 || after_cut < 4)
      fail($sformatf("bench: %0d writes before the cut-off and %0d after it", before_cut, after_cut));
    target_kind = TARGET_RANDOM;

    note("register reset in mid-traffic with separate set");
    wait_frames(4);
    after_start(1);
    reg_write(ADDR_ENV_FRACTION, 32'h1_5AC4);
    wait_frames(6);
    after_start(3);
    cfg_rst_n = 1'b0;
    wait_cycles(40);

    // release, with a read and a write in the first cycle after
    drive_slot();
    cfg_rst_n = 1'b1;
    fork
      axi_read(ADDR_ENV_FRACTION, data, read_resp, 1'b1);
      axi_write(ADDR_ENV_SHIFT, 32'd2, 4'hF, write_resp, 1'b1);
    join
    if (data !== 32'h80 || read_resp !== 2'b00 || write_resp !== 2'b00)
      fail($sformatf("first access after the register reset: ENV_FRACTION %h response %b, write response %b", data,
                     read_resp, write_resp));
    expect_reg(ADDR_ENV_SHIFT, 2, '1);
    expect_register_domain_reset();

    note("imaging again at the reset value");
    reg_write(ADDR_ENV_SHIFT, 32'd0);
    for (int z = 1; z < ZONES; z++) reg_write(ADDR_ZONE_START + 16'(4 * z), 32'd16383);
    keep_in_window();
    after_planned_start();
    set_ctrl(1'b1, 1'b0, 1'b1);
    wait_frames(30);
    drain();
    expect_reg(ADDR_STATUS, 32'(STATUS_CLIP_LOW | STATUS_CLIP_HIGH), '1);

    // every case must have been met by a checked sample
    for (int k = 0; k < CASES; k++) begin
      note($sformatf("%0d samples: %s", case_count[k], case_name[k]));
      if (case_count[k] == 0) fail($sformatf("bench: no checked envelope sample with %s", case_name[k]));
    end
    missing = 0;
    foreach (joint_fraction_seen[f]) if (!joint_fraction_seen[f]) missing++;
    if (missing > 0) fail($sformatf("bench: %0d fractions with separate 0 met no checked sample in range", missing));
  endtask

  // STATUS clip bits of release 1.2
  localparam int CLIP_CHECKS = 12;
  int clip_check_count [CLIP_CHECKS];
  string clip_check_name [CLIP_CHECKS] = '{"reads of 0 after results at E = 0", "reads of 0 after results at E = 65535",
                                          "reads of clip_low alone", "reads of clip_high alone",
                                          "writes without axi_wstrb[0] that kept the bits",
                                          "writes with axi_wstrb[0] that cleared one bit",
                                          "reads of 0 after a clear with imaging stopped",
                                          "exact reads after the clear that follows a core reset's warm-up",
                                          "reads of kept bits in the first cycle after a register reset",
                                          "reads of 0 in the first cycle after a core reset",
                                          "read sweeps around env_valid", "set and clear sweeps"};
  int sweep_outcome [2][16];

  task automatic expect_status(input logic [31:0] value, input string what, input int counted = -1);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data !== value) fail($sformatf("%s: STATUS %h, expected %h", what, data, value));
    else if (counted >= 0) clip_check_count[counted]++;
  endtask

  // A read presented three cycles ahead is accepted at the cfg_clk edge that ends the target cycle
  task automatic read_at(input logic [15:0] addr, input int target, output logic [31:0] data, output int accepted,
                         output int answered);
    logic [1:0] resp;
    int seen;
    target = cfg_edge_at(target);
    if (cycle > target - 3) fail($sformatf("bench: read of %h aimed at cycle %0d, now %0d", addr, target, cycle));
    while (cycle < target - 3) @(negedge core_clk);
    seen = reads_accepted;
    axi_read(addr, data, resp, 1'b1);
    accepted = reads_accepted != seen ? read_accept : -NEVER;
    answered = read_answer_at;
  endtask

  // restart the sample numbers when the next frames would leave zone 0's window
  task automatic clip_headroom(int frames);
    if (traffic_number + frames < 200) return;
    first_pending = 1'b1;
    while (traffic_number != 0) @(negedge core_clk);
    wait_number(6);
  endtask

  // Plan another class, and wait until every result still to come is of it. Frame n writes the centre
  // taps of frame n + 7, whose results leave by frame n + 12.
  task automatic clip_switch(int kind, logic [31:0] fraction);
    clip_headroom(40);
    if (fraction != 32'(settings_now.fraction)) begin
      after_start(1);
      reg_write(ADDR_ENV_FRACTION, fraction);
    end
    clip_class = kind;
    wait_frames(12);
  endtask

  task automatic clip_phase(int kind, logic [31:0] fraction);
    clip_switch(kind, fraction);
    reg_write(ADDR_STATUS, 32'h18);
  endtask

  // arm one clipping result on the lower or the upper line of a frame, and wait for that frame
  task automatic clip_shot_frame(input int b, input bit upper, output bit found, output int slot);
    shot_class = b == 0 ? CLIP_LOW : CLIP_HIGH;
    shot_upper = upper;
    shot_depth = -1;
    shot_seen_at = -NEVER;
    shot_armed = 1'b1;
    while (shot_armed) @(negedge core_clk);
    found = 1'b0;
    slot = 0;
    for (int waited = 0; waited < 12 && !found; waited++) begin
      after_start(0);
      slot = (frame_count - 1) % SLOTS;
      found = frame_depth[slot] == shot_depth;
    end
  endtask

  task automatic wait_shot();
    int deadline;
    deadline = cycle + ENVELOPE_DEADLINE + 8;
    while (shot_seen_at == -NEVER && cycle < deadline) @(negedge core_clk);
  endtask

  // an offset k of the sweep whose cycle base + direction * k is a cfg_clk edge, one not yet tried first
  function automatic int sweep_pick(int b, int base, int direction, int low, int span);
    int pick;
    pick = NEVER;
    for (int k = low; k < low + span; k++) begin
      if (cfg_edge_at(base + direction * k) != base + direction * k) continue;
      if (sweep_outcome[b][k - low] < 0) return k;
      if (pick == NEVER || $urandom_range(0, 1) == 0) pick = k;
    end
    return pick;
  endfunction

  function automatic bit sweep_done(int span);
    for (int b = 0; b < 2; b++) for (int k = 0; k < span; k++) if (sweep_outcome[b][k] < 0) return 1'b0;
    return 1'b1;
  endfunction

  // the offset from which a sweep reads 1, which must turn once and never back
  function automatic int sweep_turn(int b, int low, int span, string what);
    int turn;
    turn = NEVER;
    for (int k = low; k < low + span; k++) begin
      if (sweep_outcome[b][k - low] < 0) fail($sformatf("%s: no trial at offset %0d", what, k));
      else if (sweep_outcome[b][k - low] == 1 && turn == NEVER) turn = k;
      else if (sweep_outcome[b][k - low] == 0 && turn != NEVER)
        fail($sformatf("%s: 0 at offset %0d after 1 at offset %0d", what, k, turn));
    end
    if (turn == NEVER) fail($sformatf("%s: the bit is never seen", what));
    return turn;
  endfunction

  // One clipping result with env_valid in cycle t, and a STATUS read accepted in cycle t + k. Reads
  // accepted from t + 1 on must return the bit. Reads land on cfg_clk edges, so results in both phases of
  // cfg_clk are needed to reach every k.
  task automatic clip_set_sweep();
    localparam int LOW = -5;
    localparam int SPAN = 11;
    int t;
    int k;
    int slot;
    int accepted;
    int answered;
    int trials;
    int discarded;
    int turn [2];
    bit found;
    bit upper;
    int b;
    logic [31:0] data;
    note("STATUS reads around the env_valid cycle of a clip");
    foreach (sweep_outcome[i, j]) sweep_outcome[i][j] = -1;
    discarded = 0;
    for (trials = 0; trials < 200 && !sweep_done(SPAN); trials++) begin
      b = trials % 2;
      upper = trials / 2 % 2;
      clip_headroom(16);
      clip_shot_frame(b, upper, found, slot);
      t = frame_t0[slot] + env_offset[upper];
      if (!found || env_offset[upper] < 0) begin
        discarded++;
        wait_shot();
      end else begin
        k = sweep_pick(b, t, 1, LOW, SPAN);
        read_at(ADDR_STATUS, t + k, data, accepted, answered);
        wait_shot();
        if (shot_seen_at != t || accepted != t + k) begin
          discarded++;
        end else begin
          sweep_outcome[b][k - LOW] = int'(data[3 + b]);
          if (data[4 - b] !== 1'b0) fail($sformatf("read sweep: STATUS %h with one result clipped", data));
        end
      end
      wait_cycles(8);
      reg_write(ADDR_STATUS, 32'h18);
    end
    turn[0] = sweep_turn(0, LOW, SPAN, "clip_low read sweep");
    turn[1] = sweep_turn(1, LOW, SPAN, "clip_high read sweep");
    if (turn[0] != turn[1]) fail($sformatf("clip_low is read from cycle t + %0d on, clip_high from t + %0d", turn[0],
                                           turn[1]));
    else if (turn[0] > 1) fail($sformatf("a read accepted in cycle t + %0d misses the bit", turn[0] - 1));
    else begin
      clip_check_count[10]++;
      note($sformatf("reads accepted from cycle t + %0d on return the bit, earlier ones do not", turn[0]));
      note($sformatf("%0d trials, %0d set aside", trials, discarded));
    end
  endtask

  // One clipping result set in cycle s = t + 1, and a clear of both bits accepted in cycle s - j. The clear
  // acts some cycles after it is accepted and a set in that cycle wins, so from one j on the bit is kept.
  task automatic clip_clear_sweep();
    localparam int LOW = -2;
    localparam int SPAN = 13;
    int t;
    int j;
    int slot;
    int accepted;
    int trials;
    int discarded;
    int turn [2];
    bit found;
    bit upper;
    int b;
    logic [31:0] data;
    note("clears around the cycle in which a clip sets its bit");
    foreach (sweep_outcome[i, k]) sweep_outcome[i][k] = -1;
    discarded = 0;
    for (trials = 0; trials < 240 && !sweep_done(SPAN); trials++) begin
      b = trials % 2;
      upper = trials / 2 % 2;
      clip_headroom(16);
      clip_shot_frame(b, upper, found, slot);
      t = frame_t0[slot] + env_offset[upper];
      if (!found || env_offset[upper] < 0) begin
        discarded++;
        wait_shot();
      end else begin
        j = sweep_pick(b, t + 1, -1, LOW, SPAN);
        write_at(ADDR_STATUS, 32'h18, t + 1 - j, accepted);
        wait_shot();
        wait_cycles(30);
        reg_read(ADDR_STATUS, data);
        if (shot_seen_at != t || accepted != t + 1 - j) discarded++;
        else sweep_outcome[b][j - LOW] = int'(data[3 + b]);
      end
      reg_write(ADDR_STATUS, 32'h18);
    end
    turn[0] = sweep_turn(0, LOW, SPAN, "clip_low clear sweep");
    turn[1] = sweep_turn(1, LOW, SPAN, "clip_high clear sweep");
    if (turn[0] != turn[1])
      fail($sformatf("clip_low survives clears accepted from cycle s - %0d back, clip_high from s - %0d", turn[0], turn[1]));
    else if (turn[0] < 0 || turn[0] > CLEAR_LATENCY)
      fail($sformatf("a set in cycle s survives only clears accepted in cycle s - %0d or earlier", turn[0]));
    else begin
      clip_check_count[11]++;
      note($sformatf("a set in cycle s survives clears accepted in cycle s - %0d or earlier, later ones clear it", turn[0]));
      note($sformatf("%0d trials, %0d set aside", trials, discarded));
    end
  endtask

  task automatic run_clip_status();
    logic [31:0] fractions [4] = '{32'h1_40C0, 32'h0_0080, 32'h1_FF01, 32'h1_01FF};
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    int zero;
    int full;

    note("STATUS after reset, and bits that the bus cannot set");
    expect_status(0, "after reset");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status(0, "after a write of ones");

    // the results of the first 14 frames read unwritten history, so the clear comes after 20
    note("imaging with planned results, HILBERT 0 and ENV_SHIFT 0");
    reg_write(ADDR_HILBERT, 32'h0);
    reg_write(ADDR_ENV_FRACTION, fractions[0]);
    target_kind = TARGET_CLIPS;
    clip_class = CLIP_IN_RANGE;
    small_setup(1'b1);
    wait_frames(20);
    reg_write(ADDR_STATUS, 32'h18);
    wait_frames(4);
    expect_status(0, "results in range after the clear that follows warm-up");

    note("results at E = 0 and E = 65535 set neither bit");
    foreach (fractions[k]) begin
      clip_phase(CLIP_LIMITS, fractions[k]);
      zero = clip_case_count[4];
      full = clip_case_count[5];
      wait_frames(8);
      if (clip_case_count[4] > zero) clip_check_count[0]++;
      if (clip_case_count[5] > full) clip_check_count[1]++;
      expect_status(0, $sformatf("results at the limits with ENV_FRACTION %h", fractions[k]));
    end

    note("each clip sets only its bit, and a clear needs axi_wstrb[0]");
    for (int b = 0; b < 2; b++) begin
      value = b == 0 ? 32'(STATUS_CLIP_LOW) : 32'(STATUS_CLIP_HIGH);
      clip_phase(b == 0 ? CLIP_LOW : CLIP_HIGH, fractions[b + 2]);
      wait_frames(4);
      expect_status(value, "clips at one end", 2 + b);
      clip_switch(CLIP_IN_RANGE, fractions[b + 2]);
      expect_status(value, "results in range after clips");
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
      expect_status(value, "a write of ones without axi_wstrb[0]", 4);
      reg_write(ADDR_STATUS, ~value, 4'b0001);
      expect_status(value, "a write of ones to the other bits");
      reg_write(ADDR_STATUS, value, 4'b0001);
      expect_status(0, "a clear of the bit");
    end
    clip_phase(CLIP_BOTH, fractions[0]);
    wait_frames(4);
    expect_status(32'h18, "clips at both ends");
    clip_switch(CLIP_IN_RANGE, fractions[0]);
    reg_write(ADDR_STATUS, 32'(STATUS_CLIP_HIGH), 4'b0001);
    expect_status(32'(STATUS_CLIP_LOW), "a clear of clip_high", 5);
    reg_write(ADDR_STATUS, 32'(STATUS_CLIP_LOW), 4'b0011);
    expect_status(0, "a clear of clip_low", 5);

    // the register interface monitor judges these reads
    note("results of every class under four ENV_FRACTION values");
    foreach (fractions[k]) begin
      clip_switch(CLIP_MIX, fractions[k]);
      for (int n = 0; n < 4; n++) begin
        reg_write(ADDR_STATUS, n % 2 == 0 ? 32'h18 : 32'(8 << n / 2));
        wait_frames(2);
        reg_read(ADDR_STATUS, data);
      end
    end
    clip_phase(CLIP_IN_RANGE, fractions[0]);

    clip_set_sweep();
    clip_clear_sweep();

    // A clip flag on the envelope's gated clock would keep its last value once the gate closes
    note("the last result before imaging stops clips, then a clear holds");
    for (int variant = 0; variant < 3; variant++) begin
      clip_switch(variant == 0 ? CLIP_LOW : variant == 1 ? CLIP_LOW_HIGH : CLIP_HIGH_LOW, fractions[0]);
      after_start(1);
      if (variant == 1) frames_on = 1'b0;
      else set_ctrl(1'b0, 1'b0, 1'b1);
      wait_cycles(ENVELOPE_DEADLINE + 40);
      expect_status(variant == 0 ? 32'(STATUS_CLIP_LOW) : 32'h18, "imaging stopped after clips");
      reg_write(ADDR_STATUS, 32'h18);
      expect_status(0, "a clear with imaging stopped", 6);
      wait_cycles(300);
      expect_status(0, "long after a clear with imaging stopped", 6);
      clip_class = CLIP_IN_RANGE;
      if (variant == 1) begin
        frames_on = 1'b1;
      end else begin
        after_planned_start();
        set_ctrl(1'b1, 1'b0, 1'b1);
      end
    end

    note("core reset alone in mid-traffic, with both bits set");
    clip_switch(CLIP_BOTH, fractions[0]);
    after_start(9);
    core_rst_n = 1'b0;
    traffic_number = -1;
    wait_cycles(20);
    drive_slot();
    core_rst_n = 1'b1;
    fork
      axi_read(ADDR_STATUS, data, read_resp, 1'b1);
      axi_write(ADDR_STATUS, 32'h18, 4'hF, write_resp, 1'b1);
    join
    if (data !== 32'h0 || read_resp !== 2'b00 || write_resp !== 2'b00)
      fail($sformatf("first access after core reset: STATUS %h response %b, write response %b", data, read_resp,
                     write_resp));
    else clip_check_count[9]++;

    // Until the clear after warm-up the bits are unspecified, and the history still holds clipping taps
    note("warm-up after fe_first, a clear, then exact bits");
    clip_class = CLIP_IN_RANGE;
    first_pending = 1'b1;
    wait_frames(20);
    reg_write(ADDR_STATUS, 32'h18);
    wait_frames(6);
    expect_status(0, "results in range after the clear that follows warm-up", 7);
    clip_switch(CLIP_LOW, fractions[0]);
    expect_status(32'(STATUS_CLIP_LOW), "clips after warm-up", 7);
    clip_phase(CLIP_HIGH, fractions[0]);
    wait_frames(4);
    expect_status(32'(STATUS_CLIP_HIGH), "clips after warm-up", 7);

    note("register reset alone in mid-traffic, with both bits set");
    clip_switch(CLIP_BOTH, fractions[0]);
    clip_switch(CLIP_IN_RANGE, fractions[0]);
    expect_status(32'h18, "both bits before the register reset");
    after_start(3);
    cfg_rst_n = 1'b0;
    wait_cycles(40);
    drive_slot();
    cfg_rst_n = 1'b1;
    fork
      axi_read(ADDR_STATUS, data, read_resp, 1'b1);
      axi_write(ADDR_ENV_SHIFT, 32'd0, 4'hF, write_resp, 1'b1);
    join
    if (data !== 32'h18 || read_resp !== 2'b00 || write_resp !== 2'b00)
      fail($sformatf("first access after the register reset: STATUS %h response %b, write response %b", data,
                     read_resp, write_resp));
    else clip_check_count[8]++;
    expect_status(32'h18, "both bits after the register reset");

    note("imaging enabled again");
    reg_write(ADDR_HILBERT, 32'h0);
    reg_write(ADDR_ENV_FRACTION, fractions[0]);
    for (int z = 1; z < ZONES; z++) reg_write(ADDR_ZONE_START + 16'(4 * z), 32'd16383);
    after_planned_start();
    set_ctrl(1'b1, 1'b0, 1'b1);
    clip_phase(CLIP_IN_RANGE, fractions[0]);
    wait_frames(4);
    expect_status(0, "results in range after the register reset");
    drain();
    expect_status(0, "after the last results");

    // every case must have been reached
    for (int k = 0; k < CLIP_CASES; k++) begin
      note($sformatf("%0d checked results with %s", clip_case_count[k], clip_case_name[k]));
      if (clip_case_count[k] == 0) fail($sformatf("bench: no checked result with %s", clip_case_name[k]));
    end
    for (int k = 0; k < CLIP_CHECKS; k++) begin
      note($sformatf("%0d %s", clip_check_count[k], clip_check_name[k]));
      if (clip_check_count[k] == 0) fail($sformatf("bench: no %s", clip_check_name[k]));
    end
    for (int b = 0; b < 2; b++) begin
      for (int v = 0; v < 2; v++) begin
        if (clip_reads_exact[b][v] == 0)
          fail($sformatf("bench: no STATUS read judged with %s at %0d", b == 0 ? "clip_low" : "clip_high", v));
      end
    end
  endtask

  // error detection and status
  int edge_offsets [3] = '{6, 19, 0};
  int saturate_count = 65600;
  int wrap_samples = 16384;
  int close_gaps [5] = '{1, 7, 10, 19, 20};

  // A STATUS event or a dropped start placed cycle by cycle around the clear. The ports do not show the
  // cycle in which the clear acts, so each sweep must turn from cleared to kept once and never back,
  // within the eight cycles that the model allows a clear on either side.
  task automatic clear_sweep();
    string names [3] = '{"sample_spacing", "cascade", "DROPS"};
    int at;
    int due;
    int target;
    int accepted;
    int offset;
    int turn;
    int earliest;
    int outcome [32];
    logic [31:0] data;

    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s event against its clear", names[kind]));
      for (int k = 0; k < 32; k++) outcome[k] = -1;
      earliest = NEVER;
      for (int step = -8; step <= 8; step++) begin
        next_sample(at);

        // place the event and aim the clear at it
        case (kind)
          0: begin
            target = cfg_edge_at(at + 10);
            offset = step;
            fe_plan[target + offset] = {1'b0, 384'($urandom)};
            write_at(ADDR_STATUS, 32'(STATUS_SPACING), target, accepted);
          end
          1: begin
            due = at + start_offset + 18 + 6;
            cas_plan[due][99] = 1'b0;
            target = cfg_edge_at(due - step);
            offset = due - target;
            write_at(ADDR_STATUS, 32'(STATUS_CASCADE), target, accepted);
          end
          default: begin
            target = cfg_edge_at(at + 14);
            offset = step;
            seq_plan[target + offset] = 14'd5;
            write_at(ADDR_DROPS, 32'h0, target, accepted);
          end
        endcase
        if (accepted != target) fail($sformatf("bench: clear aimed at cycle %0d accepted at %0d", target, accepted));

        // read the outcome once the model judges it, then clear for the next step
        wait_cycles(40);
        reg_read(kind == 2 ? ADDR_DROPS : ADDR_STATUS, data);
        outcome[offset + 16] = kind == 0 ? int'(data[2]) : kind == 1 ? int'(data[1]) : int'(data[15:0]);
        earliest = min_of(earliest, offset);
        if (kind == 2) reg_write(ADDR_DROPS, 32'h0);
        else reg_write(ADDR_STATUS, 32'h7);
        wait_cycles(30);
      end

      // check one turn from cleared to kept
      turn = NEVER;
      for (int k = -9; k <= 9; k++) begin
        if (outcome[k + 16] < 0) continue;
        if (outcome[k + 16] > 1) fail($sformatf("%s: %0d after one event %0d cycles from the clear", names[kind],
                                                outcome[k + 16], k));
        if (outcome[k + 16] != 0 && turn == NEVER) turn = k;
        if (outcome[k + 16] == 0 && turn != NEVER)
          fail($sformatf("%s: event %0d cycles from the clear lost, one at %0d kept", names[kind], k, turn));
      end
      if (turn == NEVER || turn == earliest)
        fail($sformatf("%s: no turn from cleared to kept within 8 cycles of the clear", names[kind]));
      else note($sformatf("%s: events from %0d cycles after the accepted clear on are kept", names[kind], turn));
    end

    // restart the numbers, the sweep has taken the depths past what zone 0 keeps in window
    traffic_number = -1;
    first_pending = 1'b1;
    wait_number(6);
    reg_write(ADDR_STATUS, 32'h7);
  endtask

  task automatic run_errors();
    int zones [16];
    int at;
    int number;
    logic [31:0] data;

    note("imaging");
    expect_all_checked = 1'b0;
    small_setup(1'b0);

    // A sample captured in frame cycle 0 counts for the start, so the first fe_first admits a start in
    // its own cycle. The newest sample is then number 0 and every read is out of window.
    note("start in the cycle of the first fe_first");
    next_sample(at);
    plan_start(at, 0);
    wait_cycles(60);
    expect_reg(ADDR_DROPS, 0, 32'hFFFF);
    expect_reg(ADDR_STATUS, 32'(STATUS_WINDOW), 32'h7);
    reg_write(ADDR_STATUS, 32'(STATUS_WINDOW));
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
    reg_write(ADDR_STATUS, 32'h7, 4'hE);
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

    clear_sweep();

    // Zone z puts lane z at 0 samples and lane z + 5 at 125, the others between,
    // so each edge of the read window is met by one lane alone. The second three
    // starts come just before a sample, which then arrives during the reads, and
    // the last three in the cycle of a sample, which counts for the window.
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
      for (int k = 0; k < 9; k++) begin
        next_sample(at);
        plan_start(at + edge_offsets[k / 3], traffic_number + (k % 3 == 0 ? -127 : k % 3 == 1 ? -126 : -128));
        wait_cycles(38 + edge_offsets[k / 3]);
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

    // DROPS saturates, while the samples run on towards the wrap of their numbers
    note("DROPS saturation");
    frames_on = 1'b0;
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
    if (wrap_samples > 0) sample_wrap();
    drain();
  endtask

  // Frames before the wrap read up to sample 16381. After it the depths still count from the old
  // numbers and read out of window, until the new numbers reach the lag.
  task automatic sample_wrap();
    int zones [16];
    note("sample numbers up to the wrap");
    for (int z = 0; z < ZONES; z++) zones[z] = z == 0 ? 0 : 16383;
    program_zones(zones);
    load_zone(0, CLASS_FIXED);
    lag_switch = 0;
    lag_big = 80;
    reg_write(ADDR_STATUS, 32'h7);
    quiet_idle = 1'b1;
    wait_number(traffic_number + (16384 - 40 - sample_number) % 16384);
    quiet_idle = 1'b0;
    set_ctrl(1'b1, 1'b0, 1'b0);
    frames_on = 1'b1;
    wait_number(traffic_number + 30);
    expect_reg(ADDR_STATUS, 0, 32'h7);

    note($sformatf("wrap after sample %0d", sample_number));
    wait_number(traffic_number + 40);
    wait_cycles(60);
    expect_reg(ADDR_STATUS, 32'(STATUS_WINDOW), 32'h7);

    note($sformatf("frames in window again from sample %0d", sample_number));
    wait_number(traffic_number + 60);
    reg_write(ADDR_STATUS, 32'h7);
    wait_number(traffic_number + 20);
    wait_cycles(60);
    expect_reg(ADDR_STATUS, 0, 32'h7);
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

  // table reads and commits against starts 21 to 26 cycles apart
  // A wait runs from the handshake edge to the first cfg_clk edge at which the master sees BVALID or RVALID
  // high. Handshakes fall on cfg_clk edges, so that edge is the first core edge with the valid high, rounded up
  // to an even count.
  localparam int TABLE_WAIT_LIMIT = 24;

  function automatic int master_wait(int accepted, int valid_at);
    return (valid_at - accepted + 1) / 2 * 2;
  endfunction

  // stage the words of the built entry that differ from the staging register
  task automatic stage_entry(int entry);
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < 4; w++) begin
        if (!staging_known[4 * t + w] || staging[t][w] !== entry_word(t, w)) reg_write(table_word_addr(t, w), entry_word(t, w));
      end
    end
    if (table_addr_now != 8'(entry)) reg_write(ADDR_TABLE_ADDR, 32'(entry));
  endtask

  // Commit with a CTRL write presented behind it, and time both from the commit's acceptance.
  // Where the commit is not answered in time, the starts are stopped so that the run can go on.
  task automatic timed_commit(input int gap, input logic [31:0] ctrl_value, output int waited);
    int seen;
    int accepted;
    logic [1:0] resp;
    seen = writes_seen;
    waited = -1;
    fork
      write_request(WRITE_HELD, ADDR_TABLE_COMMIT, 32'h0, 4'hF, 1'b0, 1, ADDR_CTRL, ctrl_value, resp);
      begin
        while (writes_seen == seen) @(negedge core_clk);
        accepted = write_accept;
        while ((commit_open || writes_seen == seen + 1) && cycle <= accepted + TABLE_WAIT_LIMIT + 32) @(negedge core_clk);
        if (!commit_open) waited = master_wait(accepted, commit_valid_at);
        if (waited < 0 || waited > TABLE_WAIT_LIMIT)
          fail($sformatf("commit accepted in cycle %0d, starts %0d cycles apart: %s", accepted, gap,
                         waited < 0 ? "no answer" : $sformatf("answered after %0d cycles", waited)));
        if (writes_seen == seen + 1)
          fail($sformatf("CTRL write behind the commit of cycle %0d not accepted by cycle %0d", accepted, cycle));
        if (commit_open) begin
          frames_on = 1'b0;
          while (commit_open) @(negedge core_clk);
          note($sformatf("commit answered in cycle %0d once the starts stopped", commit_response));
        end
      end
    join
  endtask

  task automatic timed_read(input int gap, input logic [15:0] addr, output int waited);
    int seen;
    int accepted;
    logic [31:0] data;
    logic [1:0] resp;
    seen = reads_accepted;
    waited = -1;
    fork
      axi_read(addr, data, resp);
      begin
        while (reads_accepted == seen) @(negedge core_clk);
        accepted = read_accept;
        while (!read_answered && cycle <= accepted + TABLE_WAIT_LIMIT + 8) @(negedge core_clk);
        if (read_answered) waited = master_wait(accepted, read_valid_first);
        if (waited < 0 || waited > TABLE_WAIT_LIMIT)
          fail($sformatf("read of %h accepted in cycle %0d, starts %0d cycles apart: %s", addr, accepted, gap,
                         waited < 0 ? "no answer" : $sformatf("answered after %0d cycles", waited)));
        if (!read_answered) begin
          frames_on = 1'b0;
          while (!read_answered) @(negedge core_clk);
          note($sformatf("read answered in cycle %0d once the starts stopped", read_answer_at));
        end
      end
    join
  endtask

  // imaging on again after a CTRL write or a stop
  task automatic imaging_again();
    frames_on = 1'b1;
    after_planned_start();
    set_ctrl(1'b1, 1'b0, 1'b0);
    repeat (2) after_start(0);
  endtask

  function automatic string wait_text(int worst, bit lost);
    return lost ? "none" : $sformatf("%0d", worst);
  endfunction

  task automatic run_table_wait();
    int gaps [6] = '{21, 22, 23, 24, 25, 26};
    int zones [16];
    int waited;
    int worst_commit;
    int worst_read;
    bit commit_lost;
    bit read_lost;
    int entry;
    int accepted;
    int hits_new;
    int hits_old;
    logic [31:0] data;
    logic [31:0] old_words [TABLES][4];
    logic [1:0] resp;

    // zone 15 serves every depth once a register reset has cleared the zone starts
    note("zones 0 and 15 loaded, samples and starts every 21 cycles");
    for (int z = 0; z < ZONES; z++) zones[z] = z == 0 ? 0 : 16383;
    program_zones(zones);
    load_zone(0, CLASS_SMALL);
    load_zone(15, CLASS_SMALL);
    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_cycles(12);
    sample_gap = 21;
    lag_switch = 0;
    lag_big = 4;
    first_pending = 1'b1;
    frames_on = 1'b1;
    traffic_on = 1'b1;
    wait_number(12);

    entry = entry_of(2, 1, 0);
    foreach (gaps[g]) begin
      sample_gap = gaps[g];
      worst_commit = 0;
      worst_read = 0;
      commit_lost = 1'b0;
      read_lost = 1'b0;
      note($sformatf("commits and table reads, starts %0d cycles apart", gaps[g]));
      repeat (3) after_start(0);
      for (int k = 0; k < 3; k++) begin
        keep_in_window();
        random_entry(CLASS_SMALL);
        stage_entry(entry);
        after_start(7 * k);
        timed_commit(gaps[g], 32'h0, waited);
        if (waited < 0) commit_lost = 1'b1;
        worst_commit = max_of(worst_commit, waited);
        imaging_again();

        after_start(3 + 7 * k);
        timed_read(gaps[g], table_word_addr(k + 3 * (g % 2), (k + g) % 4), waited);
        if (waited < 0) read_lost = 1'b1;
        worst_read = max_of(worst_read, waited);
        if (!frames_on) imaging_again();
      end

      // read a word of each table group at every cycle of the frame period
      for (int offset = 0; offset < gaps[g]; offset++) begin
        for (int group = 0; group < 2; group++) begin
          keep_in_window();
          after_start(offset);
          timed_read(gaps[g], table_word_addr(3 * group + offset % 3, offset % 4), waited);
          if (waited < 0) read_lost = 1'b1;
          worst_read = max_of(worst_read, waited);
          if (!frames_on) imaging_again();
        end
      end
      note($sformatf("longest waits with starts %0d cycles apart: commit %s, read %s", gaps[g],
                     wait_text(worst_commit, commit_lost), wait_text(worst_read, read_lost)));
      if (!commit_lost) $display("FIGURE table_commit_wait_cycles_%0d %0d", gaps[g], worst_commit);
      if (!read_lost) $display("FIGURE table_read_wait_cycles_%0d %0d", gaps[g], worst_read);
    end

    // every zone start at 0 sends every frame to zone 15, before and after each register reset
    note("commits cut off by a register reset, starts every 21 cycles");
    sample_gap = 21;
    frames_on = 1'b0;
    wait_cycles(ENVELOPE_DEADLINE);
    for (int z = 0; z < ZONES; z++) zones[z] = 0;
    program_zones(zones);
    entry = entry_of(5, 0, 15);
    imaging_again();
    for (int k = 0; k < 8; k++) begin
      keep_in_window();
      random_entry(CLASS_SMALL);
      stage_entry(entry);
      for (int t = 0; t < TABLES; t++) for (int w = 0; w < 4; w++) old_words[t][w] = table_mem[t][entry][32 * w +: 32];
      after_start(1);
      accepted = writes_seen;
      fork
        axi_write(ADDR_TABLE_COMMIT, 32'h0, 4'hF, resp);
        begin
          while (writes_seen == accepted) @(negedge core_clk);
          wait_cycles(1 + 3 * k);
          cfg_rst_n = 1'b0;
          wait_cycles(12);
          drive_slot();
          cfg_rst_n = 1'b1;
        end
      join
      wait_cycles(30);

      // read the entry back, it must hold all of the staged words or none
      reg_write(ADDR_TABLE_ADDR, 32'(entry));
      hits_new = 0;
      hits_old = 0;
      for (int t = 0; t < TABLES; t++) begin
        for (int w = 0; w < 4; w++) begin
          reg_read(table_word_addr(t, w), data);
          if (data === entry_word(t, w)) hits_new++;
          if (data === old_words[t][w]) hits_old++;
        end
      end
      if (hits_new != 4 * TABLES && hits_old != 4 * TABLES)
        fail($sformatf("commit cut off %0d cycles after its acceptance stored part of the entry: %0d words new, %0d old",
                       1 + 3 * k, hits_new, hits_old));
      else if (hits_new == 4 * TABLES) note($sformatf("commit cut off %0d cycles after its acceptance: entry stored", 1 + 3 * k));
      else note($sformatf("commit cut off %0d cycles after its acceptance: entry kept", 1 + 3 * k));
      if (commit_open) commit_end(cycle, hits_new != 4 * TABLES);
      imaging_again();
    end

    wait_number(traffic_number + 4);
    drain();
    note($sformatf("%0d frames met a commit in flight: %0d took the new entry, %0d the old one", frames_either, frames_new,
                   frames_old));
    expect_reg(ADDR_STATUS, 0, 32'h7);
  endtask

  // CTRL written at the edge that ends frame cycle 0
  task automatic run_ctrl_edge();
    logic [31:0] ctrl_from [2] = '{32'h5, 32'h7};
    logic [31:0] ctrl_to [2] = '{32'h6, 32'h2};
    int at;
    int start;
    int accepted;
    int accepted_before;
    int dropped_before;

    note("imaging with the envelope");
    reg_write(ADDR_ENV_SHIFT, 32'd6);
    cas_mode = CAS_SMALL;
    small_setup(1'b1);
    wait_number(30);

    for (int k = 0; k < 8; k++) begin
      keep_in_window();
      after_planned_start();
      reg_write(ADDR_CTRL, ctrl_from[k % 2]);
      repeat (3) after_start(0);

      // find a planned start whose frame cycle 0 ends at a cfg_clk edge
      do begin
        next_sample(at);
        start = at + start_offset;
        if (seq_plan.exists(start) && cfg_edge_at(start) == start) break;
        while (cycle <= at) @(negedge core_clk);
      end while (1);
      accepted_before = maybe_accepted;
      dropped_before = maybe_dropped_count;
      write_at(ADDR_CTRL, ctrl_to[k % 2], start, accepted);
      wait_cycles(40);
      note($sformatf("CTRL %0d to %0d accepted in frame cycle %0d", ctrl_from[k % 2], ctrl_to[k % 2], accepted - start));
      if (maybe_accepted == accepted_before && maybe_dropped_count == dropped_before)
        fail($sformatf("bench: the start of cycle %0d did not meet the CTRL write", start));
    end
    after_planned_start();
    reg_write(ADDR_CTRL, 32'h5);
    wait_number(traffic_number + 4);
    drain();
    note($sformatf("%0d starts took the old CTRL, %0d were dropped", maybe_accepted, maybe_dropped_count));
  endtask

  // a write that the slave saw but never accepted, then a register reset
  task automatic run_unaccepted_write();
    int entry;
    int hold;
    int seen;
    bit commit;
    int changed;
    string what;
    logic [31:0] data;
    logic [31:0] stored [TABLES][4];
    int holds [3] = '{8, 14, 20};

    note("one entry loaded, imaging off");
    set_ctrl(1'b0, 1'b0, 1'b0);
    frames_on = 1'b0;
    traffic_on = 1'b0;
    wait_cycles(ENVELOPE_DEADLINE);
    entry = entry_of(4, 0, 3);
    random_entry(CLASS_SMALL);
    load_entry(entry);
    for (int t = 0; t < TABLES; t++) for (int w = 0; w < 4; w++) stored[t][w] = table_mem[t][entry][32 * w +: 32];

    for (int k = 0; k < 6; k++) begin
      commit = k % 2 == 1;
      hold = holds[k / 2];
      if (commit) begin
        random_entry(CLASS_BIG);
        for (int t = 0; t < TABLES; t++) for (int w = 0; w < 4; w++) reg_write(table_word_addr(t, w), entry_word(t, w));
        reg_write(ADDR_TABLE_ADDR, 32'(entry));
      end else begin
        reg_write(ADDR_DROPS, 32'h0);
        wait_cycles(20);
        for (int n = 0; n < 4; n++) seq_plan[cycle + 10 + 25 * n] = 14'(n);
        wait_cycles(120);
      end

      // The valids meet ready low at one edge and fall with the reset port before the next.
      what = commit ? "TABLE_COMMIT" : "DROPS write";
      note($sformatf("%s presented without a handshake, then a register reset held %0d cycles", what, hold));
      seen = writes_seen;
      drive_slot();
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_awaddr = commit ? ADDR_TABLE_COMMIT : ADDR_DROPS;
      axi_wdata = $urandom;
      axi_wstrb = 4'hF;
      sample_slot();
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        note("the slave took the write at its first edge, so this trial shows nothing");
        drive_slot();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        wait_write_response("write taken at once");
        if (commit_open) commit_end(cycle, 1'b0);
        continue;
      end
      drive_slot();
      cfg_rst_n = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      wait_cycles(hold);
      drive_slot();
      cfg_rst_n = 1'b1;
      wait_cycles(16);
      if (writes_seen != seen) fail("bench: a handshake took place");

      if (commit) begin
        reg_write(ADDR_TABLE_ADDR, 32'(entry));
        changed = 0;
        for (int t = 0; t < TABLES; t++) begin
          for (int w = 0; w < 4; w++) begin
            reg_read(table_word_addr(t, w), data);
            if (data !== stored[t][w]) changed++;
          end
        end
        if (changed > 0) fail($sformatf("%0d of the 24 words of entry %0d changed by a commit that was never accepted",
                                        changed, entry));
      end else begin
        reg_read(ADDR_DROPS, data);
        if (data[15:0] < 16'd4) fail($sformatf("DROPS reads %0d after a write that was never accepted, 4 starts were dropped",
                                              data[15:0]));
        else note($sformatf("DROPS %0d", data[15:0]));
      end
    end
  endtask

  // STATUS, DROPS and table accesses presented as the core reset begins
  task automatic run_core_reset_ready();
    int hold;
    bit late;
    string what;
    logic [31:0] data;
    logic [1:0] resp;
    string names [4] = '{"STATUS read", "table read", "DROPS write", "STATUS clear"};

    note("one entry loaded, no traffic");
    random_entry(CLASS_SMALL);
    load_entry(entry_of(1, 1, 1));
    for (int k = 0; k < 16; k++) begin
      hold = (k / 4) % 2 == 1 ? 20 : 8;
      late = k >= 8;

      // ARVALID or the write valids rise just after a cfg_clk edge, and the core reset port falls
      // 100 ps into that core cycle or into the next one
      what = late ? "the core cycle after the access" : "the access's core cycle";
      note($sformatf("%s, core reset held %0d cycles from %s", names[k % 4], hold, what));
      fork
        begin
          @(posedge cfg_clk);
          #0.02;
          case (k % 4)
            0: axi_read(ADDR_STATUS, data, resp, 1'b1);
            1: axi_read(table_word_addr(3, 1), data, resp, 1'b1);
            2: axi_write(ADDR_DROPS, 32'h0, 4'hF, resp, 1'b1);
            default: axi_write(ADDR_STATUS, 32'h1F, 4'h1, resp, 1'b1);
          endcase
        end
        begin
          @(posedge cfg_clk);
          if (late) @(posedge core_clk);
          #0.1;
          core_rst_n = 1'b0;
          wait_cycles(hold);
          drive_slot();
          core_rst_n = 1'b1;
        end
      join
      note($sformatf("accepted in cycle %0d, answered in cycle %0d with response %0d; port fell in cycle %0d%s",
                     k % 4 < 2 ? read_accept : write_accept, k % 4 < 2 ? read_valid_first : write_valid_at, resp,
                     core_assert_at, core_reset_text()));
      wait_cycles(20);
    end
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
    void'($value$plusargs("wrap=%d", wrap_samples));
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
      "table_rewrite": begin
        run_table_rewrite();
        run_table_wait();
      end
      "cfg_reset": begin
        run_cfg_reset();
        run_unaccepted_write();
      end
      "core_reset": begin
        run_core_reset();
        run_core_reset_ready();
      end
      "envelope_switch": run_envelope_switch();
      "errors": begin
        cycle_limit = 60000 + saturate_count + 22 * wrap_samples;
        run_errors();
      end
      "registers": run_registers();
      "first_slice": begin
        run_first_slice();
        run_ctrl_edge();
      end
      "null_fractions": run_null_fractions();
      "clip_status": begin
        cycle_limit = 250000;
        run_clip_status();
      end
      default: fail("unknown test");
    endcase

    // let the model judge STATUS and DROPS at the end of every run
    reg_read(ADDR_STATUS, data);
    reg_read(ADDR_DROPS, data);
    wait_cycles(8);
    note($sformatf("%0d frames, %0d cascade words (%0d unchecked), %0d envelope samples (%0d values, %0d clamped, %0d open), %0d reads (%0d unchecked)",
                   frames_checked, words_checked, words_unchecked, env_seen, env_values_checked, env_values_clamped,
                   env_values_open, reads_checked, reads_unchecked));
    note($sformatf("STATUS reads judged in clip_low: %0d at 0, %0d at 1; in clip_high: %0d at 0, %0d at 1; %0d open",
                   clip_reads_exact[0][0], clip_reads_exact[0][1], clip_reads_exact[1][0], clip_reads_exact[1][1],
                   clip_reads_open));
    if (settings_either > 0)
      note($sformatf("%0d frames met a register write in frame cycles -8 to 0: %0d took the new value, %0d the old",
                     settings_either, settings_new, settings_old));
    if (expect_all_checked && words_unchecked > 0) fail("bench: cascade words left unchecked in a run that reads in window only");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
