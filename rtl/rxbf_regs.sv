// Register interface

module rxbf_regs (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         core_rst,
  input  logic         core_rst_early,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         imaging_enable,
  output logic         first_slice,
  output logic         envelope_enable,
  output logic [3:0]   env_shift,
  output logic [16:0]  env_fraction,
  output logic [31:0]  hilbert,
  output logic [223:0] zone_start,

  output logic         tbl_req,
  output logic         tbl_write,
  output logic [7:0]   tbl_entry,
  output logic [2:0]   tbl_table,
  output logic [1:0]   tbl_word,
  output logic [767:0] tbl_stage,
  input  logic         tbl_ack,
  input  logic [31:0]  tbl_rdata,

  input  logic [4:0]   status,
  input  logic [15:0]  drops,
  output logic [4:0]   status_clear,
  output logic         drops_clear
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4246;
  localparam logic [16:0] FRACTION_RESET = 17'h00080;
  localparam logic [31:0] HILBERT_RESET = 32'h0C10_1B51;

  // Word addresses (byte address bits 15..2)
  localparam logic [13:0] WORD_ID = 14'h000;
  localparam logic [13:0] WORD_CTRL = 14'h001;
  localparam logic [13:0] WORD_STATUS = 14'h002;
  localparam logic [13:0] WORD_DROPS = 14'h003;
  localparam logic [13:0] WORD_ENV_SHIFT = 14'h004;
  localparam logic [13:0] WORD_ENV_FRACTION = 14'h005;
  localparam logic [13:0] WORD_HILBERT = 14'h006;
  localparam logic [13:0] WORD_TABLE_ADDR = 14'h007;
  localparam logic [13:0] WORD_TABLE_COMMIT = 14'h008;
  localparam logic [9:0]  ZONE_BASE = 10'h001;
  localparam logic [7:0]  TABLE_BASE = 8'h01;
  localparam int          ZONES = 16;
  localparam int          TABLES = 6;

  logic [13:0] offered_write_word;
  logic [13:0] offered_read_word;
  logic        offered_write_commit;
  logic        offered_write_core;
  logic        offered_write_entry;
  logic        offered_read_table;
  logic        offered_read_core;

  logic [13:0] write_word;
  logic [13:0] read_word;
  logic        write_to_commit;
  logic        read_to_table;

  logic        write_ready;
  logic        read_ready;
  logic        write_grant;
  logic        read_grant;
  logic        write_fire;
  logic        read_fire;
  logic        table_busy;
  logic        core_held;
  logic        table_read_held;
  logic        table_done;
  logic        table_abort;

  logic        bvalid;
  logic        rvalid;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_data;
  logic [31:0] register_value;

  logic [13:0] zone_value [ZONES];

  function automatic logic is_zone(input logic [13:0] word);
    return word[13:4] == ZONE_BASE;
  endfunction

  function automatic logic is_table(input logic [13:0] word);
    return word[13:6] == TABLE_BASE && word[5:2] < 4'(TABLES);
  endfunction

  // Decode the offered addresses
  assign offered_write_word = axi_awaddr[15:2];
  assign offered_read_word = axi_araddr[15:2];

  assign offered_write_commit = offered_write_word == WORD_TABLE_COMMIT;
  assign offered_write_core = offered_write_commit
                           || offered_write_word == WORD_STATUS
                           || offered_write_word == WORD_DROPS;
  assign offered_write_entry = offered_write_word == WORD_TABLE_ADDR || is_table(offered_write_word);

  assign offered_read_table = is_table(offered_read_word);
  assign offered_read_core = offered_read_table || offered_read_word == WORD_STATUS || offered_read_word == WORD_DROPS;

  // Keep the addresses for the cycle of the handshake
  // A master holds the address until ready, so the copy taken when the access is granted is the accepted one.
  // The wide decode then starts at a register rather than at the bus inputs.
  always_ff @(posedge cfg_clk) begin
    write_word <= offered_write_word;
    read_word <= offered_read_word;
  end

  assign write_to_commit = write_word == WORD_TABLE_COMMIT;
  assign read_to_table = is_table(read_word);

  // Track the table port
  // A granted commit or table read owns the port from the cycle its ready is high until the core acknowledge
  // has fallen again.
  assign table_busy = tbl_req || tbl_ack || (write_ready && write_to_commit) || (read_ready && read_to_table);
  assign table_read_held = (tbl_req && !tbl_write) || (read_ready && read_to_table);

  // Hold off core accesses ahead of the core reset
  // The early copy of the core reset leads the core registers' reset by two core cycles, one cfg_clk cycle, so a
  // ready raised before it rises is used no later than the edge before the core registers are reset.
  assign core_held = core_rst_early || core_rst;

  // Grant one write at a time
  // Ready is a register raised for one cycle after both valids are seen, so that no input reaches an output
  // within the bus cycle. A write waits while a commit is pending, while the core is in reset if it reaches core
  // state, and while a table read needs TABLE_ADDR.
  assign write_grant = axi_awvalid && axi_wvalid && !write_ready && !bvalid && !(tbl_req && tbl_write)
                    && !(offered_write_core && core_held)
                    && !(offered_write_commit && table_busy)
                    && !(offered_write_entry && table_read_held);

  // Grant one read at a time, a commit first
  assign read_grant = axi_arvalid && !read_ready && !rvalid && !(tbl_req && !tbl_write)
                   && !(offered_read_core && core_held)
                   && !(offered_read_table && (table_busy || (write_grant && offered_write_commit)));

  // Act only on a handshake
  // A master drops its valids when its reset starts, which can be while a ready raised before it is still up,
  // since the synchronised reset follows the port by two edges.
  assign write_fire = write_ready && axi_awvalid && axi_wvalid && !cfg_rst;
  assign read_fire = read_ready && axi_arvalid && !cfg_rst;

  // End a table access
  // The acknowledge wins over a core reset seen in the same cycle, because the tables are written by then.
  assign table_done = tbl_req && tbl_ack;
  assign table_abort = tbl_req && !tbl_ack && core_rst;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      bvalid <= 1'b0;
      write_error <= 1'b0;
      rvalid <= 1'b0;
      read_error <= 1'b0;
      tbl_req <= 1'b0;
      tbl_write <= 1'b0;
    end else begin
      write_ready <= write_grant;
      read_ready <= read_grant;

      // Answer writes
      if (write_fire && !write_to_commit) begin
        bvalid <= 1'b1;
        write_error <= 1'b0;
      end else if ((table_done || table_abort) && tbl_write) begin
        bvalid <= 1'b1;
        write_error <= table_abort;
      end else if (axi_bready) begin
        bvalid <= 1'b0;
      end

      // Answer reads
      if (read_fire && !read_to_table) begin
        rvalid <= 1'b1;
        read_error <= 1'b0;
      end else if ((table_done || table_abort) && !tbl_write) begin
        rvalid <= 1'b1;
        read_error <= table_abort;
      end else if (axi_rready) begin
        rvalid <= 1'b0;
      end

      // Request the table port
      if (write_fire && write_to_commit) begin
        tbl_req <= 1'b1;
        tbl_write <= 1'b1;
      end else if (read_fire && read_to_table) begin
        tbl_req <= 1'b1;
        tbl_write <= 1'b0;
      end else if (table_done || table_abort) begin
        tbl_req <= 1'b0;
      end
    end
  end

  // Hold the table read fields
  always_ff @(posedge cfg_clk) begin
    if (read_fire && read_to_table) begin
      tbl_table <= read_word[4:2];
      tbl_word <= read_word[1:0];
    end
  end

  // Select the register read
  always_comb begin
    register_value = '0;
    case (read_word)
      WORD_ID: register_value = ID_VALUE;
      WORD_CTRL: register_value = {29'd0, envelope_enable, first_slice, imaging_enable};
      WORD_STATUS: register_value = {27'd0, status};
      WORD_DROPS: register_value = {16'd0, drops};
      WORD_ENV_SHIFT: register_value = {28'd0, env_shift};
      WORD_ENV_FRACTION: register_value = {15'd0, env_fraction};
      WORD_HILBERT: register_value = hilbert;
      WORD_TABLE_ADDR: register_value = {24'd0, tbl_entry};
      default: begin
        if (is_zone(read_word)) begin
          register_value = {18'd0, zone_value[read_word[3:0]]};
        end
      end
    endcase
  end

  // Load the read data
  always_ff @(posedge cfg_clk) begin
    if (read_fire && !read_to_table) begin
      read_data <= register_value;
    end else if (table_done && !tbl_write) begin
      read_data <= tbl_rdata;
    end else if (table_abort && !tbl_write) begin
      read_data <= '0;
    end
  end

  // Write the settings
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      imaging_enable <= 1'b0;
      first_slice <= 1'b0;
      envelope_enable <= 1'b0;
      env_shift <= '0;
      env_fraction <= FRACTION_RESET;
      hilbert <= HILBERT_RESET;
      tbl_entry <= '0;
      status_clear <= '0;
      drops_clear <= 1'b0;
    end else begin
      status_clear <= '0;
      drops_clear <= 1'b0;

      if (write_fire) begin
        case (write_word)
          WORD_CTRL: begin
            if (axi_wstrb[0]) begin
              imaging_enable <= axi_wdata[0];
              first_slice <= axi_wdata[1];
              envelope_enable <= axi_wdata[2];
            end
          end
          WORD_STATUS: begin
            if (axi_wstrb[0]) begin
              status_clear <= axi_wdata[4:0];
            end
          end
          WORD_DROPS: begin
            drops_clear <= 1'b1;
          end
          WORD_ENV_SHIFT: begin
            if (axi_wstrb[0]) begin
              env_shift <= axi_wdata[3:0];
            end
          end
          WORD_ENV_FRACTION: begin
            if (axi_wstrb[0]) begin
              env_fraction[7:0] <= axi_wdata[7:0];
            end
            if (axi_wstrb[1]) begin
              env_fraction[15:8] <= axi_wdata[15:8];
            end
            if (axi_wstrb[2]) begin
              env_fraction[16] <= axi_wdata[16];
            end
          end
          WORD_HILBERT: begin
            for (int byte_index = 0; byte_index < 4; byte_index++) begin
              if (axi_wstrb[byte_index]) begin
                hilbert[8*byte_index +: 8] <= axi_wdata[8*byte_index +: 8];
              end
            end
          end
          WORD_TABLE_ADDR: begin
            if (axi_wstrb[0]) begin
              tbl_entry <= axi_wdata[7:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Write the zone starts
  for (genvar zone = 0; zone < ZONES; zone++) begin : g_zone
    logic zone_write;

    assign zone_write = write_fire && write_word == {ZONE_BASE, 4'(zone)};

    always_ff @(posedge cfg_clk) begin
      if (cfg_rst) begin
        zone_value[zone] <= '0;
      end else if (zone_write) begin
        if (axi_wstrb[0]) begin
          zone_value[zone][7:0] <= axi_wdata[7:0];
        end
        if (axi_wstrb[1]) begin
          zone_value[zone][13:8] <= axi_wdata[13:8];
        end
      end
    end

    assign zone_start[14*zone +: 14] = zone_value[zone];
  end

  // Write the staging words
  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    for (genvar word = 0; word < 4; word++) begin : g_word
      logic stage_write;

      assign stage_write = write_fire && write_word == {TABLE_BASE, 4'(table_index), 2'(word)};

      for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
        always_ff @(posedge cfg_clk) begin
          if (stage_write && axi_wstrb[byte_index]) begin
            tbl_stage[128*table_index + 32*word + 8*byte_index +: 8] <= axi_wdata[8*byte_index +: 8];
          end
        end
      end
    end
  end

  // Drive the bus outputs
  // The handshake outputs are masked with the reset itself, because their registers clear only at the end of
  // the first cycle of a reset.
  assign axi_awready = write_ready && !cfg_rst;
  assign axi_wready = write_ready && !cfg_rst;
  assign axi_arready = read_ready && !cfg_rst;
  assign axi_bvalid = bvalid && !cfg_rst;
  assign axi_rvalid = rvalid && !cfg_rst;
  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = {read_error, 1'b0};
  assign axi_rdata = read_data;

endmodule
