// AXI4-Lite register block

module axi_regs
  import conv_pkg::*;
(
  input  logic                        axi_aclk,
  input  logic                        axi_aresetn,
  input  logic                        test_mode,

  input  logic [11:2]                 axi_awaddr,
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  output logic [1:0]                  axi_bresp,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  input  logic [11:2]                 axi_araddr,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,

  input  logic                        resetting,
  input  logic                        busy,
  input  logic                        queued,
  input  logic [7:0]                  done_count,
  input  logic                        credit_overflow,
  input  logic [CREDIT_BITS-1:0]      credit_count,

  output logic                        start_req,
  output logic                        clear_req,
  output logic [15:0]                 cfg_passes,
  output logic [15:0]                 cfg_slots,
  output logic [TABLE_INDEX_BITS-1:0] cfg_base,
  output logic [TABLE_INDEX_BITS:0]   cfg_length,

  output logic                        table_write,
  output logic [TABLE_INDEX_BITS-1:0] table_write_entry,
  output logic [1:0]                  table_write_word,
  output logic [31:0]                 table_write_data,
  output logic [TABLE_INDEX_BITS-1:0] table_read_entry,
  output logic [1:0]                  table_read_word,
  input  logic [31:0]                 table_read_data
);

  localparam logic [9:0] CTRL_WORD     = 10'h000;
  localparam logic [9:0] STATUS_WORD   = 10'h001;
  localparam logic [9:0] PASSES_WORD   = 10'h002;
  localparam logic [9:0] SLOTS_WORD    = 10'h003;
  localparam logic [9:0] SCHEDULE_WORD = 10'h004;
  localparam logic [9:0] CREDIT_WORD   = 10'h005;
  localparam logic [9:0] PARAMS_WORD   = 10'h006;
  localparam logic [3:0] TABLE_PAGE    = 4'h1;

  logic                        rst_q;
  logic                        rst;
  logic                        in_reset;
  logic                        hold;

  logic                        aw_full;
  logic                        w_full;
  logic [9:0]                  aw_word;
  logic [31:0]                 w_data;
  logic                        w_all_bytes;
  logic                        aw_take;
  logic                        w_take;
  logic                        b_take;
  logic                        aw_full_next;
  logic                        w_full_next;
  logic                        awready_q;
  logic                        wready_q;
  logic                        bvalid_q;
  logic                        bresp_error_q;

  logic                        write_fire;
  logic                        write_table;
  logic                        write_known;
  logic                        write_start;
  logic                        start_ok;
  logic                        write_error;
  logic                        write_ok;

  logic [15:0]                 passes_q;
  logic [15:0]                 slots_q;
  logic [TABLE_INDEX_BITS-1:0] base_q;
  logic [TABLE_INDEX_BITS:0]   length_q;
  logic [TABLE_INDEX_BITS:0]   group_q;
  logic                        start_req_q;
  logic                        clear_req_q;
  logic                        table_write_q;

  logic [9:0]                  ar_word;
  logic                        ar_take;
  logic                        read_table;
  logic                        read_known;
  logic [31:0]                 read_value;
  logic                        rvalid_next;
  logic                        arready_q;
  logic                        rvalid_q;
  logic [31:0]                 rdata_q;
  logic                        rresp_error_q;

  // Register the reset at its pin
  always_ff @(posedge axi_aclk) begin
    rst_q <= axi_aresetn;
  end

  assign rst      = !rst_q;
  assign in_reset = !axi_aresetn || !rst_q;
  assign hold     = in_reset || test_mode;

  // Hold one write address and one write data beat
  // Hold the handshake outputs low in test, where the registers shift scan data
  assign axi_awready  = awready_q && !test_mode;
  assign axi_wready   = wready_q && !test_mode;
  assign axi_bvalid   = bvalid_q && !test_mode;
  assign axi_arready  = arready_q && !test_mode;
  assign axi_rvalid   = rvalid_q && !test_mode;

  assign aw_take      = axi_awvalid && axi_awready;
  assign w_take       = axi_wvalid && axi_wready;
  assign b_take       = axi_bvalid && axi_bready;
  assign aw_full_next = aw_take || (aw_full && !b_take);
  assign w_full_next  = w_take || (w_full && !b_take);

  always_ff @(posedge axi_aclk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full  <= w_full_next;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (aw_take) begin
      aw_word <= axi_awaddr;
    end
    if (w_take) begin
      w_data      <= axi_wdata;
      w_all_bytes <= &axi_wstrb;
    end
  end

  // Decode the write once both halves are held
  assign write_fire  = aw_full && w_full && !bvalid_q && !in_reset;
  assign write_table = aw_word[9:6] == TABLE_PAGE;
  assign write_known = aw_word <= PARAMS_WORD || write_table;
  assign start_ok    = !resetting && !queued && passes_q != '0 && slots_q != '0
                       && length_q != '0 && length_q <= 5'd16 && group_q != '0 && group_q <= 5'd16;
  assign write_start = aw_word == CTRL_WORD && w_data[0];
  assign write_error = !w_all_bytes || !write_known || (write_start && !start_ok);

  // Registers need only whole words, so the core's status reaches just the start and the response.
  assign write_ok    = write_fire && w_all_bytes;

  always_ff @(posedge axi_aclk) begin
    if (rst) begin
      passes_q <= '0;
      slots_q  <= '0;
      base_q   <= '0;
      length_q <= '0;
      group_q  <= '0;
    end else if (write_ok) begin
      if (aw_word == PASSES_WORD) begin
        passes_q <= w_data[15:0];
      end
      if (aw_word == SLOTS_WORD) begin
        slots_q <= w_data[15:0];
      end
      if (aw_word == SCHEDULE_WORD) begin
        base_q   <= w_data[3:0];
        length_q <= w_data[12:8];
        group_q  <= w_data[20:16];
      end
    end
  end

  // Raise each request to the core for one AXI cycle
  always_ff @(posedge axi_aclk) begin
    if (rst) begin
      start_req_q   <= 1'b0;
      clear_req_q   <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      start_req_q   <= write_ok && write_start && start_ok;
      clear_req_q   <= write_ok && aw_word == STATUS_WORD && w_data[16];
      table_write_q <= write_ok && write_table;
    end
  end

  // Answer the write
  always_ff @(posedge axi_aclk) begin
    if (rst) begin
      bresp_error_q <= 1'b0;
    end else if (write_fire) begin
      bresp_error_q <= write_error;
    end
  end

  always_ff @(posedge axi_aclk) begin
    awready_q <= !hold && !aw_full_next;
    wready_q  <= !hold && !w_full_next;
    bvalid_q  <= !hold && (write_fire || (bvalid_q && !axi_bready));
  end

  // Sample the read data at the edge that takes the address
  assign ar_word    = axi_araddr;
  assign ar_take    = axi_arvalid && axi_arready;
  assign read_table = ar_word[9:6] == TABLE_PAGE;
  assign read_known = ar_word <= PARAMS_WORD || read_table;

  always_comb begin
    read_value = '0;
    if (read_table) begin
      read_value = table_read_data;
    end else begin
      case (ar_word)
        STATUS_WORD:   read_value = {15'd0, credit_overflow, done_count, 5'd0, resetting, queued, busy};
        PASSES_WORD:   read_value = {16'd0, passes_q};
        SLOTS_WORD:    read_value = {16'd0, slots_q};
        SCHEDULE_WORD: read_value = {11'd0, group_q, 3'd0, length_q, 4'd0, base_q};
        CREDIT_WORD:   read_value = 32'(credit_count);
        PARAMS_WORD:   read_value = {11'd0, 5'(TABLE_DEPTH), 8'(CREDITS), 8'(COLS)};
        default:       read_value = '0;
      endcase
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (ar_take) begin
      rdata_q <= read_value;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (rst) begin
      rresp_error_q <= 1'b0;
    end else if (ar_take) begin
      rresp_error_q <= !read_known;
    end
  end

  assign rvalid_next = ar_take || (rvalid_q && !(axi_rvalid && axi_rready));

  always_ff @(posedge axi_aclk) begin
    arready_q <= !hold && !rvalid_next;
    rvalid_q  <= !hold && rvalid_next;
  end

  assign axi_bresp         = {bresp_error_q, 1'b0};
  assign axi_rdata         = rdata_q;
  assign axi_rresp         = {rresp_error_q, 1'b0};

  assign start_req         = start_req_q;
  assign clear_req         = clear_req_q;
  assign cfg_passes        = passes_q;
  assign cfg_slots         = slots_q;
  assign cfg_base          = base_q;
  assign cfg_length        = length_q;

  assign table_write       = table_write_q;
  assign table_write_entry = aw_word[5:2];
  assign table_write_word  = aw_word[1:0];
  assign table_write_data  = w_data;
  assign table_read_entry  = ar_word[5:2];
  assign table_read_word   = ar_word[1:0];

endmodule
