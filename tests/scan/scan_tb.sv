// Scan shift check

`timescale 1ns/1ps

module scan_tb;

  import scan_chains_pkg::*;

  localparam real PERIOD = 10.0;
  localparam int PATTERN_BITS = 512;
  localparam int CYCLES = MAX_LENGTH + PATTERN_BITS;
  localparam int PROGRESS_CYCLES = 256;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic        pattern [CHAINS][CYCLES];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];

  // Shift with both resets inactive and every functional input low
  rxbf dut (
    .core_clk       (scan_clk),
    .cfg_clk        (scan_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .fe_valid       (1'b0),
    .fe_first       (1'b0),
    .fe_data        (384'b0),
    .seq_start      (1'b0),
    .seq_depth      (14'b0),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     (16'b0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      (32'b0),
    .axi_wstrb      (4'b0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     (16'b0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .cas_in_valid   (1'b0),
    .cas_in_line    (3'b0),
    .cas_in_ref     (32'b0),
    .cas_in_null_a  (32'b0),
    .cas_in_null_b  (32'b0),
    .cas_out_valid  (),
    .cas_out_line   (),
    .cas_out_ref    (),
    .cas_out_null_a (),
    .cas_out_null_b (),
    .env_valid      (),
    .env_line       (),
    .env_data       (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) scan_clk = !scan_clk;

  // Draw a different pattern for each chain, so that a chain that ends at another's output fails
  initial begin
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // Offer bit k before rising edge k, and expect it at scan_out after edge k + LENGTH - 1
  initial begin
    int failed;

    foreach (checked[chain]) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    $display("scan: shifting %0d cycles at %0.1f ns through %0d chains", CYCLES, PERIOD, CHAINS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;

        bit_index = cycle - LENGTH[chain] + 1;
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) first_wrong[chain] = bit_index;
            wrong[chain]++;
          end
        end
        if (cycle + 1 < CYCLES) scan_in[chain] = pattern[chain][cycle + 1];
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0) $display("scan: %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] == PATTERN_BITS) begin
        $display("scan: chain %0d PASS, %0d bits after %0d cycles%s", chain, checked[chain], LENGTH[chain],
                 INVERT[chain] ? ", inverted" : "");
      end else begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong, the first is bit %0d", chain, wrong[chain],
                 checked[chain], first_wrong[chain]);
        failed++;
      end
    end
    if (failed) begin
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
