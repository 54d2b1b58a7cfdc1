// Four-lane group

module rxbf_quad #(
  parameter int GROUP_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  frame_load,
  input  logic [13:0]           frame_step,
  input  logic [13:0]           frame_depth,
  input  logic [13:0]           frame_low,
  input  logic [14:0]           frame_high,
  input  logic                  lane_read,
  input  logic [GROUP_BITS-1:0] lane_group,
  input  logic                  fe_valid,
  input  logic                  fe_first,
  input  logic                  spaced,
  input  logic                  seen_first,
  input  logic                  lane_write,
  input  logic [7:0]            lane_write_address,
  output logic [13:0]           step,
  output logic [13:0]           depth,
  output logic [13:0]           low,
  output logic [14:0]           high,
  output logic                  read,
  output logic [GROUP_BITS-1:0] group,
  output logic                  capture,
  output logic                  write,
  output logic [7:0]            write_address,
  input  logic [3:0]            lane_window_error,
  output logic                  window_error,
  input  logic [3:0][21:0]      product_a,
  input  logic [3:0][21:0]      product_b,
  input  logic [3:0][21:0]      product_r,
  output logic [23:0]           sum_a,
  output logic [23:0]           sum_b,
  output logic [23:0]           sum_r
);

  logic valid_port;
  logic first_port;

  // Add the four products of a tree
  // The products are reduced to a sum and a carry word, and the carry runs through the lowest byte only: each
  // higher byte is formed both ways and chosen by the carry below it. Synthesis builds a plain sum here as one
  // ripple chain, which the wires from four lanes push past the clock.
  function automatic logic [23:0] add_four(input logic [3:0][21:0] products);
    logic [23:0] wide [4];
    logic [23:0] first_sum;
    logic [23:0] first_carry;
    logic [23:0] second_sum;
    logic [23:0] second_carry;
    logic [8:0]  lower;
    logic [8:0]  middle_plain;
    logic [8:0]  middle_carried;
    logic [8:0]  middle;
    logic [7:0]  upper_plain;
    logic [7:0]  upper_carried;
    for (int lane = 0; lane < 4; lane++) begin
      wide[lane] = 24'($signed(products[lane]));
    end
    first_sum = wide[0] ^ wide[1] ^ wide[2];
    first_carry = ((wide[0] & wide[1]) | (wide[0] & wide[2]) | (wide[1] & wide[2])) << 1;
    second_sum = first_sum ^ first_carry ^ wide[3];
    second_carry = ((first_sum & first_carry) | (first_sum & wide[3]) | (first_carry & wide[3])) << 1;
    lower = 9'(second_sum[7:0]) + 9'(second_carry[7:0]);
    middle_plain = 9'(second_sum[15:8]) + 9'(second_carry[15:8]);
    middle_carried = 9'(second_sum[15:8]) + 9'(second_carry[15:8]) + 9'd1;
    middle = lower[8] ? middle_carried : middle_plain;
    upper_plain = second_sum[23:16] + second_carry[23:16];
    upper_carried = second_sum[23:16] + second_carry[23:16] + 8'd1;
    add_four = {middle[8] ? upper_carried : upper_plain, middle[7:0], lower[7:0]};
  endfunction

  // Take the frame values near the lanes
  always_ff @(posedge clk) begin
    if (frame_load) begin
      step <= frame_step;
      depth <= frame_depth;
      low <= frame_low;
      high <= frame_high;
    end
  end

  // Register the front-end strobes beside the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_port <= 1'b0;
    end else begin
      valid_port <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_port <= fe_first;
  end

  // Decide the lanes' capture as the capture unit does
  // Each quad has its own copy of the port registers, so the capture strobe spreads over four lanes only.
  assign capture = valid_port && spaced && (first_port || seen_first);

  // Carry the bank strobes to the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      read <= 1'b0;
      write <= 1'b0;
      window_error <= 1'b0;
    end else begin
      read <= lane_read;
      write <= lane_write;
      window_error <= |lane_window_error;
    end
  end

  always_ff @(posedge clk) begin
    group <= lane_group;
    write_address <= lane_write_address;
  end

  // Add the four products of each tree
  always_ff @(posedge clk) begin
    sum_a <= add_four(product_a);
    sum_b <= add_four(product_b);
    sum_r <= add_four(product_r);
  end

endmodule
