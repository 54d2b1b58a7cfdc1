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
  logic        weight_side;
  logic        serve;
  logic        serve_delay;
  logic        serve_weight;
  logic        serve_ram;
  logic        serve_out;
  logic        serve_select;
  logic        done;
  logic        delay_we_port;
  logic        weight_we_port;
  logic [4:1]  weight_write_due;
  logic        weight_host;
  logic [7:0]  host_entry;
  logic [4:0]  host_index;
  logic [31:0] host_word;

  // Take a new host request
  assign entry = tbl_req && !tbl_ack && !pending && !serve_ram && !serve_out && !serve_select
              && weight_write_due == '0;

  always_ff @(posedge clk) begin
    if (entry) begin
      host_entry <= tbl_entry;
    end
  end

  // Serve it in a cycle free of frame reads on its own port
  // A commit writes the delays in a cycle without a delay read and the weights five cycles later, the gap by which
  // every weight read follows its delay read, so each frame reads both halves of an entry before the commit or
  // both after it. A frame accepted before the request, or with it, keeps the old entry, so a commit holds until
  // that frame has issued its last delay read. A request withdrawn by a register reset is dropped.
  assign weight_side = !tbl_write && tbl_table > 3'd2;
  assign serve = pending && tbl_req && !hold && (weight_side ? !weight_issue : !read_issue);
  assign serve_delay = serve && !weight_side;
  assign serve_weight = serve && weight_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      hold <= 1'b0;
      serve_ram <= 1'b0;
      serve_out <= 1'b0;
      serve_select <= 1'b0;
    end else begin
      pending <= tbl_req && (entry || (pending && !serve));
      hold <= entry ? tbl_write && (frame_reading || frame_accept) : hold && frame_reading;
      serve_ram <= serve;
      serve_out <= serve_ram && !tbl_write;
      serve_select <= serve_out;
    end
  end

  // Acknowledge a commit once the delays are written, a read once selected
  // The weight write that follows cannot be stopped, so the commit is answered with the delay write. A core reset
  // keeps an acknowledge that the register side has not yet seen, because the commit behind it must not be
  // answered as failed.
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
      weight_ce <= weight_write_due[4];
    end else begin
      delay_ce <= read_issue || serve_delay;
      delay_we_port <= serve && tbl_write;
      weight_ce <= weight_issue || serve_weight || weight_write_due[4];
    end
  end

  assign weight_host = serve_weight || weight_write_due[4];

  always_ff @(posedge clk) begin
    delay_addr <= serve_delay ? host_entry : read_entry;
    weight_addr <= weight_host ? host_entry : weight_entry;
  end

  // Drop a commit that meets the start of a core reset
  // This keeps the delay write and its acknowledge together, as a reset also stops the acknowledge.
  assign delay_we = delay_we_port && !rst;

  // Write the weights five cycles after the delays
  // These stages have no reset, so that a commit whose delays are written also writes its weights through a
  // core or register reset. They take zeros while a core reset lasts and are clear from its fifth cycle on.
  always_ff @(posedge clk) begin
    weight_write_due <= {weight_write_due[3:1], delay_we};
    weight_we_port <= weight_write_due[4];
  end

  assign weight_we = weight_we_port;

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
