// Envelope history register file

module rxbf_history (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [62:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [62:0] write_data
);

  logic [63:0] ram_read_data;

  // Leave the top bit of each word unwritten
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (ram_read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({1'b0, write_data}),
    .wmask_in  ({1'b0, {63{1'b1}}})
  );

  assign read_data = ram_read_data[62:0];

endmodule
