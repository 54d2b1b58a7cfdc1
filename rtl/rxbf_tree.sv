// Adder tree root and group accumulation

module rxbf_tree #(
  parameter int QUADS = 4,
  parameter int GROUP_BITS = 1
) (
  input  logic                  clk,
  input  logic [QUADS-1:0][25:0] quad_sum,
  input  logic                  sum_valid,
  input  logic [GROUP_BITS-1:0] sum_group,
  output logic [28:0]           line_sum
);

  localparam int HALF = QUADS / 2;

  logic [26:0] west_total;
  logic [26:0] east_total;
  logic [26:0] west_half;
  logic [26:0] east_half;
  logic [26:0] west_centre;
  logic [26:0] east_centre;
  logic [28:0] earlier_groups;

  // Add the quads of each half
  always_comb begin
    west_total = '0;
    east_total = '0;
    for (int quad = 0; quad < HALF; quad++) begin
      west_total = west_total + 27'($signed(quad_sum[quad]));
      east_total = east_total + 27'($signed(quad_sum[quad + HALF]));
    end
  end

  always_ff @(posedge clk) begin
    west_half <= west_total;
    east_half <= east_total;
  end

  // Carry the half sums to the centre
  always_ff @(posedge clk) begin
    west_centre <= west_half;
    east_centre <= east_half;
  end

  // Add the halves and the earlier groups of the line
  assign earlier_groups = sum_group == '0 ? 29'd0 : line_sum;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      line_sum <= earlier_groups + 29'($signed(west_centre)) + 29'($signed(east_centre));
    end
  end

endmodule
