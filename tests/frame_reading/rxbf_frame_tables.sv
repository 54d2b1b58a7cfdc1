// Frame control and table ports

module rxbf_frame_tables (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_rst,
  input  logic         seq_start,
  input  logic [13:0]  seq_depth,
  input  logic         imaging_enable,
  input  logic         first_slice,
  input  logic         envelope_enable,
  input  logic [3:0]   env_shift,
  input  logic [7:0]   env_fraction,
  input  logic [31:0]  hilbert,
  input  logic [223:0] zone_start,
  input  logic         first_captured,
  input  logic [13:0]  number,
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [7:0]   tbl_entry,
  input  logic [2:0]   tbl_table,
  input  logic [1:0]   tbl_word,
  input  logic [383:0] delay_rd,
  input  logic [383:0] weight_rd,
  output logic         start_dropped,
  output logic         frame_accept,
  output logic         read_issue,
  output logic [7:0]   read_entry,
  output logic         weight_issue,
  output logic [7:0]   weight_entry,
  output logic         bank_read_ahead,
  output logic         lane_read,
  output logic         lane_group,
  output logic         frame_load,
  output logic [13:0]  frame_step,
  output logic [13:0]  frame_depth,
  output logic [13:0]  frame_low,
  output logic [14:0]  frame_high,
  output logic         sum_valid,
  output logic         sum_group,
  output logic         line_due_early,
  output logic [2:0]   line_early,
  output logic         word_first_slice,
  output logic         word_envelope,
  output logic [13:0]  word_depth,
  output logic [3:0]   word_shift,
  output logic [7:0]   word_fraction,
  output logic [31:0]  word_hilbert,
  output logic         tbl_ack,
  output logic [31:0]  tbl_rdata,
  output logic         delay_ce,
  output logic         delay_we,
  output logic [7:0]   delay_addr,
  output logic         weight_ce,
  output logic         weight_we,
  output logic [7:0]   weight_addr,
  output logic [383:0] delay_word,
  output logic [383:0] weight_word
);

  logic frame_reading;
  logic request;
  logic request_write;
  logic [7:0] request_entry;
  logic [2:0] request_table;
  logic [1:0] request_word;

  // Hold a request's fields while it stands
  // The register slave sets them at the edge where it raises the request and keeps them, and TABLE_ADDR, until
  // the request falls; the request may fall at any edge, as a register reset lowers it.
  always_ff @(posedge clk) begin
    request <= tbl_req;
    if (tbl_req && !request) begin
      request_write <= tbl_write;
      request_entry <= tbl_entry;
      request_table <= tbl_table;
      request_word <= tbl_word;
    end
  end

  rxbf_frame #(
    .LANES (16)
  ) u_frame (
    .clk              (clk),
    .rst              (rst),
    .cfg_rst          (cfg_rst),
    .seq_start        (seq_start),
    .seq_depth        (seq_depth),
    .imaging_enable   (imaging_enable),
    .first_slice      (first_slice),
    .envelope_enable  (envelope_enable),
    .env_shift        (env_shift),
    .env_fraction     (env_fraction),
    .hilbert          (hilbert),
    .zone_start       (zone_start),
    .first_captured   (first_captured),
    .number           (number),
    .start_dropped    (start_dropped),
    .frame_accept     (frame_accept),
    .frame_reading    (frame_reading),
    .read_issue       (read_issue),
    .read_entry       (read_entry),
    .weight_issue     (weight_issue),
    .weight_entry     (weight_entry),
    .bank_read_ahead  (bank_read_ahead),
    .lane_read        (lane_read),
    .lane_group       (lane_group),
    .frame_load       (frame_load),
    .frame_step       (frame_step),
    .frame_depth      (frame_depth),
    .frame_low        (frame_low),
    .frame_high       (frame_high),
    .sum_valid        (sum_valid),
    .sum_group        (sum_group),
    .line_due_early   (line_due_early),
    .line_early       (line_early),
    .word_first_slice (word_first_slice),
    .word_envelope    (word_envelope),
    .word_depth       (word_depth),
    .word_shift       (word_shift),
    .word_fraction    (word_fraction),
    .word_hilbert     (word_hilbert)
  );

  rxbf_table_ctrl u_table_ctrl (
    .clk           (clk),
    .rst           (rst),
    .read_issue    (read_issue),
    .read_entry    (read_entry),
    .weight_issue  (weight_issue),
    .weight_entry  (weight_entry),
    .frame_reading (frame_reading),
    .frame_accept  (frame_accept),
    .tbl_req       (request),
    .tbl_write     (request_write),
    .tbl_entry     (request_entry),
    .tbl_table     (request_table),
    .tbl_word      (request_word),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .delay_ce      (delay_ce),
    .delay_we      (delay_we),
    .delay_addr    (delay_addr),
    .weight_ce     (weight_ce),
    .weight_we     (weight_we),
    .weight_addr   (weight_addr),
    .delay_rd      (delay_rd),
    .weight_rd     (weight_rd),
    .delay_word    (delay_word),
    .weight_word   (weight_word)
  );

endmodule
