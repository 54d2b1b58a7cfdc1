// Hilbert magnitude of one sum

module rxbf_env_magnitude (
  input  logic        clk,
  input  logic [20:0] sample,
  input  logic        take_first,
  input  logic        take_centre,
  input  logic [7:0]  coefficient,
  input  logic        accumulate,
  input  logic        restart,
  output logic [23:0] magnitude
);

  logic signed [20:0] first;
  logic        [20:0] centre;
  logic signed [21:0] difference;
  logic signed [28:0] product;
  logic signed [30:0] total;
  logic signed [23:0] quadrature;
  logic signed [24:0] centre_wide;
  logic signed [24:0] quadrature_wide;
  logic signed [24:0] centre_minus;
  logic signed [24:0] centre_plus;
  logic        [22:0] quadrature_size;
  logic               centre_larger;
  logic        [22:0] larger;
  logic        [22:0] smaller;
  logic        [26:0] magnitude_sum;

  // Hold the first tap of a pair and the centre size
  always_ff @(posedge clk) begin
    if (take_first) begin
      first <= $signed(sample);
    end
    if (take_centre) begin
      centre <= sample[20] ? 21'(-$signed(sample)) : sample;
    end
  end

  // Multiply one pair and accumulate four
  always_ff @(posedge clk) begin
    difference <= 22'(first) - 22'($signed(sample));
    product <= 29'(difference) * 29'($signed(coefficient));
    if (accumulate) begin
      total <= restart ? 31'(product) : total + 31'(product);
    end
  end

  // Take the size of Q and compare it with I
  assign quadrature = total[30:7];
  assign centre_wide = $signed({4'd0, centre});
  assign quadrature_wide = 25'(quadrature);
  assign centre_minus = centre_wide - quadrature_wide;
  assign centre_plus = centre_wide + quadrature_wide;

  always_ff @(posedge clk) begin
    quadrature_size <= quadrature[23] ? 23'(-quadrature) : quadrature[22:0];
    centre_larger <= !centre_minus[24] && !centre_plus[24];
  end

  // Add three eighths of the smaller size
  // Eight times the larger size joins the sum before the shift, so one adder gives the exact floor.
  assign larger = centre_larger ? 23'(centre) : quadrature_size;
  assign smaller = centre_larger ? quadrature_size : 23'(centre);
  assign magnitude_sum = {1'b0, larger, 3'b000} + {3'b000, smaller, 1'b0} + {4'b0000, smaller};

  always_ff @(posedge clk) begin
    magnitude <= magnitude_sum[26:3];
  end

endmodule
