// Envelope and null subtraction

module rxbf_envelope #(
  parameter int LINES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [2:0]  word_line,
  input  logic [13:0] word_depth,
  input  logic [31:0] word_ref,
  input  logic [31:0] word_null_a,
  input  logic [31:0] word_null_b,
  input  logic [3:0]  word_shift,
  input  logic [15:0] word_fraction,
  input  logic [31:0] word_hilbert,
  output logic        env_valid,
  output logic [2:0]  env_line,
  output logic [15:0] env_data,
  output logic        clip_low,
  output logic        clip_high
);

  localparam int SUMS = 3;
  localparam logic [3:0] LAST_TAP = 4'd8;
  localparam logic [3:0] OWN_TAP = 4'd7;

  logic        gated_clk;
  logic        clock_enable;

  logic        frame_start;
  logic [3:0]  frame_depth;
  logic [31:0] frame_hilbert;
  logic [15:0] frame_fraction;
  logic [1:0]  lower_line;

  logic        history_write;
  logic [6:0]  write_address;
  logic [62:0] write_data;

  logic        address_active;
  logic        address_upper;
  logic [3:0]  address_tap;
  logic [3:0]  tap_offset;

  logic        read_active;
  logic [3:0]  read_tap;
  logic [2:0]  read_line;
  logic [7:0]  read_coefficient;
  logic [15:0] read_fraction;
  logic [6:0]  read_address;
  logic [62:0] read_data;

  logic        return_active;
  logic [3:0]  return_tap;
  logic [2:0]  return_line;
  logic [7:0]  return_coefficient;
  logic [15:0] return_fraction;
  logic        take_first;
  logic        take_centre;

  logic        difference_valid;
  logic        difference_first;
  logic        difference_last;
  logic [7:0]  coefficient;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic        total_valid;
  logic        absolute_valid;
  logic        magnitude_valid;
  logic        null_sum_valid;
  logic        null_scale_valid;

  logic [2:0]  result_line;
  logic [15:0] result_fraction;
  logic [23:0] magnitude [SUMS];
  logic [23:0] reference_sum;
  logic [23:0] null_a_magnitude;
  logic [23:0] null_b_magnitude;
  logic [23:0] reference_scaled;
  logic [28:0] null_low;
  logic [28:0] null_high;
  logic [28:0] null_b_low;
  logic [28:0] null_b_high;
  logic [34:0] envelope_full;
  logic [15:0] envelope_clipped;

  function automatic logic [20:0] scale(input logic [31:0] sum, input logic [3:0] shift);
    logic [31:0] shifted;
    shifted = 32'($signed(sum) >>> shift);
    if (shifted[31:20] == {12{shifted[31]}}) begin
      return shifted[20:0];
    end
    return {shifted[31], {20{!shifted[31]}}};
  endfunction

  // Gate the clock
  // The gate stays open while the core reset is asserted so that the output registers clear, and closes once
  // the last stage has drained. All valid bits live in ungated registers, so a value left in a gated register
  // by scan or by a disabled slice never reaches env_valid.
  assign clock_enable = core_rst || word_valid || history_write || address_active || read_active || return_active
                     || difference_valid || product_valid || total_valid || absolute_valid || magnitude_valid
                     || null_sum_valid || null_scale_valid;

  rxbf_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Scale each sum and write it to the history
  always_ff @(posedge gated_clk) begin
    write_address <= {word_line, word_depth[3:0]};
    write_data <= {scale(word_null_b, word_shift), scale(word_null_a, word_shift), scale(word_ref, word_shift)};
  end

  // Clock the history from the free clock
  // The register file's own enables gate its accesses, so the envelope's clock gate adds nothing there, and
  // the free clock lets the register file sit on the SRAMs' early clock branch like every other macro.
  rxbf_history u_history (
    .clk           (core_clk),
    .read_enable   (read_active),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (history_write),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Keep the frame settings from the word of line 0
  // With four lines only one line computes, and its word can be the frame's last, so that line's word starts the
  // frame instead and its own tap is still read after it is written. The reads then end by the next frame's
  // first history write, which goes to line 0 and never to the line being read.
  if (LINES == 8) begin : g_line_pair
    assign frame_start = word_valid && word_line == 3'd0;
  end else begin : g_single_line
    assign frame_start = word_valid && word_line == {1'b0, 2'd0 - word_depth[1:0]};
  end

  always_ff @(posedge gated_clk) begin
    if (frame_start) begin
      frame_depth <= word_depth[3:0];
      frame_hilbert <= word_hilbert;
      frame_fraction <= word_fraction;
    end
  end

  assign lower_line = 2'd0 - frame_depth[1:0];

  // Step through nine taps of the lower and then the upper line
  // The reads take frame cycles 24 to 41. The frame's own word (offset 0) is read after its line is written,
  // and the next frame writes nothing before cycle 44. Each pair reads its older tap first and the centre last.
  // Each tap takes its line, coefficient and fraction along with its address, because at four lines the next
  // frame's start can reload the frame registers in the cycle of the last address, while taps still return.
  always_comb begin
    case (address_tap)
      4'd0: tap_offset = 4'd8;
      4'd1: tap_offset = 4'd6;
      4'd2: tap_offset = 4'd10;
      4'd3: tap_offset = 4'd4;
      4'd4: tap_offset = 4'd12;
      4'd5: tap_offset = 4'd2;
      4'd6: tap_offset = 4'd14;
      4'd7: tap_offset = 4'd0;
      default: tap_offset = 4'd7;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    read_address <= {address_upper, lower_line, frame_depth - tap_offset};
    read_tap <= address_tap;
    read_line <= {address_upper, lower_line};
    read_coefficient <= frame_hilbert[8*address_tap[2:1] +: 8];
    read_fraction <= frame_fraction;
    return_tap <= read_tap;
    return_line <= read_line;
    return_coefficient <= read_coefficient;
    return_fraction <= read_fraction;
  end

  // Route each returned tap
  assign take_first = return_active && !return_tap[0] && return_tap != LAST_TAP;
  assign take_centre = return_active && return_tap == LAST_TAP;

  always_ff @(posedge gated_clk) begin
    coefficient <= return_coefficient;
    difference_first <= return_tap == 4'd1;
    difference_last <= return_tap == OWN_TAP;
    product_first <= difference_first;
    product_last <= difference_last;
  end

  // Tag the line when its last pair is read
  always_ff @(posedge gated_clk) begin
    if (return_active && return_tap == OWN_TAP) begin
      result_line <= return_line;
      result_fraction <= return_fraction;
    end
  end

  // Run the ungated control
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      history_write <= 1'b0;
      address_active <= 1'b0;
      address_upper <= 1'b0;
      address_tap <= '0;
      read_active <= 1'b0;
      return_active <= 1'b0;
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      absolute_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      null_sum_valid <= 1'b0;
      null_scale_valid <= 1'b0;
      env_valid <= 1'b0;
    end else begin
      history_write <= word_valid;

      if (frame_start) begin
        address_active <= 1'b1;
        address_upper <= 1'b0;
        address_tap <= '0;
      end else if (address_active && address_tap == LAST_TAP) begin
        address_active <= !address_upper && LINES == 8;
        address_upper <= 1'b1;
        address_tap <= '0;
      end else if (address_active) begin
        address_tap <= address_tap + 4'd1;
      end

      read_active <= address_active;
      return_active <= read_active;
      difference_valid <= return_active && return_tap[0];
      product_valid <= difference_valid;
      total_valid <= product_valid && product_last;
      absolute_valid <= total_valid;
      magnitude_valid <= absolute_valid;
      null_sum_valid <= magnitude_valid;
      null_scale_valid <= null_sum_valid;
      env_valid <= null_scale_valid;
    end
  end

  // Form the three magnitudes
  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    rxbf_env_magnitude u_magnitude (
      .clk         (gated_clk),
      .sample      (read_data[21*sum +: 21]),
      .take_first  (take_first),
      .take_centre (take_centre),
      .coefficient (coefficient),
      .accumulate  (product_valid),
      .restart     (product_first),
      .magnitude   (magnitude[sum])
    );
  end

  // Scale the null magnitudes
  // Each fraction is split into two nibbles so that each product fits a stage. null_low and null_high hold
  // null A's products, null_b_low and null_b_high null B's.
  always_ff @(posedge gated_clk) begin
    reference_sum <= magnitude[0];
    null_a_magnitude <= magnitude[1];
    null_b_magnitude <= magnitude[2];
    reference_scaled <= reference_sum;
    null_low <= 29'(null_a_magnitude) * 29'(result_fraction[3:0]);
    null_high <= 29'(null_a_magnitude) * 29'(result_fraction[7:4]);
    null_b_low <= 29'(null_b_magnitude) * 29'(result_fraction[11:8]);
    null_b_high <= 29'(null_b_magnitude) * 29'(result_fraction[15:12]);
  end

  // Subtract and clip
  // Adding 255 below the reference lets one adder give the reference less the floor of the scaled nulls.
  assign envelope_full = 35'({reference_scaled, 8'hFF}) - 35'({null_high, 4'h0}) - 35'(null_low)
                       - 35'({null_b_high, 4'h0}) - 35'(null_b_low);

  always_comb begin
    if (envelope_full[34]) begin
      envelope_clipped = '0;
    end else if (|envelope_full[33:24]) begin
      envelope_clipped = '1;
    end else begin
      envelope_clipped = envelope_full[23:8];
    end
  end

  // Register the clip conditions beside the subtract
  // They run on the free clock, like the valid bits, so that each is 1 only in the cycle in which env_valid
  // presents its result and a clip never stays set while the gate is closed.
  always_ff @(posedge core_clk) begin
    clip_low <= null_scale_valid && envelope_full[34];
    clip_high <= null_scale_valid && !envelope_full[34] && |envelope_full[33:24];
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      env_line <= '0;
      env_data <= '0;
    end else if (null_scale_valid) begin
      env_line <= result_line;
      env_data <= envelope_clipped;
    end
  end

endmodule
