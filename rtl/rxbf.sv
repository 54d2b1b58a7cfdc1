// Receive beamformer slice

module rxbf #(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         fe_valid,
  input  logic         fe_first,
  input  logic [383:0] fe_data,
  input  logic         seq_start,
  input  logic [13:0]  seq_depth,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         cas_in_valid,
  input  logic [2:0]   cas_in_line,
  input  logic [31:0]  cas_in_ref,
  input  logic [31:0]  cas_in_null_a,
  input  logic [31:0]  cas_in_null_b,
  output logic         cas_out_valid,
  output logic [2:0]   cas_out_line,
  output logic [31:0]  cas_out_ref,
  output logic [31:0]  cas_out_null_a,
  output logic [31:0]  cas_out_null_b,
  output logic         env_valid,
  output logic [2:0]   env_line,
  output logic [15:0]  env_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUPS = 32 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int QUADS = LANES / 4;
  localparam int CHANNEL_LANES = GROUPS == 2 ? LANES : 0;
  localparam int PAIR_LANES = GROUPS == 4 ? LANES : 0;

  // Stop on a lane count that builds no lanes
  if (LANES != 8 && LANES != 16) begin : g_lanes_unsupported
    $error("rxbf: LANES = %0d is not supported; use 8 or 16", LANES);
  end

  logic                  core_rst;
  logic                  core_rst_early;
  logic                  cfg_rst;
  logic                  imaging_enable;
  logic                  first_slice;
  logic                  envelope_enable;
  logic [3:0]            env_shift;
  logic [16:0]           env_fraction;
  logic [31:0]           hilbert;
  logic [223:0]          zone_start;
  logic                  tbl_req;
  logic                  tbl_write;
  logic [7:0]            tbl_entry;
  logic [2:0]            tbl_table;
  logic [1:0]            tbl_word;
  logic [767:0]          tbl_stage;
  logic                  tbl_ack;
  logic [31:0]           tbl_rdata;
  logic [4:0]            status;
  logic [15:0]           drops;
  logic [4:0]            status_clear;
  logic                  drops_clear;
  logic                  window_error;
  logic                  cascade_error;
  logic                  spacing_error;
  logic                  clip_low;
  logic                  clip_high;
  logic                  start_dropped;
  logic                  spaced;
  logic                  seen_first;
  logic                  first_captured;
  logic [13:0]           number;
  logic                  write_enable;
  logic [7:0]            write_address;
  logic                  frame_accept;
  logic                  frame_reading;
  logic                  read_issue;
  logic [7:0]            read_entry;
  logic                  weight_issue;
  logic [7:0]            weight_entry;
  logic                  bank_read_ahead;
  logic                  lane_read;
  logic [GROUP_BITS-1:0] lane_group;
  logic                  frame_load;
  logic [13:0]           frame_step;
  logic [13:0]           frame_depth;
  logic [13:0]           frame_low;
  logic [14:0]           frame_high;
  logic                  sum_valid;
  logic [GROUP_BITS-1:0] sum_group;
  logic                  line_due_early;
  logic [2:0]            line_early;
  logic                  word_first_slice;
  logic                  word_envelope;
  logic [13:0]           word_depth;
  logic [3:0]            word_shift;
  logic [15:0]           word_fraction;
  logic [31:0]           word_hilbert;
  logic                  word_valid;
  logic                  delay_ce;
  logic                  delay_we;
  logic [7:0]            delay_addr;
  logic                  weight_ce;
  logic                  weight_we;
  logic [7:0]            weight_addr;
  logic [383:0]          delay_rd;
  logic [383:0]          weight_rd;
  logic [383:0]          delay_word;
  logic [383:0]          weight_word;
  logic [QUADS-1:0]      quad_window_error;
  logic [26:0]           line_ref;
  logic [26:0]           line_null_a;
  logic [26:0]           line_null_b;
  logic [QUADS-1:0][23:0] quad_sum_a;
  logic [QUADS-1:0][23:0] quad_sum_b;
  logic [QUADS-1:0][23:0] quad_sum_r;
  logic [LANES-1:0][21:0] product_a;
  logic [LANES-1:0][21:0] product_b;
  logic [LANES-1:0][21:0] product_r;
  logic [LANES-1:0]      lane_window_error;
  logic [QUADS-1:0][13:0] quad_step;
  logic [QUADS-1:0][13:0] quad_depth;
  logic [QUADS-1:0][13:0] quad_low;
  logic [QUADS-1:0][14:0] quad_high;
  logic [QUADS-1:0]      quad_read;
  logic [QUADS-1:0][GROUP_BITS-1:0] quad_group;
  logic [QUADS-1:0]      quad_capture;
  logic [QUADS-1:0]      quad_write;
  logic [QUADS-1:0][7:0] quad_write_address;

  // Resets
  // The core registers are reset two cycles after the register slave sees the core reset, so that the slave,
  // whose ready is a cfg_clk register, accepts no core access at or after the edge that resets them.
  rxbf_reset_sync #(
    .LEAD (2)
  ) u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_early   (core_rst_early),
    .rst         (core_rst)
  );

  rxbf_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_early   (),
    .rst         (cfg_rst)
  );

  // Registers
  rxbf_regs u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .core_rst        (core_rst),
    .core_rst_early  (core_rst_early),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .imaging_enable  (imaging_enable),
    .first_slice     (first_slice),
    .envelope_enable (envelope_enable),
    .env_shift       (env_shift),
    .env_fraction    (env_fraction),
    .hilbert         (hilbert),
    .zone_start      (zone_start),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_entry       (tbl_entry),
    .tbl_table       (tbl_table),
    .tbl_word        (tbl_word),
    .tbl_stage       (tbl_stage),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .status          (status),
    .drops           (drops),
    .status_clear    (status_clear),
    .drops_clear     (drops_clear)
  );

  // Status
  assign window_error = |quad_window_error;

  rxbf_status u_status (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .window_error  (window_error),
    .cascade_error (cascade_error),
    .spacing_error (spacing_error),
    .clip_low      (clip_low),
    .clip_high     (clip_high),
    .start_dropped (start_dropped),
    .status_clear  (status_clear),
    .drops_clear   (drops_clear),
    .status        (status),
    .drops         (drops)
  );

  // Capture
  rxbf_capture u_capture (
    .clk             (core_clk),
    .rst             (core_rst),
    .fe_valid        (fe_valid),
    .fe_first        (fe_first),
    .bank_read_ahead (bank_read_ahead),
    .spaced          (spaced),
    .seen_first      (seen_first),
    .first_captured  (first_captured),
    .number          (number),
    .spacing_error   (spacing_error),
    .write_enable    (write_enable),
    .write_address   (write_address)
  );

  // Frame control
  rxbf_frame #(
    .LANES (LANES)
  ) u_frame (
    .clk              (core_clk),
    .rst              (core_rst),
    .cfg_rst          (cfg_rst),
    .seq_start        (seq_start),
    .seq_depth        (seq_depth),
    .imaging_enable   (imaging_enable),
    .first_slice      (first_slice),
    .envelope_enable  (envelope_enable),
    .env_shift        (env_shift),
    .env_fraction     (env_fraction),
    .hilbert          (hilbert),
    .zone_start       (zone_start),
    .first_captured   (first_captured),
    .number           (number),
    .start_dropped    (start_dropped),
    .frame_accept     (frame_accept),
    .frame_reading    (frame_reading),
    .read_issue       (read_issue),
    .read_entry       (read_entry),
    .weight_issue     (weight_issue),
    .weight_entry     (weight_entry),
    .bank_read_ahead  (bank_read_ahead),
    .lane_read        (lane_read),
    .lane_group       (lane_group),
    .frame_load       (frame_load),
    .frame_step       (frame_step),
    .frame_depth      (frame_depth),
    .frame_low        (frame_low),
    .frame_high       (frame_high),
    .sum_valid        (sum_valid),
    .sum_group        (sum_group),
    .line_due_early   (line_due_early),
    .line_early       (line_early),
    .word_first_slice (word_first_slice),
    .word_envelope    (word_envelope),
    .word_depth       (word_depth),
    .word_shift       (word_shift),
    .word_fraction    (word_fraction),
    .word_hilbert     (word_hilbert)
  );

  // Tables
  rxbf_table_ctrl u_table_ctrl (
    .clk           (core_clk),
    .rst           (core_rst),
    .read_issue    (read_issue),
    .read_entry    (read_entry),
    .weight_issue  (weight_issue),
    .weight_entry  (weight_entry),
    .frame_reading (frame_reading),
    .frame_accept  (frame_accept),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_entry     (tbl_entry),
    .tbl_table     (tbl_table),
    .tbl_word      (tbl_word),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .delay_ce      (delay_ce),
    .delay_we      (delay_we),
    .delay_addr    (delay_addr),
    .weight_ce     (weight_ce),
    .weight_we     (weight_we),
    .weight_addr   (weight_addr),
    .delay_rd      (delay_rd),
    .weight_rd     (weight_rd),
    .delay_word    (delay_word),
    .weight_word   (weight_word)
  );

  rxbf_table u_table_d0 (
    .clk  (core_clk),
    .ce   (delay_ce),
    .we   (delay_we),
    .addr (delay_addr),
    .wd   (tbl_stage[127:0]),
    .rd   (delay_rd[127:0])
  );

  rxbf_table u_table_d1 (
    .clk  (core_clk),
    .ce   (delay_ce),
    .we   (delay_we),
    .addr (delay_addr),
    .wd   (tbl_stage[255:128]),
    .rd   (delay_rd[255:128])
  );

  rxbf_table u_table_d2 (
    .clk  (core_clk),
    .ce   (delay_ce),
    .we   (delay_we),
    .addr (delay_addr),
    .wd   (tbl_stage[383:256]),
    .rd   (delay_rd[383:256])
  );

  rxbf_table u_table_a (
    .clk  (core_clk),
    .ce   (weight_ce),
    .we   (weight_we),
    .addr (weight_addr),
    .wd   (tbl_stage[511:384]),
    .rd   (weight_rd[127:0])
  );

  rxbf_table u_table_b (
    .clk  (core_clk),
    .ce   (weight_ce),
    .we   (weight_we),
    .addr (weight_addr),
    .wd   (tbl_stage[639:512]),
    .rd   (weight_rd[255:128])
  );

  rxbf_table u_table_r (
    .clk  (core_clk),
    .ce   (weight_ce),
    .we   (weight_we),
    .addr (weight_addr),
    .wd   (tbl_stage[767:640]),
    .rd   (weight_rd[383:256])
  );

  // Quads
  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    rxbf_quad #(
      .GROUP_BITS (GROUP_BITS)
    ) u_quad (
      .clk                (core_clk),
      .rst                (core_rst),
      .frame_load         (frame_load),
      .frame_step         (frame_step),
      .frame_depth        (frame_depth),
      .frame_low          (frame_low),
      .frame_high         (frame_high),
      .lane_read          (lane_read),
      .lane_group         (lane_group),
      .fe_valid           (fe_valid),
      .fe_first           (fe_first),
      .spaced             (spaced),
      .seen_first         (seen_first),
      .lane_write         (write_enable),
      .lane_write_address (write_address),
      .step               (quad_step[q]),
      .depth              (quad_depth[q]),
      .low                (quad_low[q]),
      .high               (quad_high[q]),
      .read               (quad_read[q]),
      .group              (quad_group[q]),
      .capture            (quad_capture[q]),
      .write              (quad_write[q]),
      .write_address      (quad_write_address[q]),
      .lane_window_error  (lane_window_error[4*q +: 4]),
      .window_error       (quad_window_error[q]),
      .product_a          (product_a[4*q +: 4]),
      .product_b          (product_b[4*q +: 4]),
      .product_r          (product_r[4*q +: 4]),
      .sum_a              (quad_sum_a[q]),
      .sum_b              (quad_sum_b[q]),
      .sum_r              (quad_sum_r[q])
    );
  end

  // Lanes and banks
  for (genvar i = 0; i < CHANNEL_LANES; i++) begin : g_lane
    logic        bank_ce;
    logic        bank_we;
    logic [7:0]  bank_addr;
    logic [63:0] bank_wd;
    logic [63:0] bank_rd;

    rxbf_lane u_lane (
      .clk           (core_clk),
      .rst           (core_rst),
      .fe_data       (fe_data[24*i +: 24]),
      .capture       (quad_capture[i/4]),
      .write_enable  (quad_write[i/4]),
      .write_address (quad_write_address[i/4]),
      .step          (quad_step[i/4]),
      .depth         (quad_depth[i/4]),
      .low           (quad_low[i/4]),
      .high          (quad_high[i/4]),
      .read          (quad_read[i/4]),
      .group         (quad_group[i/4][0]),
      .delay_field   ({delay_word[256 + 8*i +: 8], delay_word[128 + 8*i +: 8], delay_word[8*i +: 8]}),
      .weight_a      (weight_word[8*i +: 8]),
      .weight_b      (weight_word[128 + 8*i +: 8]),
      .weight_r      (weight_word[256 + 8*i +: 8]),
      .bank_ce       (bank_ce),
      .bank_we       (bank_we),
      .bank_addr     (bank_addr),
      .bank_wd       (bank_wd),
      .bank_rd       (bank_rd),
      .window_error  (lane_window_error[i]),
      .product_a     (product_a[i]),
      .product_b     (product_b[i]),
      .product_r     (product_r[i])
    );

    rxbf_bank u_bank (
      .clk  (core_clk),
      .ce   (bank_ce),
      .we   (bank_we),
      .addr (bank_addr),
      .wd   (bank_wd),
      .rd   (bank_rd)
    );
  end

  // Lanes and banks of channel pairs
  // At 8 lanes a lane serves four channels, and each bank word holds the phases of one pair of them.
  for (genvar i = 0; i < PAIR_LANES; i++) begin : g_pair_lane
    logic         bank_ce;
    logic         bank_we;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wd;
    logic [127:0] bank_rd;

    rxbf_lane #(
      .GROUPS (GROUPS)
    ) u_lane (
      .clk           (core_clk),
      .rst           (core_rst),
      .fe_data       (fe_data[48*i +: 48]),
      .capture       (quad_capture[i/4]),
      .write_enable  (quad_write[i/4]),
      .write_address (quad_write_address[i/4]),
      .step          (quad_step[i/4]),
      .depth         (quad_depth[i/4]),
      .low           (quad_low[i/4]),
      .high          (quad_high[i/4]),
      .read          (quad_read[i/4]),
      .group         (quad_group[i/4]),
      .delay_field   ({delay_word[256 + 8*i +: 8], delay_word[128 + 8*i +: 8], delay_word[8*i +: 8]}),
      .weight_a      (weight_word[8*i +: 8]),
      .weight_b      (weight_word[128 + 8*i +: 8]),
      .weight_r      (weight_word[256 + 8*i +: 8]),
      .bank_ce       (bank_ce),
      .bank_we       (bank_we),
      .bank_addr     (bank_addr),
      .bank_wd       (bank_wd),
      .bank_rd       (bank_rd),
      .window_error  (lane_window_error[i]),
      .product_a     (product_a[i]),
      .product_b     (product_b[i]),
      .product_r     (product_r[i])
    );

    rxbf_pair_bank u_bank (
      .clk  (core_clk),
      .ce   (bank_ce),
      .we   (bank_we),
      .addr (bank_addr),
      .wd   (bank_wd),
      .rd   (bank_rd)
    );
  end

  // Trees
  rxbf_tree #(
    .QUADS      (QUADS),
    .GROUP_BITS (GROUP_BITS)
  ) u_tree_ref (
    .clk       (core_clk),
    .quad_sum  (quad_sum_r),
    .sum_valid (sum_valid),
    .sum_group (sum_group),
    .line_sum  (line_ref)
  );

  rxbf_tree #(
    .QUADS      (QUADS),
    .GROUP_BITS (GROUP_BITS)
  ) u_tree_null_a (
    .clk       (core_clk),
    .quad_sum  (quad_sum_a),
    .sum_valid (sum_valid),
    .sum_group (sum_group),
    .line_sum  (line_null_a)
  );

  rxbf_tree #(
    .QUADS      (QUADS),
    .GROUP_BITS (GROUP_BITS)
  ) u_tree_null_b (
    .clk       (core_clk),
    .quad_sum  (quad_sum_b),
    .sum_valid (sum_valid),
    .sum_group (sum_group),
    .line_sum  (line_null_b)
  );

  // Cascade
  rxbf_cascade u_cascade (
    .clk              (core_clk),
    .rst              (core_rst),
    .first_slice      (first_slice),
    .cas_in_valid     (cas_in_valid),
    .cas_in_line      (cas_in_line),
    .cas_in_ref       (cas_in_ref),
    .cas_in_null_a    (cas_in_null_a),
    .cas_in_null_b    (cas_in_null_b),
    .line_due_early   (line_due_early),
    .line_early       (line_early),
    .line_ref         (line_ref),
    .line_null_a      (line_null_a),
    .line_null_b      (line_null_b),
    .word_first_slice (word_first_slice),
    .word_envelope    (word_envelope),
    .cas_out_valid    (cas_out_valid),
    .cas_out_line     (cas_out_line),
    .cas_out_ref      (cas_out_ref),
    .cas_out_null_a   (cas_out_null_a),
    .cas_out_null_b   (cas_out_null_b),
    .word_valid       (word_valid),
    .cascade_error    (cascade_error)
  );

  // Envelope
  rxbf_envelope #(
    .LINES (LANES / 2)
  ) u_envelope (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_line     (cas_out_line),
    .word_depth    (word_depth),
    .word_ref      (cas_out_ref),
    .word_null_a   (cas_out_null_a),
    .word_null_b   (cas_out_null_b),
    .word_shift    (word_shift),
    .word_fraction (word_fraction),
    .word_hilbert  (word_hilbert),
    .env_valid     (env_valid),
    .env_line      (env_line),
    .env_data      (env_data),
    .clip_low      (clip_low),
    .clip_high     (clip_high)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
