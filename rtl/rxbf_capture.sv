// Sample capture and bank writes

module rxbf_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        fe_valid,
  input  logic        fe_first,
  input  logic        bank_read_ahead,
  output logic        spaced,
  output logic        seen_first,
  output logic        first_captured,
  output logic [13:0] number,
  output logic        spacing_error,
  output logic        write_enable,
  output logic [7:0]  write_address
);

  localparam logic [4:0] SPACING = 5'd21;

  logic       valid_port;
  logic       first_port;
  logic       capture;
  logic [4:0] since_capture;
  logic       pending;
  logic       next_group;
  logic       write_group;
  logic [6:0] write_word;
  logic       issue;

  // Register the strobes at the port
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

  // Decide the capture
  assign capture = valid_port && spaced && (first_port || seen_first);
  assign spacing_error = valid_port && !spaced;
  assign first_captured = seen_first || (capture && first_port);

  // Count cycles since the last capture
  // The spacing flag is a register of its own, because each quad decides its lanes' capture from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      since_capture <= SPACING;
      spaced <= 1'b1;
    end else if (capture) begin
      since_capture <= 5'd1;
      spaced <= 1'b0;
    end else if (!spaced) begin
      since_capture <= since_capture + 5'd1;
      spaced <= since_capture == SPACING - 5'd1;
    end
  end

  // Number the samples
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_first <= 1'b0;
      number <= '0;
    end else if (capture) begin
      seen_first <= 1'b1;
      number <= first_port ? 14'd0 : number + 14'd1;
    end
  end

  // Schedule both groups of the new word
  // A write reaches the bank three cycles after it is issued, so a bank read three cycles ahead blocks it.
  // Frames read the banks at most 16 cycles in any 21, which leaves each sample at least three free cycles
  // for its two writes before the next capture replaces it.
  assign issue = pending && !bank_read_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      next_group <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= issue && !capture;
      if (capture) begin
        pending <= !first_port;
        next_group <= 1'b0;
      end else if (issue) begin
        pending <= !next_group;
        next_group <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      write_word <= number[6:0];
    end
    if (issue) begin
      write_group <= next_group;
    end
  end

  assign write_address = {write_group, write_word};

endmodule
