// Envelope clock gate check

module rxbf_gate_check (
  input logic core_clk,
  input logic core_rst_n,
  input logic core_rst,
  input logic frame_accept,
  input logic envelope_enable,
  input logic gated_clk
);

  // The reset synchroniser and the envelope's last stages keep the gate open for a few cycles after a reset
  // release or an envelope deadline, so the idle stretch starts SETTLE cycles after both.
  localparam int SETTLE = 8;
  localparam int ENVELOPE_DEADLINE = 96;
  localparam int NEVER = 1 << 30;

  int cycle = 0;
  int release_cycle = NEVER;
  int envelope_start = -NEVER;
  bit port_high = 1'b0;
  bit idle_ending = 1'b0;
  bit reset_ending = 1'b0;
  bit in_failure = 1'b0;

  int ticks = 0;
  int ticks_seen = 0;
  int reset_ticks = 0;
  int idle_cycles = 0;
  int idle_ticks = 0;

  always @(posedge gated_clk) ticks++;

  // Judge the cycle that this edge ends
  // The values read here are those of the ending cycle, before the edge updates any register. The accepted start
  // is in frame cycle 1, so frame cycle 0 is the cycle before it.
  always @(posedge core_clk) begin
    if (!core_rst_n) release_cycle = NEVER;
    else if (!port_high) release_cycle = cycle;
    port_high = core_rst_n;

    if (frame_accept && envelope_enable) envelope_start = cycle - 1;

    idle_ending = cycle >= release_cycle + SETTLE && cycle >= envelope_start + ENVELOPE_DEADLINE + SETTLE;
    reset_ending = core_rst;
    cycle++;
  end

  // Count the ticks at the falling edge
  // A tick of the gated clock comes in the same time step as the core_clk edge, so it is read half a cycle later
  // and charged to the cycle that the edge ended.
  always @(negedge core_clk) begin
    int new_ticks;
    new_ticks = ticks - ticks_seen;
    ticks_seen = ticks;

    if (reset_ending) reset_ticks += new_ticks;

    if (!idle_ending) begin
      in_failure = 1'b0;
    end else begin
      idle_cycles++;
      idle_ticks += new_ticks;
      if (new_ticks > 0 && !in_failure) begin
        $display("ERROR gate check: the gated clock ticks with the envelope idle in cycle %0d (reset released in %0d, %s)",
                 cycle - 1, release_cycle,
                 envelope_start > -NEVER ? $sformatf("last envelope frame at %0d", envelope_start)
                                         : "no envelope frame since");
        in_failure = 1'b1;
      end
    end
  end

  final begin
    $display("GATE CHECK: %0d ticks, %0d in core reset, %0d in %0d idle cycles", ticks, reset_ticks, idle_ticks,
             idle_cycles);
  end

endmodule

bind rxbf rxbf_gate_check u_gate_check (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .core_rst        (core_rst),
  .frame_accept    (frame_accept),
  .envelope_enable (envelope_enable),
  .gated_clk       (u_envelope.gated_clk)
);
