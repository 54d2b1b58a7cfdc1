// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 32;
  localparam int SAMPLE_SPACING = 21;
  localparam int FRAME_CYCLES = 120;
  localparam int AXI_LIMIT = 64;
  localparam int REPORTS_PER_SIGNAL = 5;

  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [31:0] IMAGING_ENABLE = 32'h1;
  localparam logic [31:0] ENVELOPE_ENABLE = 32'h4;
  localparam logic [13:0] DEPTH = 14'd3;

  localparam int CONTROLS = 7;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "cas_out_valid", "env_valid"
  };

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
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rready = 1'b1;
  logic         cas_in_valid = 1'b0;
  logic [2:0]   cas_in_line = '0;
  logic [31:0]  cas_in_ref = '0;
  logic [31:0]  cas_in_null_a = '0;
  logic [31:0]  cas_in_null_b = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire [1:0]    axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  wire          cas_out_valid;
  wire [2:0]    cas_out_line;
  wire [31:0]   cas_out_ref;
  wire [31:0]   cas_out_null_a;
  wire [31:0]   cas_out_null_b;
  wire          env_valid;
  wire [2:0]    env_line;
  wire [15:0]   env_data;
  wire [15:0]   scan_out;

  rxbf dut (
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks, cfg_clk at half rate with its rising edges on core_clk's
  always begin
    #(CORE_PERIOD / 2) core_clk = 1'b1;
    cfg_clk = !cfg_clk;
    #(CORE_PERIOD / 2) core_clk = 1'b0;
  end

  // Judge the control outputs in the middle of every core cycle
  logic judging = 1'b0;
  int   unknown [CONTROLS];
  int   cascade_words;
  int   envelope_samples;
  int   faults = 0;

  initial foreach (unknown[i]) unknown[i] = 0;

  always @(negedge core_clk) begin
    logic [CONTROLS-1:0] controls;
    controls = {env_valid, cas_out_valid, axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready};
    if (judging) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          unknown[i]++;
          if (unknown[i] <= REPORTS_PER_SIGNAL) begin
            $display("xcheck: %s unknown at %0.3f ns", CONTROL_NAMES[i], $realtime);
          end
        end
      end
      if (cas_out_valid === 1'b1) cascade_words++;
      if (env_valid === 1'b1) envelope_samples++;
    end
  end

  // Write one register, with the address and data offered together
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    logic accepted = 1'b0;

    @(negedge cfg_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    while (!accepted) begin
      #(CORE_PERIOD / 4);
      accepted = axi_awready === 1'b1 && axi_wready === 1'b1;
      @(negedge cfg_clk);
      if (++waited > AXI_LIMIT) $fatal(1, "xcheck: write to 0x%h not accepted", address);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;

    waited = 0;
    while (axi_bvalid !== 1'b1) begin
      @(negedge cfg_clk);
      if (++waited > AXI_LIMIT) $fatal(1, "xcheck: no response to the write to 0x%h", address);
    end
  endtask

  // Read one register
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    logic accepted = 1'b0;

    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!accepted) begin
      #(CORE_PERIOD / 4);
      accepted = axi_arready === 1'b1;
      @(negedge cfg_clk);
      if (++waited > AXI_LIMIT) $fatal(1, "xcheck: read of 0x%h not accepted", address);
    end
    axi_arvalid = 1'b0;

    waited = 0;
    while (axi_rvalid !== 1'b1) begin
      @(negedge cfg_clk);
      if (++waited > AXI_LIMIT) $fatal(1, "xcheck: no data for the read of 0x%h", address);
    end
    data = axi_rdata;
  endtask

  // Set CTRL and read it back
  task automatic set_ctrl(input logic [31:0] value);
    logic [31:0] readback;

    axi_write(CTRL, value);
    axi_read(CTRL, readback);
    if (readback !== value) begin
      $error("xcheck: CTRL reads 0x%h after writing 0x%h", readback, value);
      faults++;
    end
    $display("xcheck: CTRL = 0x%h", readback);
  endtask

  // Capture a first sample and a second one, then start a frame and count its outputs
  task automatic run_frame(input string name, input int expected_words, input int expected_samples);
    cascade_words = 0;
    envelope_samples = 0;

    @(negedge core_clk);
    fe_valid = 1'b1;
    fe_first = 1'b1;
    @(negedge core_clk);
    fe_valid = 1'b0;
    fe_first = 1'b0;
    repeat (SAMPLE_SPACING - 1) @(negedge core_clk);
    fe_valid = 1'b1;
    @(negedge core_clk);
    fe_valid = 1'b0;
    repeat (SAMPLE_SPACING - 1) @(negedge core_clk);

    seq_start = 1'b1;
    seq_depth = DEPTH;
    @(negedge core_clk);
    seq_start = 1'b0;
    seq_depth = '0;
    repeat (FRAME_CYCLES) @(negedge core_clk);

    $display("xcheck: frame with the envelope %s: %0d cascade words, %0d envelope samples",
             name, cascade_words, envelope_samples);
    if (cascade_words != expected_words || envelope_samples != expected_samples) begin
      $error("xcheck: frame with the envelope %s gave %0d cascade words and %0d envelope samples, not %0d and %0d",
             name, cascade_words, envelope_samples, expected_words, expected_samples);
      faults++;
    end
  endtask

  // Hold both resets with every input known, then release them
  initial begin
    int total;

    $display("xcheck: both resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    judging = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("xcheck: %0d idle cycles after reset", IDLE_CYCLES);

    // Run a frame with the envelope off, its reset value
    set_ctrl(IMAGING_ENABLE);
    run_frame("off", 8, 0);

    // Run one with CTRL.envelope_enable set, in which two lines give a sample
    set_ctrl(IMAGING_ENABLE | ENVELOPE_ENABLE);
    run_frame("on", 8, 2);

    judging = 1'b0;
    total = 0;
    foreach (unknown[i]) begin
      if (unknown[i]) $display("xcheck: %s unknown in %0d cycles", CONTROL_NAMES[i], unknown[i]);
      total += unknown[i];
    end
    if (total || faults) begin
      $error("xcheck: %0d unknown control samples after reset, %0d other faults", total, faults);
      $display("XCHECK FAIL");
    end else begin
      $display("xcheck: no control output unknown after reset");
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CORE_PERIOD * 2000);
    $fatal(1, "xcheck: watchdog expired");
  end

endmodule
