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
  input  logic                  lane_write,
  input  logic [7:0]            lane_write_address,
  output logic [13:0]           step,
  output logic [13:0]           depth,
  output logic [13:0]           low,
  output logic [14:0]           high,
  output logic                  read,
  output logic [GROUP_BITS-1:0] group,
  output logic                  write,
  output logic [7:0]            write_address,
  input  logic [3:0]            lane_window_error,
  output logic                  window_error,
  input  logic [3:0][23:0]      product_a,
  input  logic [3:0][23:0]      product_b,
  input  logic [3:0][23:0]      product_r,
  output logic [25:0]           sum_a,
  output logic [25:0]           sum_b,
  output logic [25:0]           sum_r
);

  logic [25:0] total_a;
  logic [25:0] total_b;
  logic [25:0] total_r;

  // Take the frame values near the lanes
  always_ff @(posedge clk) begin
    if (frame_load) begin
      step <= frame_step;
      depth <= frame_depth;
      low <= frame_low;
      high <= frame_high;
    end
  end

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
  always_comb begin
    total_a = '0;
    total_b = '0;
    total_r = '0;
    for (int lane = 0; lane < 4; lane++) begin
      total_a = total_a + 26'($signed(product_a[lane]));
      total_b = total_b + 26'($signed(product_b[lane]));
      total_r = total_r + 26'($signed(product_r[lane]));
    end
  end

  always_ff @(posedge clk) begin
    sum_a <= total_a;
    sum_b <= total_b;
    sum_r <= total_r;
  end

endmodule
