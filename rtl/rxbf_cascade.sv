// Cascade from west to east

module rxbf_cascade (
  input  logic        clk,
  input  logic        rst,
  input  logic        first_slice,
  input  logic        cas_in_valid,
  input  logic [2:0]  cas_in_line,
  input  logic [31:0] cas_in_ref,
  input  logic [31:0] cas_in_null_a,
  input  logic [31:0] cas_in_null_b,
  input  logic        line_due_early,
  input  logic [2:0]  line_early,
  input  logic [26:0] line_ref,
  input  logic [26:0] line_null_a,
  input  logic [26:0] line_null_b,
  input  logic        word_first_slice,
  input  logic        word_envelope,
  output logic        cas_out_valid,
  output logic [2:0]  cas_out_line,
  output logic [31:0] cas_out_ref,
  output logic [31:0] cas_out_null_a,
  output logic [31:0] cas_out_null_b,
  output logic        word_valid,
  output logic        cascade_error
);

  logic        west_valid;
  logic [2:0]  west_line;
  logic [31:0] west_ref;
  logic [31:0] west_null_a;
  logic [31:0] west_null_b;
  logic        centre_valid;
  logic [2:0]  centre_line;
  logic [31:0] centre_ref;
  logic [31:0] centre_null_a;
  logic [31:0] centre_null_b;
  logic        due_ahead;
  logic [2:0]  line_ahead;
  logic        line_due;
  logic [2:0]  line;
  logic        ignore_west;
  logic        sum_valid;
  logic        sum_word;
  logic [2:0]  sum_line;
  logic [31:0] sum_ref;
  logic [31:0] sum_null_a;
  logic [31:0] sum_null_b;

  // Register the west edge
  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= cas_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_line <= cas_in_line;
    west_ref <= cas_in_ref;
    west_null_a <= cas_in_null_a;
    west_null_b <= cas_in_null_b;
  end

  // Follow the due cycles of the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      due_ahead <= 1'b0;
      line_due <= 1'b0;
    end else begin
      due_ahead <= line_due_early;
      line_due <= due_ahead;
    end
  end

  always_ff @(posedge clk) begin
    line_ahead <= line_early;
    line <= line_ahead;
  end

  // Carry the word to the centre, cleared in the first slice
  // A word that meets a due cycle follows the frame's own setting, any other word the current one.
  assign ignore_west = due_ahead ? word_first_slice : first_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= west_valid && !ignore_west;
    end
  end

  always_ff @(posedge clk) begin
    centre_line <= ignore_west ? 3'd0 : west_line;
    centre_ref <= ignore_west ? 32'd0 : west_ref;
    centre_null_a <= ignore_west ? 32'd0 : west_null_a;
    centre_null_b <= ignore_west ? 32'd0 : west_null_b;
  end

  // Add the local line sums, which are zero outside due cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_word <= 1'b0;
      cascade_error <= 1'b0;
    end else begin
      sum_valid <= line_due || centre_valid;
      sum_word <= line_due && word_envelope;
      cascade_error <= line_due && !word_first_slice && (!centre_valid || centre_line != line);
    end
  end

  always_ff @(posedge clk) begin
    sum_line <= line_due ? line : centre_line;
    sum_ref <= centre_ref + 32'($signed(line_ref));
    sum_null_a <= centre_null_a + 32'($signed(line_null_a));
    sum_null_b <= centre_null_b + 32'($signed(line_null_b));
  end

  // Register the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      cas_out_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      cas_out_valid <= sum_valid;
      word_valid <= sum_word;
    end
  end

  always_ff @(posedge clk) begin
    cas_out_line <= sum_line;
    cas_out_ref <= sum_ref;
    cas_out_null_a <= sum_null_a;
    cas_out_null_b <= sum_null_b;
  end

endmodule
