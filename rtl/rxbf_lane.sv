// Beamforming lane

module rxbf_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] fe_data,
  input  logic        capture,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [13:0] step,
  input  logic [13:0] depth,
  input  logic [13:0] low,
  input  logic [14:0] high,
  input  logic        read,
  input  logic        group,
  input  logic [23:0] delay_field,
  input  logic [7:0]  weight_a,
  input  logic [7:0]  weight_b,
  input  logic [7:0]  weight_r,
  output logic        bank_ce,
  output logic        bank_we,
  output logic [7:0]  bank_addr,
  output logic [63:0] bank_wd,
  input  logic [63:0] bank_rd,
  output logic        window_error,
  output logic [23:0] product_a,
  output logic [23:0] product_b,
  output logic [23:0] product_r
);

  logic        [23:0] sample_port;
  logic        [23:0] sample_new;
  logic        [23:0] sample_old;
  logic signed [11:0] earlier;
  logic signed [11:0] later;
  logic signed [12:0] pair;
  logic signed [13:0] phase_1;
  logic signed [13:0] phase_3;
  logic signed [11:0] word_0;
  logic signed [13:0] word_1;
  logic signed [12:0] word_2;
  logic signed [13:0] word_3;
  logic        [23:0] field;
  logic signed [7:0]  coefficient_a;
  logic signed [7:0]  coefficient_b;
  logic signed [7:0]  coefficient_r;
  logic signed [20:0] slope_low;
  logic signed [20:0] slope_high;
  logic        [9:0]  start_delay;
  logic signed [29:0] position;
  logic signed [15:0] sample_index;
  logic        [1:0]  phase;
  logic        [1:0]  phase_late;
  logic               reading;
  logic signed [15:0] value;
  logic signed [15:0] value_a;
  logic signed [15:0] value_b;
  logic signed [15:0] value_r;

  // Register the two channels at the port
  always_ff @(posedge clk) begin
    sample_port <= fe_data;
  end

  // Keep the last two captured samples
  always_ff @(posedge clk) begin
    if (capture) begin
      sample_old <= sample_new;
      sample_new <= sample_port;
    end
  end

  // Interpolate the channel being written
  assign earlier = write_address[7] ? sample_old[23:12] : sample_old[11:0];
  assign later = write_address[7] ? sample_new[23:12] : sample_new[11:0];
  assign pair = 13'(earlier) + 13'(later);
  assign phase_1 = (14'(earlier) <<< 1) + 14'(pair);
  assign phase_3 = 14'(pair) + (14'(later) <<< 1);

  // Register the phases without their constant low bits
  // Phases 0 and 2 are four times the earlier sample and twice the pair sum, so only those are stored.
  always_ff @(posedge clk) begin
    word_0 <= earlier;
    word_1 <= phase_1;
    word_2 <= pair;
    word_3 <= phase_3;
  end

  assign bank_wd = {16'(word_3), 16'(word_2) <<< 1, 16'(word_1), 16'(word_0) <<< 2};

  // Register the table bytes
  always_ff @(posedge clk) begin
    field <= delay_field;
    coefficient_a <= weight_a;
    coefficient_b <= weight_b;
    coefficient_r <= weight_r;
  end

  // Multiply the slope by both halves of the step
  always_ff @(posedge clk) begin
    slope_low <= $signed(field[23:10]) * $signed({1'b0, step[6:0]});
    slope_high <= $signed(field[23:10]) * $signed({1'b0, step[13:7]});
    start_delay <= field[9:0];
  end

  // Add depth, start delay and rounded slope
  // The sum is the read position in quarter samples times 4096, with the rounding half added, so bits 29..14
  // hold the sample number and bits 13..12 the phase.
  assign position = $signed({2'b00, depth, 14'd0}) + $signed({8'd0, start_delay, 12'd2048}) + (30'(slope_high) <<< 7)
                    + 30'(slope_low);

  // Register the bank inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
      reading <= 1'b0;
    end else begin
      bank_ce <= read || write_enable;
      bank_we <= write_enable;
      reading <= read;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= read ? {group, position[20:14]} : write_address;
    sample_index <= position[29:14];
    phase <= position[13:12];
  end

  // Check the read against the sample window
  always_ff @(posedge clk) begin
    if (rst) begin
      window_error <= 1'b0;
    end else begin
      window_error <= reading && (sample_index < $signed({2'b00, low}) || sample_index > 16'($signed(high)));
    end
  end

  // Select the phase of the bank word
  always_ff @(posedge clk) begin
    phase_late <= phase;
  end

  assign value = bank_rd[16*phase_late +: 16];

  // Give each multiplier its own copy of the sample
  always_ff @(posedge clk) begin
    value_a <= value;
    value_b <= value;
    value_r <= value;
  end

  // Weight the sample
  always_ff @(posedge clk) begin
    product_a <= value_a * coefficient_a;
    product_b <= value_b * coefficient_b;
    product_r <= value_r * coefficient_r;
  end

endmodule
