// Reset synchroniser

module rxbf_reset_sync #(
  parameter int LEAD = 0
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_early,
  output logic rst
);

  logic release_meta;
  logic release_sync;

  // Pass both edges of the reset through two flops
  // The flops have no asynchronous clear, because no ASAP7 scan flop has one, so the clock must run while the
  // reset port is low.
  always_ff @(posedge clk) begin
    release_meta <= rst_n_async;
    release_sync <= release_meta;
  end

  assign rst_early = !release_sync;

  // Delay the reset behind its early copy
  // A reader in a slower clock that must act before the domain is reset takes the early copy, LEAD cycles ahead.
  if (LEAD == 0) begin : direct
    assign rst = rst_early;
  end else begin : delayed
    logic [LEAD-1:0] release_delay;

    always_ff @(posedge clk) begin
      release_delay[0] <= release_sync;
      for (int stage = 1; stage < LEAD; stage++) begin
        release_delay[stage] <= release_delay[stage - 1];
      end
    end

    assign rst = !release_delay[LEAD-1];
  end

endmodule
