// Table ports and host access

module rxbf_table_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         read_issue,
  input  logic [7:0]   read_entry,
  input  logic         weight_issue,
  input  logic [7:0]   weight_entry,
  input  logic         frame_reading,
  input  logic         frame_accept,
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [7:0]   tbl_entry,
  input  logic [2:0]   tbl_table,
  input  logic [1:0]   tbl_word,
  output logic         tbl_ack,
  output logic [31:0]  tbl_rdata,
  output logic         delay_ce,
  output logic         delay_we,
  output logic [7:0]   delay_addr,
  output logic         weight_ce,
  output logic         weight_we,
  output logic [7:0]   weight_addr,
  input  logic [383:0] delay_rd,
  input  logic [383:0] weight_rd,
  output logic [383:0] delay_word,
  output logic [383:0] weight_word
);

  logic        pending;
  logic        hold;
  logic        entry;
  logic        serve;
  logic        serve_ram;
  logic        serve_out;
  logic        serve_select;
  logic        done;
  logic        delay_we_port;
  logic        weight_we_port;
  logic [4:0]  host_index;
  logic [31:0] host_word;

  // Take a new host request
  assign entry = tbl_req && !tbl_ack && !pending && !serve_ram && !serve_out && !serve_select;

  // Serve it in a cycle free of frame reads
  // A frame accepted before the request, or with it, keeps the old entry, so the request holds until that frame
  // has issued its last weight read. A frame accepted later may see either entry and does not hold it.
  // A request withdrawn by a register reset is dropped, so it never writes the reset entry.
  assign serve = pending && tbl_req && !hold && !read_issue && !weight_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      hold <= 1'b0;
      serve_ram <= 1'b0;
      serve_out <= 1'b0;
      serve_select <= 1'b0;
    end else begin
      pending <= tbl_req && (entry || (pending && !serve));
      hold <= entry ? frame_reading || frame_accept : hold && frame_reading && !frame_accept;
      serve_ram <= serve;
      serve_out <= serve_ram && !tbl_write;
      serve_select <= serve_out;
    end
  end

  // Acknowledge a commit once written, a read once selected
  // A core reset keeps an acknowledge that the register side has not yet seen. The commit behind it has
  // already written the tables, and it must not be answered as failed.
  assign done = (serve_ram && tbl_write) || serve_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_ack <= tbl_ack && tbl_req;
    end else if (tbl_ack) begin
      tbl_ack <= tbl_req;
    end else begin
      tbl_ack <= done && tbl_req;
    end
  end

  // Register the table inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_ce <= 1'b0;
      delay_we_port <= 1'b0;
      weight_ce <= 1'b0;
      weight_we_port <= 1'b0;
    end else begin
      delay_ce <= read_issue || serve;
      delay_we_port <= serve && tbl_write;
      weight_ce <= weight_issue || serve;
      weight_we_port <= serve && tbl_write;
    end
  end

  always_ff @(posedge clk) begin
    delay_addr <= serve ? tbl_entry : read_entry;
    weight_addr <= serve ? tbl_entry : weight_entry;
  end

  // Drop a commit that meets the start of a core reset
  // This keeps the write and its acknowledge together, as a reset also stops the acknowledge.
  assign delay_we = delay_we_port && !rst;
  assign weight_we = weight_we_port && !rst;

  // Register the table words
  always_ff @(posedge clk) begin
    delay_word <= delay_rd;
    weight_word <= weight_rd;
  end

  // Select the host word
  assign host_index = {tbl_table, tbl_word};

  always_comb begin
    host_word = '0;
    for (int w = 0; w < 12; w++) begin
      if (host_index == 5'(w)) begin
        host_word = delay_word[32*w +: 32];
      end
      if (host_index == 5'(w + 12)) begin
        host_word = weight_word[32*w +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve_select) begin
      tbl_rdata <= host_word;
    end
  end

endmodule
