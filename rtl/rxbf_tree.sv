// Adder tree root and group accumulation

module rxbf_tree #(
  parameter int QUADS = 4,
  parameter int GROUP_BITS = 1
) (
  input  logic                  clk,
  input  logic [QUADS-1:0][23:0] quad_sum,
  input  logic                  sum_valid,
  input  logic [GROUP_BITS-1:0] sum_group,
  output logic [26:0]           line_sum
);

  localparam int HALF = QUADS / 2;

  // Add two words, the upper half chosen by the lower half's carry
  // Synthesis builds a plain sum of this width as one ripple chain, which misses the clock once placed.
  function automatic logic [26:0] add_split(input logic [26:0] left, input logic [26:0] right);
    logic [13:0] lower;
    logic [13:0] upper_plain;
    logic [13:0] upper_carried;
    lower = 14'(left[12:0]) + 14'(right[12:0]);
    upper_plain = left[26:13] + right[26:13];
    upper_carried = left[26:13] + right[26:13] + 14'd1;
    add_split = {lower[13] ? upper_carried : upper_plain, lower[12:0]};
  endfunction

  logic [24:0] west_total;
  logic [24:0] east_total;
  logic [24:0] west_half;
  logic [24:0] east_half;
  logic [25:0] west_wide;
  logic [25:0] east_wide;
  logic [25:0] meet_sum;
  logic [25:1] meet_carry;
  logic [25:0] root;
  logic [26:0] partial;
  logic [26:0] earlier_groups;
  logic [26:0] total;

  // Add the quads of each half
  always_comb begin
    west_total = '0;
    east_total = '0;
    for (int quad = 0; quad < HALF; quad++) begin
      west_total = west_total + 25'($signed(quad_sum[quad]));
      east_total = east_total + 25'($signed(quad_sum[quad + HALF]));
    end
  end

  always_ff @(posedge clk) begin
    west_half <= west_total;
    east_half <= east_total;
  end

  // Carry the half sums to the centre, where they meet as a sum word and a carry word
  // The half adder draws these registers to the point where both halves arrive, so the long wires stay in this
  // stage and the add after it is local.
  assign west_wide = 26'($signed(west_half));
  assign east_wide = 26'($signed(east_half));

  always_ff @(posedge clk) begin
    meet_sum <= west_wide ^ east_wide;
    meet_carry <= west_wide[24:0] & east_wide[24:0];
  end

  // Add the halves
  always_ff @(posedge clk) begin
    root <= 26'(add_split({1'b0, meet_sum}, {1'b0, meet_carry, 1'b0}));
  end

  // Add the earlier groups of the line
  assign earlier_groups = sum_group == '0 ? 27'd0 : partial;
  assign total = add_split(earlier_groups, 27'($signed(root)));

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      partial <= total;
    end
  end

  // Show the line sum in its due cycle only
  // It is zero in every other cycle, so the cascade adds it without a select.
  always_ff @(posedge clk) begin
    line_sum <= sum_valid && &sum_group ? total : 27'd0;
  end

endmodule
