// Beamforming lane

module rxbf_lane #(
  parameter int GROUPS = 2,
  parameter int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [12*GROUPS-1:0]  fe_data,
  input  logic                  capture,
  input  logic                  write_enable,
  input  logic [7:0]            write_address,
  input  logic [13:0]           step,
  input  logic [13:0]           depth,
  input  logic [13:0]           low,
  input  logic [14:0]           high,
  input  logic                  read,
  input  logic [GROUP_BITS-1:0] group,
  input  logic [23:0]           delay_field,
  input  logic [7:0]            weight_a,
  input  logic [7:0]            weight_b,
  input  logic [7:0]            weight_r,
  output logic                  bank_ce,
  output logic                  bank_we,
  output logic [7:0]            bank_addr,
  output logic [32*GROUPS-1:0]  bank_wd,
  input  logic [32*GROUPS-1:0]  bank_rd,
  output logic                  window_error,
  output logic [21:0]           product_a,
  output logic [21:0]           product_b,
  output logic [21:0]           product_r
);

  // Recode a weight into three radix-8 digits, each a sign and a one-hot magnitude from 1 to 4
  function automatic logic [14:0] recode(input logic [7:0] weight);
    logic [9:0] bits;
    int         digit;
    bits = {weight[7], weight, 1'b0};
    for (int j = 0; j < 3; j++) begin
      digit = int'(bits[3*j]) + int'(bits[3*j+1]) + 2 * int'(bits[3*j+2]) - 4 * int'(bits[3*j+3]);
      recode[5*j +: 5] = {digit < 0, digit == 4 || digit == -4, digit == 3 || digit == -3, digit == 2 || digit == -2,
                          digit == 1 || digit == -1};
    end
  endfunction

  // Multiply the sample by a recoded weight
  // A negative row is added inverted, with its missing one at the row's lowest bit.
  function automatic logic signed [21:0] weigh(input logic [14:0] digits, input logic signed [13:0] once,
                                               input logic signed [15:0] thrice);
    logic signed [15:0] row;
    weigh = '0;
    for (int j = 0; j < 3; j++) begin
      row = ({16{digits[5*j]}} & 16'(once)) | ({16{digits[5*j+1]}} & (16'(once) <<< 1))
            | ({16{digits[5*j+2]}} & thrice) | ({16{digits[5*j+3]}} & (16'(once) <<< 2));
      row = digits[5*j+4] ? ~row : row;
      weigh = weigh + (22'(row) <<< (3 * j)) + (22'(digits[5*j+4]) << (3 * j));
    end
  endfunction

  logic        [12*GROUPS-1:0] sample_port;
  logic        [12*GROUPS-1:0] sample_new;
  logic        [12*GROUPS-1:0] sample_old;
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
  logic        [7:0]  coefficient_a;
  logic        [7:0]  coefficient_b;
  logic        [7:0]  coefficient_r;
  logic        [14:0] digits_a;
  logic        [14:0] digits_b;
  logic        [14:0] digits_r;
  logic signed [20:0] slope_low;
  logic signed [20:0] slope_high;
  logic        [16:0] base;
  logic        [29:0] base_term;
  logic        [29:0] slope_high_term;
  logic        [29:0] slope_low_term;
  logic        [22:0] position_low;
  logic        [8:0]  position_high;
  logic        [6:0]  read_word;
  logic               read_group;
  logic        [8:0]  index_high;
  logic        [1:0]  index_carry;
  logic signed [15:0] sample_index;
  logic        [1:0]  phase;
  logic        [1:0]  phase_bank;
  logic        [1:0]  phase_late;
  logic               reading;
  logic signed [13:0] value;
  logic signed [13:0] once;
  logic signed [15:0] thrice;

  // Register the lane's channels at the port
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

  if (GROUPS == 2) begin : g_channel_write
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
  end else begin : g_pair_write
    // Interpolate both channels of the pair being written
    // Write address bit 7 picks the pair, and its lower channel fills bits 63..0 of the bank word.
    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic signed [11:0] channel_earlier;
      logic signed [11:0] channel_later;
      logic signed [12:0] channel_sum;
      logic signed [13:0] channel_phase_1;
      logic signed [13:0] channel_phase_3;
      logic signed [11:0] channel_word_0;
      logic signed [13:0] channel_word_1;
      logic signed [12:0] channel_word_2;
      logic signed [13:0] channel_word_3;

      assign channel_earlier = write_address[7] ? sample_old[24 + 12*c +: 12] : sample_old[12*c +: 12];
      assign channel_later = write_address[7] ? sample_new[24 + 12*c +: 12] : sample_new[12*c +: 12];
      assign channel_sum = 13'(channel_earlier) + 13'(channel_later);
      assign channel_phase_1 = (14'(channel_earlier) <<< 1) + 14'(channel_sum);
      assign channel_phase_3 = 14'(channel_sum) + (14'(channel_later) <<< 1);

      always_ff @(posedge clk) begin
        channel_word_0 <= channel_earlier;
        channel_word_1 <= channel_phase_1;
        channel_word_2 <= channel_sum;
        channel_word_3 <= channel_phase_3;
      end

      assign bank_wd[64*c +: 64] = {16'(channel_word_3), 16'(channel_word_2) <<< 1, 16'(channel_word_1),
                                    16'(channel_word_0) <<< 2};
    end
  end

  // Register the table bytes
  always_ff @(posedge clk) begin
    field <= delay_field;
    coefficient_a <= weight_a;
    coefficient_b <= weight_b;
    coefficient_r <= weight_r;
  end

  // Recode the weights beside the multipliers
  always_ff @(posedge clk) begin
    digits_a <= recode(coefficient_a);
    digits_b <= recode(coefficient_b);
    digits_r <= recode(coefficient_r);
  end

  // Multiply the slope by both halves of the step, and add the start delay to the depth
  always_ff @(posedge clk) begin
    slope_low <= $signed(field[23:10]) * $signed({1'b0, step[6:0]});
    slope_high <= $signed(field[23:10]) * $signed({1'b0, step[13:7]});
    base <= {1'b0, depth, 2'b00} + 17'(field[9:0]);
  end

  // Add the rounded slope
  // The sum is the read position in quarter samples times 4096, with the rounding half added, so bits 29..14
  // hold the sample number and bits 13..12 the phase. It is split at bit 21, because the bank address and the
  // phase need only the low part. The high part and the low part's carry are joined in the next cycle, for the
  // window check alone.
  assign base_term = {1'b0, base, 12'd2048};
  assign slope_high_term = 30'(slope_high) <<< 7;
  assign slope_low_term = 30'(slope_low);
  assign position_low = 23'(base_term[20:0]) + 23'(slope_high_term[20:0]) + 23'(slope_low_term[20:0]);
  assign position_high = base_term[29:21] + slope_high_term[29:21] + slope_low_term[29:21];

  // Register the read beside the arithmetic
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= position_low[20:14];
    read_group <= group[GROUP_BITS-1];
    phase <= position_low[13:12];
    index_high <= position_high;
    index_carry <= position_low[22:21];
  end

  // Register the bank inputs beside the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= reading || write_enable;
      bank_we <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= reading ? {read_group, read_word} : write_address;
    phase_bank <= phase;
  end

  // Check the read against the sample window
  assign sample_index = {index_high + 9'(index_carry), read_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      window_error <= 1'b0;
    end else begin
      window_error <= reading && (sample_index < $signed({2'b00, low}) || sample_index > 16'($signed(high)));
    end
  end

  // Select the phase of the bank word
  always_ff @(posedge clk) begin
    phase_late <= phase_bank;
  end

  // Take 14 bits of the phase
  // Every phase that the interpolator writes fits 14 bits, sign-extended to 16.
  if (GROUPS == 2) begin : g_channel_read
    always_ff @(posedge clk) begin
      value <= bank_rd[16*phase_late +: 14];
    end
  end else begin : g_pair_read
    logic read_half;
    logic half_bank;
    logic half_late;

    // Follow the channel within the pair, as the phase
    always_ff @(posedge clk) begin
      read_half <= group[0];
      half_bank <= read_half;
      half_late <= half_bank;
    end

    always_ff @(posedge clk) begin
      value <= bank_rd[64*half_late + 16*phase_late +: 14];
    end
  end

  // Form the sample and three times the sample for all three multipliers
  always_ff @(posedge clk) begin
    once <= value;
    thrice <= 16'(value) + (16'(value) <<< 1);
  end

  // Weight the sample
  always_ff @(posedge clk) begin
    product_a <= weigh(digits_a, once, thrice);
    product_b <= weigh(digits_b, once, thrice);
    product_r <= weigh(digits_r, once, thrice);
  end

endmodule
