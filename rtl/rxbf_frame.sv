// Frame control

module rxbf_frame #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_rst,
  input  logic         seq_start,
  input  logic [13:0]  seq_depth,
  input  logic         imaging_enable,
  input  logic         first_slice,
  input  logic         envelope_enable,
  input  logic [3:0]   env_shift,
  input  logic [16:0]  env_fraction,
  input  logic [31:0]  hilbert,
  input  logic [223:0] zone_start,
  input  logic         first_captured,
  input  logic [13:0]  number,
  output logic         start_dropped,
  output logic         frame_accept,
  output logic         frame_reading,
  output logic         read_issue,
  output logic [7:0]   read_entry,
  output logic         weight_issue,
  output logic [7:0]   weight_entry,
  output logic         bank_read_ahead,
  output logic         lane_read,
  output logic [$clog2(32/LANES)-1:0] lane_group,
  output logic         frame_load,
  output logic [13:0]  frame_step,
  output logic [13:0]  frame_depth,
  output logic [13:0]  frame_low,
  output logic [14:0]  frame_high,
  output logic         sum_valid,
  output logic [$clog2(32/LANES)-1:0] sum_group,
  output logic         line_due_early,
  output logic [2:0]   line_early,
  output logic         word_first_slice,
  output logic         word_envelope,
  output logic [13:0]  word_depth,
  output logic [3:0]   word_shift,
  output logic [15:0]  word_fraction,
  output logic [31:0]  word_hilbert
);

  localparam int GROUPS = 32 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int STAGES = 15;

  // Frame cycles of the controller
  localparam logic [4:0] CYCLE_ACCEPTED = 5'd2;
  localparam logic [4:0] CYCLE_LOAD = 5'd2;
  localparam logic [4:0] CYCLE_FIRST_READ = 5'd3;
  localparam logic [4:0] CYCLE_WORDS = 5'd18;
  localparam logic [4:0] CYCLE_LAST_READ = 5'd18;
  localparam logic [4:0] CYCLE_SPACED = 5'd22;
  localparam logic [4:0] CYCLE_IDLE = 5'd26;

  logic        start_port;
  logic [13:0] depth_port;
  logic        enabled_port;
  logic [4:0]  cycle;
  logic        accept;
  logic [15:0] zone_reached;
  logic [15:0] zone_chosen;
  logic [3:0]  zone_index;
  logic [13:0] zone_first;
  logic [3:0]  zone;
  logic [13:0] zone_base;
  logic        zone_found;
  logic        settings_held;
  logic        settings_first_slice;
  logic        settings_envelope;
  logic [3:0]  settings_shift;
  logic [15:0] settings_fraction;
  logic [31:0] settings_hilbert;
  logic [3:0]  read_step;
  logic [STAGES:1] tag_valid;
  logic [3:0]  tag_step [1:STAGES];
  logic [3:0]  tag_zone [1:5];

  // Register the start at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      start_port <= 1'b0;
    end else begin
      start_port <= seq_start;
    end
  end

  always_ff @(posedge clk) begin
    depth_port <= seq_depth;
    enabled_port <= imaging_enable && !cfg_rst;
  end

  // Accept or drop the start
  assign accept = start_port && enabled_port && first_captured && cycle >= CYCLE_SPACED;
  assign start_dropped = start_port && !accept;
  assign frame_accept = accept;

  // Find the highest zone at or below the depth
  always_comb begin
    for (int z = 0; z < 16; z++) begin
      zone_reached[z] = zone_start[14*z +: 14] <= depth_port;
    end
  end

  always_comb begin
    for (int z = 0; z < 16; z++) begin
      zone_chosen[z] = zone_reached[z] && (zone_reached >> (z + 1)) == 16'd0;
    end
  end

  always_comb begin
    zone_index = '0;
    zone_first = '0;
    for (int z = 0; z < 16; z++) begin
      zone_index = zone_index | ({4{zone_chosen[z]}} & 4'(z));
      zone_first = zone_first | ({14{zone_chosen[z]}} & zone_start[14*z +: 14]);
    end
  end

  // Count frame cycles of the newest frame
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= CYCLE_IDLE;
    end else if (accept) begin
      cycle <= CYCLE_ACCEPTED;
    end else if (cycle != CYCLE_IDLE) begin
      cycle <= cycle + 5'd1;
    end
  end

  // Sample the frame
  always_ff @(posedge clk) begin
    if (accept) begin
      frame_depth <= depth_port;
      zone <= zone_index;
      zone_base <= zone_first;
      zone_found <= |zone_reached;
    end
  end

  // Sample the settings with imaging_enable
  // The settings follow the registers up to the edge that ends frame cycle 0, where enabled_port takes
  // imaging_enable, and hold from then until the words take them. A frame therefore takes each register write
  // whole, CTRL included.
  assign settings_held = accept || (cycle >= CYCLE_ACCEPTED && cycle < CYCLE_WORDS);

  always_ff @(posedge clk) begin
    if (!settings_held) begin
      settings_first_slice <= first_slice;
      settings_envelope <= envelope_enable;
      settings_shift <= env_shift;
      settings_fraction <= {env_fraction[16] ? env_fraction[15:8] : env_fraction[7:0], env_fraction[7:0]};
      settings_hilbert <= hilbert;
    end
  end

  // Form the step and the sample window
  always_ff @(posedge clk) begin
    if (cycle == CYCLE_ACCEPTED) begin
      frame_step <= zone_found ? frame_depth - zone_base : 14'd0;
      frame_low <= number >= 14'd127 ? number - 14'd127 : 14'd0;
      frame_high <= {1'b0, number} - 15'd2;
    end
  end

  // Announce the frame values to the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_load <= 1'b0;
    end else begin
      frame_load <= cycle == CYCLE_LOAD;
    end
  end

  // Issue the delay table reads
  assign read_issue = cycle >= CYCLE_FIRST_READ && cycle <= CYCLE_LAST_READ;
  assign read_step = 4'(cycle - CYCLE_FIRST_READ);
  assign read_entry = {read_step, zone};

  // Mark a frame with delay reads still ahead
  assign frame_reading = cycle >= CYCLE_ACCEPTED && cycle < CYCLE_LAST_READ;

  // Follow each read down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-1:1], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_step[1] <= read_step;
    tag_zone[1] <= zone;
    for (int s = 2; s <= STAGES; s++) begin
      tag_step[s] <= tag_step[s-1];
    end
    for (int s = 2; s <= 5; s++) begin
      tag_zone[s] <= tag_zone[s-1];
    end
  end

  // Issue the weight table reads five cycles later
  assign weight_issue = tag_valid[5];
  assign weight_entry = {tag_step[5], tag_zone[5]};

  // Steer the bank reads and writes
  assign bank_read_ahead = tag_valid[4];
  assign lane_read = tag_valid[4];
  assign lane_group = tag_step[4][GROUP_BITS-1:0];

  // Accumulate the groups of a line
  assign sum_valid = tag_valid[15];
  assign sum_group = tag_step[15][GROUP_BITS-1:0];

  // Mark the cascade cycles two cycles ahead
  assign line_due_early = tag_valid[14] && tag_step[14][GROUP_BITS-1:0] == GROUP_BITS'(GROUPS - 1);
  assign line_early = 3'(tag_step[14] >> GROUP_BITS);

  // Hand the settings to the cascade and the envelope
  always_ff @(posedge clk) begin
    if (cycle == CYCLE_WORDS) begin
      word_first_slice <= settings_first_slice;
      word_envelope <= settings_envelope;
      word_depth <= frame_depth;
      word_shift <= settings_shift;
      word_fraction <= settings_fraction;
      word_hilbert <= settings_hilbert;
    end
  end

endmodule
