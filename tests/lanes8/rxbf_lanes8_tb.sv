// Eight-lane slice against the model

`timescale 1ns / 1ps

module rxbf_lanes8_tb;

  localparam int LANES = 8;
  localparam int GROUPS = 32 / LANES;
  localparam int LINES = LANES / 2;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_SAMPLES = 1024;
  localparam int MAX_WORDS = MAX_SAMPLES * LINES;
  localparam int SHOWN_ERRORS = 10;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_DROPS = 16'h00C;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_ENV_SHIFT = 16'h010;
  localparam logic [15:0] REG_ENV_FRACTION = 16'h014;
  localparam logic [15:0] REG_HILBERT = 16'h018;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         fe_valid = 1'b0;
  logic         fe_first = 1'b0;
  logic [383:0] fe_data = '0;
  logic         seq_start = 1'b0;
  logic [13:0]  seq_depth = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hF;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         cas_in_valid = 1'b0;
  logic [2:0]   cas_in_line = '0;
  logic [31:0]  cas_in_ref = '0;
  logic [31:0]  cas_in_null_a = '0;
  logic [31:0]  cas_in_null_b = '0;
  logic         cas_out_valid;
  logic [2:0]   cas_out_line;
  logic [31:0]  cas_out_ref;
  logic [31:0]  cas_out_null_a;
  logic [31:0]  cas_out_null_b;
  logic         env_valid;
  logic [2:0]   env_line;
  logic [15:0]  env_data;
  logic [15:0]  scan_out;

  rxbf #(
    .LANES (LANES)
  ) dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .fe_valid       (fe_valid),
    .fe_first       (fe_first),
    .fe_data        (fe_data),
    .seq_start      (seq_start),
    .seq_depth      (seq_depth),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .cas_in_valid   (cas_in_valid),
    .cas_in_line    (cas_in_line),
    .cas_in_ref     (cas_in_ref),
    .cas_in_null_a  (cas_in_null_a),
    .cas_in_null_b  (cas_in_null_b),
    .cas_out_valid  (cas_out_valid),
    .cas_out_line   (cas_out_line),
    .cas_out_ref    (cas_out_ref),
    .cas_out_null_a (cas_out_null_a),
    .cas_out_null_b (cas_out_null_b),
    .env_valid      (env_valid),
    .env_line       (env_line),
    .env_data       (env_data),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Run core_clk at 0.943 ns and cfg_clk at half its rate, rising edges aligned
  initial begin
    forever begin
      #0.472;
      cfg_clk = 1'b1;
      core_clk = 1'b1;
      #0.471;
      core_clk = 1'b0;
      #0.472;
      cfg_clk = 1'b0;
      core_clk = 1'b1;
      #0.471;
      core_clk = 1'b0;
    end
  end

  // Count core cycles
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Vectors from the model
  string       vectors;
  logic [31:0] counts [4];
  logic [47:0] regs [MAX_WRITES];
  logic [387:0] samples [MAX_SAMPLES];
  logic [15:0] frames [MAX_SAMPLES];
  logic [95:0] west_words [MAX_WORDS];
  logic [99:0] expected_words [MAX_WORDS];
  logic [19:0] expected_envelope [MAX_WORDS];

  int write_count;
  int sample_count;
  int frame_count;
  int envelope_count;
  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("lanes8: ERROR %s", message);
    end
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("LANES8 PASS");
    end else begin
      $display("lanes8: %0d errors", errors);
      $display("LANES8 FAIL");
      $error("lanes8: the 8-lane slice differs from the model");
    end
    $finish;
  endtask

  // Frame cycle in which the west word of line L is due
  function automatic int due_cycle(input int line);
    return 16 + GROUPS * (line + 1);
  endfunction

  // Step to just before the next cfg_clk rising edge
  task automatic before_cfg_edge();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    before_cfg_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do before_cfg_edge(); while (axi_awready !== 1'b1 || axi_wready !== 1'b1);
    before_cfg_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1) before_cfg_edge();
    if (axi_bresp !== 2'b00) error($sformatf("write of %h to %h answered %b", data, address, axi_bresp));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    before_cfg_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do before_cfg_edge(); while (axi_arready !== 1'b1);
    before_cfg_edge();
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) before_cfg_edge();
    if (axi_rresp !== 2'b00) error($sformatf("read of %h answered %b", address, axi_rresp));
    data = axi_rdata;
  endtask

  // Frame starts, filled in as the frames are driven
  int frame_start [MAX_SAMPLES];
  int started = 0;
  bit checking = 1'b0;

  // Check every cascade word against the model, in order and in its due cycle
  int word_count = 0;
  int last_word_cycle = 0;
  int first_span = -1;

  always @(negedge core_clk) begin
    if (checking && cas_out_valid !== 1'b0) begin
      int frame;
      int line;
      logic [98:0] got;
      frame = word_count / LINES;
      line = word_count % LINES;
      got = {cas_out_line, cas_out_ref, cas_out_null_a, cas_out_null_b};
      if (cas_out_valid !== 1'b1) begin
        error($sformatf("cas_out_valid is %b in cycle %0d", cas_out_valid, cycle));
      end else if (word_count >= frame_count * LINES) begin
        error($sformatf("cascade word beyond the %0d expected in cycle %0d", frame_count * LINES, cycle));
      end else if (frame >= started || cycle != frame_start[frame] + due_cycle(line) + 4) begin
        error($sformatf("cascade word %0d (frame %0d, line %0d) in cycle %0d, due in cycle %0d", word_count,
                        frame, line, cycle, frame < started ? frame_start[frame] + due_cycle(line) + 4 : -1));
      end else if (got !== expected_words[word_count][98:0]) begin
        error($sformatf("cascade word %0d (frame %0d, line %0d) is %h, the model gives %h", word_count, frame,
                        line, got, expected_words[word_count][98:0]));
      end
      if (frame == 0 && line == LINES - 1) begin
        first_span = cycle - frame_start[0] - due_cycle(0) - 4 + GROUPS;
      end
      word_count++;
      last_word_cycle = cycle;
    end
  end

  // Check every envelope word, only its line where the model marks it unchecked
  int envelope_seen = 0;

  always @(negedge core_clk) begin
    if (checking && env_valid !== 1'b0) begin
      logic [19:0] expected;
      expected = expected_envelope[envelope_seen];
      if (env_valid !== 1'b1) begin
        error($sformatf("env_valid is %b in cycle %0d", env_valid, cycle));
      end else if (envelope_seen >= envelope_count) begin
        error($sformatf("envelope word beyond the %0d expected in cycle %0d", envelope_count, cycle));
      end else if (env_line !== expected[18:16] || (!expected[19] && env_data !== expected[15:0])) begin
        error($sformatf("envelope word %0d is line %0d data %h, the model gives line %0d data %h%s", envelope_seen,
                        env_line, env_data, expected[18:16], expected[15:0], expected[19] ? " (line only)" : ""));
      end
      envelope_seen++;
    end
  end

  // Frames 21 cycles apart whose computing line comes last, checked against the cascade words seen
  localparam int PAIR_FRAMES = 26;
  localparam logic [31:0] HILBERT_FIRST = 32'h0106134F;
  localparam logic [31:0] HILBERT_SECOND = 32'h7F807F80;
  localparam logic [16:0] FRACTION_FIRST = 17'h0_0030;
  localparam logic [16:0] FRACTION_SECOND = 17'h0_0000;
  localparam int PAIR_SHIFT = 3;

  bit pairs_on = 1'b0;
  int pair_depth [PAIR_FRAMES];
  int pair_start [PAIR_FRAMES];
  logic [31:0] pair_hilbert [PAIR_FRAMES];
  logic [16:0] pair_fraction [PAIR_FRAMES];
  longint history [LINES][16][3];
  bit history_written [LINES][16];
  int pair_words = 0;
  int pair_results = 0;
  int pair_due_line [$];
  int pair_due_value [$];
  int pair_due_frame [$];
  bit pair_due_checked [$];
  int pair_checked = 0;

  function automatic longint saturate21(logic [31:0] sum);
    longint value;
    value = longint'($signed(sum)) >>> PAIR_SHIFT;
    if (value > 64'sd1048575) value = 64'sd1048575;
    if (value < -64'sd1048576) value = -64'sd1048576;
    return value;
  endfunction

  function automatic longint absolute(longint value);
    return value < 0 ? -value : value;
  endfunction

  // magnitude of one sum at depth, from history entries {line, depth - 14 .. depth}
  function automatic longint envelope_magnitude(int line, int depth, int kind, logic [31:0] coeff);
    longint taps [15];
    longint c [4];
    longint quadrature;
    longint larger;
    longint smaller;
    for (int j = 0; j < 15; j++) taps[j] = history[line][(depth - 14 + j) & 15][kind];
    for (int b = 0; b < 4; b++) c[b] = longint'($signed(coeff[8 * b +: 8]));
    quadrature = (c[0] * (taps[6] - taps[8]) + c[1] * (taps[4] - taps[10]) + c[2] * (taps[2] - taps[12])
                  + c[3] * (taps[0] - taps[14])) >>> 7;
    larger = absolute(taps[7]);
    smaller = absolute(quadrature);
    if (larger < smaller) begin
      larger = absolute(quadrature);
      smaller = absolute(taps[7]);
    end
    return larger + ((3 * smaller) >>> 3);
  endfunction

  function automatic int envelope_result(int line, int frame);
    longint magnitudes [3];
    longint fraction_a;
    longint fraction_b;
    longint value;
    for (int kind = 0; kind < 3; kind++)
      magnitudes[kind] = envelope_magnitude(line, pair_depth[frame], kind, pair_hilbert[frame]);
    fraction_a = longint'(pair_fraction[frame][7:0]);
    fraction_b = longint'(pair_fraction[frame][16] ? pair_fraction[frame][15:8] : pair_fraction[frame][7:0]);
    value = magnitudes[0] - ((fraction_a * magnitudes[1] + fraction_b * magnitudes[2]) >>> 8);
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return int'(value);
  endfunction

  // Write each cascade word into the history, and form the frame's result once its computing line is in.
  always @(negedge core_clk) begin
    if (pairs_on && cas_out_valid === 1'b1) begin
      int frame;
      int line;
      frame = pair_words / LINES;
      line = pair_words % LINES;
      if (cas_out_line !== 3'(line)) error($sformatf("pair frame %0d: cas_out_line %0d, expected %0d", frame, cas_out_line, line));
      if ($isunknown({cas_out_ref, cas_out_null_a, cas_out_null_b}))
        error($sformatf("pair frame %0d line %0d: unknown cascade word", frame, line));
      history[line][pair_depth[frame] & 15][0] = saturate21(cas_out_ref);
      history[line][pair_depth[frame] & 15][1] = saturate21(cas_out_null_a);
      history[line][pair_depth[frame] & 15][2] = saturate21(cas_out_null_b);
      history_written[line][pair_depth[frame] & 15] = 1'b1;
      if (((pair_depth[frame] + line) & 3) == 0) begin
        bit full;
        full = 1'b1;
        for (int j = 0; j < 15; j++) full &= history_written[line][(pair_depth[frame] - 14 + j) & 15];
        pair_due_checked.push_back(full);
        pair_due_line.push_back(line);
        pair_due_value.push_back(envelope_result(line, frame));
        pair_due_frame.push_back(frame);
      end
      pair_words++;
    end
  end

  always @(negedge core_clk) begin
    if (pairs_on && env_valid !== 1'b0) begin
      int frame;
      if (env_valid !== 1'b1 || pair_due_line.size() == 0) begin
        error($sformatf("envelope word (valid %b line %0d) in cycle %0d with none due", env_valid, env_line, cycle));
      end else begin
        frame = pair_due_frame[0];
        if (pair_due_checked[0]) pair_checked++;
        if (env_line !== 3'(pair_due_line[0]) || (pair_due_checked[0] && env_data !== 16'(pair_due_value[0])))
          error($sformatf("pair frame %0d depth %0d, %0d cycles after the previous start: envelope line %0d data %0d, expected line %0d data %0d",
                          frame, pair_depth[frame], frame > 0 ? pair_start[frame] - pair_start[frame - 1] : 0, env_line,
                          env_data, pair_due_line[0], pair_due_value[0]));
        else if (frame >= 20)
          $display("lanes8: pair frame %0d depth %0d line %0d envelope %0d in frame cycle %0d", frame, pair_depth[frame],
                   env_line, env_data, cycle - pair_start[frame]);
        void'(pair_due_line.pop_front());
        void'(pair_due_value.pop_front());
        void'(pair_due_frame.pop_front());
        void'(pair_due_checked.pop_front());
      end
      pair_results++;
    end
  end

  // write a register in frame cycles 1 to 12 of one frame, so that only the next frame takes it
  task automatic write_in_frame(input int frame, input logic [15:0] address, input logic [31:0] data);
    int accepted;
    while (cycle < pair_start[frame] + 1) @(negedge core_clk);
    accepted = -1;
    fork
      axi_write(address, data);
      begin
        while (!(axi_awvalid && axi_awready === 1'b1)) @(negedge core_clk);
        accepted = cycle;
      end
    join
    if (accepted - pair_start[frame] < 1 || accepted - pair_start[frame] > 12)
      error($sformatf("bench: write to %h accepted in frame cycle %0d", address, accepted - pair_start[frame]));
  endtask

  task automatic run_pairs();
    int lag;
    int first_sample;
    int sample_at [MAX_SAMPLES];
    int frame_of [MAX_SAMPLES];
    int last;

    // Depths 21 to 41, then 44, 45, 48, 49 and 52 at consecutive samples, with the sample numbers
    // eight ahead of the workload's so that every read stays in window.
    lag = -1;
    for (int j = 0; j < sample_count && lag < 0; j++) if (frames[j][15]) lag = j - int'(frames[j][13:0]);
    for (int j = 0; j < MAX_SAMPLES; j++) frame_of[j] = -1;
    for (int f = 0; f < PAIR_FRAMES; f++) begin
      pair_depth[f] = f < 21 ? 21 + f : f == 21 ? 44 : f == 22 ? 45 : f == 23 ? 48 : f == 24 ? 49 : 52;
      frame_of[lag + 8 + (f < 21 ? 21 + f : 21 + f)] = f;
      pair_hilbert[f] = f >= 23 ? HILBERT_SECOND : HILBERT_FIRST;
      pair_fraction[f] = f >= 25 ? FRACTION_SECOND : FRACTION_FIRST;
    end
    last = lag + 8 + 21 + PAIR_FRAMES - 1;
    if (last >= sample_count) begin
      error($sformatf("bench: the pairs need %0d samples, the vectors hold %0d", last + 1, sample_count));
      return;
    end
    $display("lanes8: back-to-back frames, ENV_SHIFT %0d, samples and starts 21 cycles apart, depth lag %0d", PAIR_SHIFT,
             lag + 8);
    axi_write(REG_ENV_SHIFT, PAIR_SHIFT);
    axi_write(REG_HILBERT, HILBERT_FIRST);
    axi_write(REG_ENV_FRACTION, 32'(FRACTION_FIRST));
    axi_write(REG_CTRL, 32'h5);
    repeat (4) @(negedge core_clk);
    first_sample = cycle + 2;
    for (int j = 0; j <= last; j++) sample_at[j] = first_sample + 21 * j;
    for (int j = 0; j <= last; j++) if (frame_of[j] >= 0) pair_start[frame_of[j]] = sample_at[j] + 3;
    pairs_on = 1'b1;

    fork
      begin
        write_in_frame(22, REG_HILBERT, HILBERT_SECOND);
        write_in_frame(24, REG_ENV_FRACTION, 32'(FRACTION_SECOND));
      end
      begin
        for (int j = 0; j <= last + 6; j++) begin
          while (cycle < (j <= last ? sample_at[j] : sample_at[last] + 21 * (j - last))) begin
            @(negedge core_clk);
            fe_valid = 1'b0;
            fe_first = 1'b0;
            seq_start = 1'b0;
            cas_in_valid = 1'b0;
            cas_in_line = '0;
            if (j <= last && cycle == sample_at[j]) begin
              fe_valid = 1'b1;
              fe_first = j == 0;
              fe_data = samples[j][383:0];
            end
            for (int f = 0; f < PAIR_FRAMES; f++) begin
              if (cycle == pair_start[f]) begin
                seq_start = 1'b1;
                seq_depth = 14'(pair_depth[f]);
              end
              for (int line = 0; line < LINES; line++) begin
                if (cycle == pair_start[f] + due_cycle(line)) begin
                  cas_in_valid = 1'b1;
                  cas_in_line = 3'(line);
                end
              end
            end
            {cas_in_ref, cas_in_null_a, cas_in_null_b} = '0;
          end
        end
      end
    join
    repeat (120) @(negedge core_clk);
    if (pair_words != PAIR_FRAMES * LINES)
      error($sformatf("%0d cascade words seen in the pair frames, %0d expected", pair_words, PAIR_FRAMES * LINES));
    if (pair_due_line.size() != 0) error($sformatf("%0d pair envelope results missing", pair_due_line.size()));
    if (pair_checked < 6) error($sformatf("only %0d pair envelope values compared", pair_checked));
    $display("lanes8: pair frames: %0d cascade words and %0d envelope results seen, %0d values compared", pair_words,
             pair_results, pair_checked);
  endtask

  // Stop a run that hangs
  initial begin
    #200000;
    error("watchdog: the run did not end within 200 us");
    finish();
  end

  initial begin
    int first_sample;
    int offset;
    int sample_cycle [MAX_SAMPLES];
    logic [31:0] status;
    logic [31:0] drops;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", vectors)) begin
      error("no +vectors=FOLDER given");
      finish();
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    if ($isunknown({counts[0], counts[1], counts[2], counts[3]})) begin
      error($sformatf("%s/counts.hex could not be read", vectors));
      finish();
    end
    write_count = counts[0];
    sample_count = counts[1];
    frame_count = counts[2];
    envelope_count = counts[3];
    if (write_count == 0 || write_count > MAX_WRITES || sample_count == 0 || sample_count > MAX_SAMPLES
        || frame_count == 0 || frame_count > sample_count || envelope_count > MAX_WORDS) begin
      error($sformatf("counts out of range: %0d writes, %0d samples, %0d frames, %0d envelope words",
                      write_count, sample_count, frame_count, envelope_count));
      finish();
    end
    $readmemh({vectors, "/regs.hex"}, regs);
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/frames.hex"}, frames);
    $readmemh({vectors, "/cascade.hex"}, west_words);
    $readmemh({vectors, "/expected_cascade.hex"}, expected_words);
    if (envelope_count > 0) begin
      $readmemh({vectors, "/expected_envelope.hex"}, expected_envelope);
    end
    if ($isunknown(regs[write_count - 1]) || $isunknown(samples[sample_count - 1])
        || $isunknown(frames[sample_count - 1]) || $isunknown(west_words[frame_count * LINES - 1])
        || $isunknown(expected_words[frame_count * LINES - 1])
        || (envelope_count > 0 && $isunknown(expected_envelope[envelope_count - 1]))) begin
      error($sformatf("a vector file in %s is short or unreadable", vectors));
      finish();
    end
    $display("lanes8: %0d register writes, %0d samples, %0d frames of %0d lines, %0d envelope words", write_count,
             sample_count, frame_count, LINES, envelope_count);

    // Reset both domains
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (12) @(negedge core_clk);

    // Load the registers and tables
    for (int w = 0; w < write_count; w++) begin
      axi_write(regs[w][47:32], regs[w][31:0]);
    end
    $display("lanes8: registers and tables loaded by cycle %0d", cycle);

    // Place the samples 21 or 22 cycles apart
    repeat (4) @(negedge core_clk);
    first_sample = cycle + 2;
    offset = 0;
    for (int j = 0; j < sample_count; j++) begin
      sample_cycle[j] = first_sample + offset;
      offset += j % 5 == 4 ? 22 : 21;
    end
    checking = 1'b1;

    // Drive the samples, the frame starts and the west words, one cycle at a time
    for (int j = 0; j < sample_count; j++) begin
      while (cycle < sample_cycle[j] + 3) begin
        @(negedge core_clk);
        fe_valid = 1'b0;
        fe_first = 1'b0;
        fe_data = '0;
        seq_start = 1'b0;
        cas_in_valid = 1'b0;
        cas_in_line = '0;
        {cas_in_ref, cas_in_null_a, cas_in_null_b} = '0;

        if (cycle == sample_cycle[j]) begin
          fe_valid = 1'b1;
          fe_first = samples[j][384];
          fe_data = samples[j][383:0];
        end

        if (cycle == sample_cycle[j] + 3 && frames[j][15]) begin
          seq_start = 1'b1;
          seq_depth = frames[j][13:0];
          frame_start[started] = cycle;
          started++;
          if (started % 20 == 0) begin
            $display("lanes8: frame %0d of %0d started in cycle %0d, %0d cascade words checked", started,
                     frame_count, cycle, word_count);
          end
        end

        for (int f = started > 2 ? started - 2 : 0; f < started; f++) begin
          for (int line = 0; line < LINES; line++) begin
            if (cycle == frame_start[f] + due_cycle(line)) begin
              cas_in_valid = 1'b1;
              cas_in_line = 3'(line);
              {cas_in_ref, cas_in_null_a, cas_in_null_b} = west_words[f * LINES + line];
            end
          end
        end
      end
    end

    // Drive the last frames' west words and let the envelope drain
    repeat (120) begin
      @(negedge core_clk);
      fe_valid = 1'b0;
      seq_start = 1'b0;
      cas_in_valid = 1'b0;
      cas_in_line = '0;
      {cas_in_ref, cas_in_null_a, cas_in_null_b} = '0;
      for (int f = started > 2 ? started - 2 : 0; f < started; f++) begin
        for (int line = 0; line < LINES; line++) begin
          if (cycle == frame_start[f] + due_cycle(line)) begin
            cas_in_valid = 1'b1;
            cas_in_line = 3'(line);
            {cas_in_ref, cas_in_null_a, cas_in_null_b} = west_words[f * LINES + line];
          end
        end
      end
    end

    // Tally the words and read the status
    if (started != frame_count) error($sformatf("%0d frames started, the vectors hold %0d", started, frame_count));
    if (word_count != frame_count * LINES) begin
      error($sformatf("%0d cascade words seen, the model gives %0d", word_count, frame_count * LINES));
    end
    if (envelope_seen != envelope_count) begin
      error($sformatf("%0d envelope words seen, the model gives %0d", envelope_seen, envelope_count));
    end
    if (first_span != 16) error($sformatf("the first frame took %0d read cycles, not 16", first_span));
    axi_read(REG_STATUS, status);
    axi_read(REG_DROPS, drops);
    // The clip bits follow the workload's clipped results, which the vectors do not mark.
    if (status[2:0] !== 3'd0 || status[31:5] !== '0) error($sformatf("STATUS reads %h, not 0 outside the clip bits", status));
    if (drops !== 32'd0) error($sformatf("DROPS reads %h, not 0", drops));
    $display("lanes8: %0d cascade words and %0d envelope words compared, read cycles %0d, STATUS %h, DROPS %h",
             word_count, envelope_seen, first_span, status, drops);
    checking = 1'b0;
    run_pairs();
    finish();
  end

endmodule
