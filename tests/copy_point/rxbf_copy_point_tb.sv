// Zone start copy point testbench

`timescale 1ns / 1ps

module rxbf_copy_point_tb;

  import rxbf_tb_pkg::*;

  localparam int SAMPLES = 96;
  localparam int NEWEST = SAMPLES - 1;
  localparam int WINDOW_LOW = NEWEST > 127 ? NEWEST - 127 : 0;
  localparam int WINDOW_HIGH = NEWEST - 2;
  localparam int FRAME_CYCLES = 64;
  localparam int PATIENCE = 200;
  localparam int UNUSED_START = 16383;
  localparam int MAX_CANDIDATES = 64;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic fe_valid = 1'b0;
  logic fe_first = 1'b0;
  logic [383:0] fe_data = '0;
  logic seq_start = 1'b0;
  logic [13:0] seq_depth = '0;

  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = 4'hF;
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Clocks of the 1.12 GHz grade, cfg_clk at half rate with rising edges aligned
  real period_ns = 0.892;
  real high_ns;
  real low_ns;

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

  // Cycle count and reporting
  int cycle = 0;
  int errors = 0;
  int cases_run = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void error(string message);
    errors++;
    $display("copy_point: ERROR [%0d] %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("copy_point: [%0d] %s", cycle, message);
  endfunction

  task automatic finish();
    $display("copy_point: %0d cases run, %0d errors", cases_run, errors);
    if (errors == 0) begin
      $display("COPY_POINT PASS");
      $finish;
    end else begin
      $display("COPY_POINT FAIL");
      $fatal(1, "copy_point: %0d errors", errors);
    end
  endtask

  // Stop a run that hangs
  initial begin
    #200000;
    error("watchdog: the run did not end within 200 us");
    finish();
  end

  // Cycles whose closing edge is also a cfg_clk rising edge, set once the clocks run
  int cfg_phase = -1;

  function automatic bit is_cfg_edge(int c);
    return c % 2 == cfg_phase;
  endfunction

  // Register interface monitor
  // At the core falling edge before a cfg_clk rising edge every input has been still for half a cfg cycle,
  // so valid and ready show what that edge takes. The bench changes its AXI inputs only at the other falling edges.
  bit monitor_on = 1'b0;
  int writes_accepted = 0;
  int write_cycle = -1;
  logic [15:0] write_address;
  logic [31:0] write_data;
  int write_responses = 0;
  logic [1:0] write_response;
  int reads_accepted = 0;
  int read_responses = 0;
  logic [31:0] read_data;
  logic [1:0] read_response;

  always @(negedge core_clk) begin
    if (cfg_clk === 1'b0 && cfg_phase < 0) cfg_phase = cycle % 2;
    if (monitor_on && cfg_clk === 1'b0) begin
      bit address_taken;
      bit data_taken;
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        error("register interface handshake unknown");
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      if (address_taken != data_taken) error("write address and data accepted apart");
      if (address_taken && data_taken) begin
        writes_accepted++;
        write_cycle = cycle;
        write_address = axi_awaddr;
        write_data = axi_wdata;
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        write_responses++;
        write_response = axi_bresp;
      end
      if (axi_arvalid && axi_arready === 1'b1) reads_accepted++;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        read_responses++;
        read_data = axi_rdata;
        read_response = axi_rresp;
      end
    end
  end

  // Frame start monitor, read at the edge that samples seq_start
  int start_cycle = -1;
  int starts_seen = 0;

  always @(posedge core_clk) begin
    if (seq_start === 1'b1) begin
      start_cycle = cycle;
      starts_seen++;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drive_slot();
    do @(negedge core_clk); while (cfg_clk !== 1'b1);
  endtask

  // Present a write at a drive slot and return the cycles it waited for acceptance
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, output int latency);
    int accepted;
    int answered;
    int presented;
    int waited;
    drive_slot();
    accepted = writes_accepted;
    answered = write_responses;
    presented = cycle;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;

    waited = 0;
    do begin
      drive_slot();
      waited++;
    end while (writes_accepted == accepted && waited < PATIENCE);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (writes_accepted == accepted) begin
      error($sformatf("write of %h to %h never accepted", data, address));
      finish();
    end
    latency = write_cycle - presented;

    waited = 0;
    while (write_responses == answered && waited < PATIENCE) begin
      drive_slot();
      waited++;
    end
    if (write_responses == answered) begin
      error($sformatf("write of %h to %h never answered", data, address));
      finish();
    end
    if (write_response !== 2'b00) error($sformatf("write of %h to %h answered %b", data, address, write_response));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    int latency;
    reg_write(address, data, latency);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int accepted;
    int answered;
    int waited;
    drive_slot();
    accepted = reads_accepted;
    answered = read_responses;
    axi_araddr = address;
    axi_arvalid = 1'b1;

    waited = 0;
    do begin
      drive_slot();
      waited++;
    end while (reads_accepted == accepted && waited < PATIENCE);
    axi_arvalid = 1'b0;

    waited = 0;
    while (read_responses == answered && waited < PATIENCE) begin
      drive_slot();
      waited++;
    end
    if (read_responses == answered) begin
      error($sformatf("read of %h never answered", address));
      finish();
    end
    if (read_response !== 2'b00) error($sformatf("read of %h answered %b", address, read_response));
    data = read_data;
  endtask

  // Samples, distinct enough that every delay of a lane reads another value
  function automatic int sample_value(int channel, int number);
    return (number * 97 + channel * 389 + number * number * 13 + channel * number * 7) % 4096 - 2048;
  endfunction

  // Table contents, the same for every line and group
  // Each step moves every lane by at least one quarter sample, so that each step gives another frame.
  function automatic logic [23:0] lane_field(int zone, int lane);
    return delay_field(1 + 2 * lane + zone, 4096 + 64 * lane + 16 * zone);
  endfunction

  // tables 3, 4 and 5 are A, B and R
  function automatic int lane_weight(int table_index, int zone, int lane);
    return (lane * 29 + table_index * 53 + zone * 71 + 17) % 201 - 100;
  endfunction

  function automatic logic [31:0] table_word(int table_index, int zone, int word);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      logic [23:0] field;
      field = lane_field(zone, 4 * word + b);
      case (table_index)
        0: value[8 * b +: 8] = field[7:0];
        1: value[8 * b +: 8] = field[15:8];
        2: value[8 * b +: 8] = field[23:16];
        default: value[8 * b +: 8] = 8'(lane_weight(table_index, zone, 4 * word + b));
      endcase
    end
    return value;
  endfunction

  // Zone and step of a frame with one zone start changed and the others at rest
  int changed_zone;

  function automatic int resting_start(int zone);
    return zone == 0 ? 0 : UNUSED_START;
  endfunction

  function automatic void zone_of(int changed_start, int depth, output int zone, output int step);
    int starts [ZONES];
    for (int z = 0; z < ZONES; z++) starts[z] = resting_start(z);
    starts[changed_zone] = changed_start;
    zone = 0;
    step = 0;
    for (int z = 0; z < ZONES; z++) begin
      if (starts[z] <= depth) begin
        zone = z;
        step = depth - starts[z];
      end
    end
  endfunction

  // Line sums {REF, NULLA, NULLB} of a frame, the same for all eight lines
  function automatic logic [95:0] frame_sums(int zone, int step, int depth);
    int sums [3];
    sums = '{0, 0, 0};
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int delay;
        int number;
        int channel;
        int value;
        delay = lane_delay(lane_field(zone, lane), step);
        number = depth + (delay >>> 2);
        channel = 2 * lane + group;
        if (number < WINDOW_LOW || number > WINDOW_HIGH)
          error($sformatf("bench: depth %0d zone %0d step %0d reads sample %0d out of window", depth, zone, step,
                          number));
        value = interpolate(sample_value(channel, number), sample_value(channel, number + 1), delay & 3);
        for (int tree = 0; tree < 3; tree++) sums[tree] += value * lane_weight(tree + 3, zone, lane);
      end
    end
    return {32'(sums[2]), 32'(sums[0]), 32'(sums[1])};
  endfunction

  // Frame results of the old value, the new value and every bitwise mix of the two
  int candidate_count;
  int candidate_value [MAX_CANDIDATES];
  int candidate_zone [MAX_CANDIDATES];
  int candidate_step [MAX_CANDIDATES];
  logic [95:0] candidate_sums [MAX_CANDIDATES];

  // A mix takes the bits set in the pattern from the new value and the others from the old, so pattern 0
  // gives the old value and the last pattern the new one.
  function automatic void list_candidates(int old_value, int new_value, int depth);
    int differ;
    differ = old_value ^ new_value;
    candidate_count = 0;
    for (int pattern = 0; pattern < 16384; pattern++) begin
      if ((pattern & ~differ) == 0) begin
        int value;
        value = (old_value & ~pattern) | (new_value & pattern);
        if (candidate_count == MAX_CANDIDATES) begin
          error($sformatf("bench: %h and %h differ in too many bits", old_value, new_value));
          return;
        end
        candidate_value[candidate_count] = value;
        zone_of(value, depth, candidate_zone[candidate_count], candidate_step[candidate_count]);
        candidate_sums[candidate_count] = frame_sums(candidate_zone[candidate_count], candidate_step[candidate_count],
                                                     depth);
        candidate_count++;
      end
    end
    if (candidate_value[0] != old_value || candidate_value[candidate_count - 1] != new_value)
      error("bench: the candidate list does not begin with the old value and end with the new one");

    // refuse values whose mixes could pass for the old or the new frame
    for (int k = 0; k < candidate_count - 1; k++) begin
      for (int j = k + 1; j < candidate_count; j++) begin
        if ((k == 0 || j == candidate_count - 1) && candidate_sums[k] == candidate_sums[j])
          error($sformatf("bench: zone starts %0d and %0d give the same frame at depth %0d", candidate_value[k],
                          candidate_value[j], depth));
      end
    end
  endfunction

  function automatic string describe(int index);
    string kind;
    if (index == 0) kind = "old";
    else if (index == candidate_count - 1) kind = "new";
    else kind = "mix";
    return $sformatf("%s %0d (zone %0d, step %0d)", kind, candidate_value[index], candidate_zone[index],
                     candidate_step[index]);
  endfunction

  // Present the timed write in a drive slot so that it is accepted at the planned edge, drive the start,
  // and take the eight cascade words
  logic [99:0] words [LINES];
  bit word_seen [LINES];

  task automatic run_frame(int depth, bit timed, int present_at, int start_at, logic [15:0] address,
                           logic [31:0] data);
    int accepted;
    bit presenting;
    accepted = writes_accepted;
    presenting = 1'b0;
    for (int line = 0; line < LINES; line++) word_seen[line] = 1'b0;
    if (timed && (present_at <= cycle || is_cfg_edge(present_at)))
      error("bench: write planned in a past or wrong slot");
    if (start_at <= cycle) error("bench: start planned in the past");

    while (cycle < start_at + FRAME_CYCLES) begin
      @(negedge core_clk);
      seq_start = cycle == start_at;
      seq_depth = cycle == start_at ? 14'(depth) : '0;

      // write channel
      if (timed && cycle == present_at) begin
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        presenting = 1'b1;
      end else if (presenting && cfg_clk === 1'b1 && writes_accepted != accepted) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        presenting = 1'b0;
      end

      // cascade and envelope outputs
      if (cycle > start_at) begin
        int frame_cycle;
        int line;
        frame_cycle = cycle - start_at;
        line = (frame_cycle - 22) / 2;
        if (frame_cycle >= 22 && frame_cycle <= 36 && frame_cycle % 2 == 0) begin
          words[line] = {cas_out_valid, cas_out_line, cas_out_ref, cas_out_null_a, cas_out_null_b};
          word_seen[line] = 1'b1;
        end else if (cas_out_valid !== 1'b0) begin
          error($sformatf("cas_out_valid is %b in frame cycle %0d, which is due for no line", cas_out_valid,
                          frame_cycle));
        end
        if (env_valid !== 1'b0) error($sformatf("env_valid is %b with the envelope disabled", env_valid));
      end
    end
    if (presenting) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      error("timed write still waiting at the end of the frame");
    end
  endtask

  // One case: the zone start holds old_value and new_value is written so that the write is accepted in
  // frame cycle offset. Without timed the value that expect_new names is written long before the frame.
  task automatic run_case(string name, int depth, int old_value, int new_value, bit timed, int offset,
                          bit expect_new);
    logic [15:0] address;
    int latency;
    int start_at;
    int present_at;
    int write_at;
    int writes_before;
    int starts_before;
    int seen_offset;
    int match;
    int expected;
    string where;
    string alignment;

    address = ADDR_ZONE_START + 16'(4 * changed_zone);
    list_candidates(old_value, new_value, depth);
    expected = expect_new ? candidate_count - 1 : 0;

    // Set the old value, or the new one for a reference, well ahead of the frame
    reg_write(address, 32'(timed || !expect_new ? old_value : new_value), latency);
    wait_cycles(20);

    // Plan the start so that the edge of the write's frame cycle is a cfg_clk edge, and the write is
    // presented the measured latency ahead of it
    if (latency <= 0 || latency % 2 != 1) begin
      error($sformatf("bench: write latency of %0d cycles from a drive slot", latency));
      return;
    end
    start_at = cycle + 4 + (timed && latency > offset ? latency - offset : 0);
    if (timed && !is_cfg_edge(start_at + offset)) start_at++;
    write_at = start_at + offset;
    present_at = write_at - latency;
    writes_before = writes_accepted;
    starts_before = starts_seen;
    run_frame(depth, timed, present_at, start_at, address, 32'(new_value));
    cases_run++;

    // The write and the start must have happened exactly where planned
    assert (starts_seen == starts_before + 1 && start_cycle == start_at)
    else error($sformatf("%s: start sampled in cycle %0d, planned for %0d", name, start_cycle, start_at));
    if (timed) begin
      seen_offset = write_cycle - start_cycle;
      assert (writes_accepted == writes_before + 1 && write_cycle == write_at && write_address == address
              && write_data == 32'(new_value))
      else error($sformatf("%s: write of %h to %h accepted in cycle %0d, planned as %h to %h in cycle %0d", name,
                           write_data, write_address, write_cycle, 32'(new_value), address, write_at));
      assert (seen_offset == offset)
      else error($sformatf("%s: write accepted in frame cycle %0d, not %0d", name, seen_offset, offset));
      if (is_cfg_edge(start_cycle)) alignment = "on a cfg_clk edge";
      else alignment = "between cfg_clk edges";
      where = $sformatf("write %0d -> %0d accepted in cycle %0d, start in cycle %0d %s, frame cycle %0d",
                        old_value, write_data, write_cycle, start_cycle, alignment, seen_offset);
    end else begin
      where = $sformatf("held at %0d, start in cycle %0d", expect_new ? new_value : old_value, start_cycle);
    end

    // Wait for the write response
    for (int waited = 0; write_responses < writes_accepted && waited < PATIENCE; waited++) drive_slot();
    if (write_responses < writes_accepted) error($sformatf("%s: write never answered", name));
    else if (write_response !== 2'b00) error($sformatf("%s: write answered %b", name, write_response));

    // Match the eight words against the old, new and mixed frames
    match = -1;
    for (int k = 0; k < candidate_count && match < 0; k++) begin
      bit same;
      same = 1'b1;
      for (int line = 0; line < LINES; line++)
        if (!word_seen[line] || words[line] !== {1'b1, 3'(line), candidate_sums[k]}) same = 1'b0;
      if (same) match = k;
    end
    if (match == expected) begin
      note($sformatf("%s: %s, gave %s", name, where, describe(match)));
    end else if (match >= 0) begin
      error($sformatf("%s: %s, gave %s, expected %s", name, where, describe(match), describe(expected)));
    end else begin
      error($sformatf("%s: %s, gave none of the old, new or mixed frames, expected %s", name, where,
                      describe(expected)));
      for (int line = 0; line < LINES; line++)
        note($sformatf("%s: line %0d word %h, expected %h", name, line, words[line],
                       {1'b1, 3'(line), candidate_sums[expected]}));
    end
  endtask

  // Run every write position for one pair of values of one zone start
  task automatic run_direction(int zone, int depth, int old_value, int new_value);
    string name;
    changed_zone = zone;
    name = $sformatf("ZONE_START[%0d] %0d to %0d", zone, old_value, new_value);
    list_candidates(old_value, new_value, depth);
    note($sformatf("%s: depth %0d, %0d mixes between, none with the frame of either", name, depth,
                   candidate_count - 2));
    run_case({name, " reference old"}, depth, old_value, new_value, 1'b0, 0, 1'b0);
    run_case({name, " reference new"}, depth, old_value, new_value, 1'b0, 0, 1'b1);
    run_case({name, " early -10"}, depth, old_value, new_value, 1'b1, -10, 1'b1);
    run_case({name, " early -9"}, depth, old_value, new_value, 1'b1, -9, 1'b1);
    run_case({name, " last before -2"}, depth, old_value, new_value, 1'b1, -2, 1'b1);
    run_case({name, " last before -1"}, depth, old_value, new_value, 1'b1, -1, 1'b1);
    run_case({name, " first after 0"}, depth, old_value, new_value, 1'b1, 0, 1'b0);
    run_case({name, " first after +1"}, depth, old_value, new_value, 1'b1, 1, 1'b0);
    run_case({name, " late +5"}, depth, old_value, new_value, 1'b1, 5, 1'b0);
    run_case({name, " late +6"}, depth, old_value, new_value, 1'b1, 6, 1'b0);
    write_register(ADDR_ZONE_START + 16'(4 * zone), 32'(resting_start(zone)));
  endtask

  initial begin
    logic [31:0] data;

    // Reset both domains
    wait_cycles(16);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(12);
    monitor_on = 1'b1;
    note($sformatf("out of reset, core_clk %.3f ns, cycles %0d mod 2 end on cfg_clk edges", period_ns, cfg_phase));

    read_register(ADDR_ID, data);
    if (data !== ID_VALUE) error($sformatf("ID reads %h", data));

    // Program the zones, the tables and CTRL
    for (int z = 0; z < ZONES; z++) write_register(ADDR_ZONE_START + 16'(4 * z), 32'(resting_start(z)));
    for (int zone = 0; zone < ZONES; zone++) begin
      for (int t = 0; t < TABLES; t++)
        for (int w = 0; w < 4; w++) write_register(table_word_addr(t, w), table_word(t, zone, w));
      for (int line = 0; line < LINES; line++) begin
        for (int group = 0; group < GROUPS; group++) begin
          write_register(ADDR_TABLE_ADDR, 32'(entry_of(line, group, zone)));
          write_register(ADDR_TABLE_COMMIT, 32'd0);
        end
      end
    end
    write_register(ADDR_CTRL, 32'(CTRL_IMAGING | CTRL_FIRST_SLICE));
    note("zones, tables and CTRL written");

    // Capture the samples 21 cycles apart
    for (int number = 0; number < SAMPLES; number++) begin
      @(negedge core_clk);
      fe_valid = 1'b1;
      fe_first = number == 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        fe_data[12 * channel +: 12] = 12'(sample_value(channel, number));
      @(negedge core_clk);
      fe_valid = 1'b0;
      fe_first = 1'b0;
      wait_cycles(MIN_SPACING - 2);
    end
    wait_cycles(40);
    note($sformatf("%0d samples captured", SAMPLES));

    // The two values of each pair differ only in bits that the larger one has set, and the larger one is
    // the depth plus one. Every other mix of their bits is then a start at or below the depth and selects
    // the changed zone with a step of its own, which moves every lane to another sample or phase. Only the
    // larger value leaves the frame in zone 0 (at step depth, or step 0 where zone 0 itself changes), so the
    // old value, the new value and each mix give a frame of their own.
    for (int zone = 0; zone < ZONES; zone++) begin
      run_direction(zone, 45, 46, 4);
      run_direction(zone, 53, 4, 54);
    end

    // Every read was in window and every start accepted
    read_register(ADDR_STATUS, data);
    if (data !== 32'd0) error($sformatf("STATUS reads %h, not 0", data));
    read_register(ADDR_DROPS, data);
    if (data !== 32'd0) error($sformatf("DROPS reads %h, not 0", data));
    note($sformatf("STATUS and DROPS read back, %0d frames started", starts_seen));
    finish();
  end

endmodule
