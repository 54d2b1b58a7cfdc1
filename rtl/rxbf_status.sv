// Status and drop counter

module rxbf_status (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        window_error,
  input  logic        cascade_error,
  input  logic        spacing_error,
  input  logic        clip_low,
  input  logic        clip_high,
  input  logic        start_dropped,
  input  logic [4:0]  status_clear,
  input  logic        drops_clear,
  output logic [4:0]  status,
  output logic [15:0] drops
);

  logic [4:0] status_clear_seen;
  logic       drops_clear_seen;
  logic [4:0] status_clear_now;
  logic       drops_clear_now;
  logic [4:0] events;

  // Act on the first core cycle of each clear
  // A clear from the register side lasts two core cycles. Taking it once keeps an event that arrives in the
  // first of them, where the set wins, from being cleared in the second.
  assign status_clear_now = status_clear & ~status_clear_seen;
  assign drops_clear_now = drops_clear && !drops_clear_seen;

  assign events = {clip_high, clip_low, spacing_error, cascade_error, window_error};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_clear_seen <= '0;
      drops_clear_seen <= 1'b0;
      status <= '0;
      drops <= '0;
    end else begin
      status_clear_seen <= status_clear;
      drops_clear_seen <= drops_clear;

      // Keep the sticky bits
      status <= (status & ~status_clear_now) | events;

      // Count dropped starts up to the top
      if (drops_clear_now) begin
        drops <= '0;
      end else if (start_dropped && !(&drops)) begin
        drops <= drops + 16'd1;
      end
    end
  end

endmodule
