// Table write data steadiness
//
// The constraints drop the hold check from the staging register to the tables' write data, on the ground
// that the staging register stands still for at least one core cycle on both sides of every table write
// edge. This checker, bound into the RTL beside the testbench, asserts that in every run. It samples the
// staging register and the write enables at each falling core_clk edge, half a cycle clear of the rising
// edges of both clocks, and compares the staging register at the falling edges one cycle before and one
// cycle after each write edge.

module rxbf_stage_hold (
  input logic         core_clk,
  input logic [767:0] tbl_stage,
  input logic         delay_we,
  input logic         weight_we
);

  logic [767:0] stage_before [3];
  logic         write_before [3];
  int           samples = 0;
  int           writes = 0;
  int           changes = 0;

  // At falling edge n the arrays hold samples n-3 to n-1 and tbl_stage is sample n. A write enable seen at
  // sample n-2 is taken at the rising edge between samples n-2 and n-1, so samples n-3 to n span one and a
  // half cycles on each side of that edge, and any change at the rising edge before or after it shows.
  always @(negedge core_clk) begin
    if (samples >= 3 && write_before[1]) begin
      writes++;
      if (stage_before[0] !== stage_before[1] || stage_before[1] !== stage_before[2]
          || stage_before[2] !== tbl_stage) begin
        changes++;
        $display("ERROR stage hold: the staging register changed within one core cycle of a table write at %0t",
                 $time);
      end
    end
    stage_before[0] <= stage_before[1];
    stage_before[1] <= stage_before[2];
    stage_before[2] <= tbl_stage;
    write_before[0] <= write_before[1];
    write_before[1] <= write_before[2];
    write_before[2] <= delay_we || weight_we;
    samples++;
  end

  final begin
    $display("STAGE HOLD: %0d table writes checked, %0d with a staging change", writes, changes);
  end

endmodule

bind rxbf rxbf_stage_hold u_stage_hold (
  .core_clk  (core_clk),
  .tbl_stage (tbl_stage),
  .delay_we  (delay_we),
  .weight_we (weight_we)
);
