// Reset synchroniser

module rxbf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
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

  assign rst = !release_sync;

endmodule
