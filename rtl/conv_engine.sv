// Grouped-convolution engine

module conv_engine
  import conv_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [STREAM_BITS-1:0]          act_data,
  input  logic                            act_valid,
  output logic                            act_ready,

  input  logic [STREAM_BITS-1:0]          wgt_data,
  input  logic                            wgt_valid,
  output logic                            wgt_ready,

  output logic [ARRAY_COLS*PSUM_BITS-1:0] psum_data,
  output logic                            psum_valid,
  input  logic                            psum_credit,

  input  logic                            axi_aclk,
  input  logic                            axi_aresetn,
  // Registers are word aligned, so the low address bits go unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                     axi_awaddr,
  input  logic                            axi_awvalid,
  output logic                            axi_awready,
  input  logic [31:0]                     axi_wdata,
  input  logic [3:0]                      axi_wstrb,
  input  logic                            axi_wvalid,
  output logic                            axi_wready,
  output logic [1:0]                      axi_bresp,
  output logic                            axi_bvalid,
  input  logic                            axi_bready,
  input  logic [11:0]                     axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                            axi_arvalid,
  output logic                            axi_arready,
  output logic [31:0]                     axi_rdata,
  output logic [1:0]                      axi_rresp,
  output logic                            axi_rvalid,
  input  logic                            axi_rready,

  input  logic                            scan_en,
  input  logic                            test_mode,
  // The top's own chains are stitched in the layout, so their inputs go unread here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  localparam int TILES      = TILE_GRID_ROWS * TILE_GRID_COLS;
  localparam int TILE_CHAIN = TILES * TILE_SCAN_CHAINS;
  localparam int ROW_BITS   = ARRAY_COLS * WGT_BITS;
  localparam int TILE_PSUM  = COLS * PSUM_BITS;
  localparam int TILE_WGT   = COLS * WGT_BITS;
  localparam int TILE_ACT   = TILE_ROWS * ACT_BITS;

  // Reset and hold
  logic                            rst;
  logic                            tile_out_rst;
  logic [TILE_GRID_ROWS-1:0]       tile_rst_n;
  logic                            port_hold;
  logic                            resetting;

  // Activation path
  logic [STREAM_BITS-1:0]          head_data;
  logic                            head_valid;
  logic                            issue;
  logic                            issue_first;
  logic [ROWS*LANE_SEL_BITS-1:0]   pass_lanes;
  logic [ROWS*ACT_BITS-1:0]        row_data;
  logic                            row_valid;
  logic                            row_swap;
  logic [ROWS*ACT_BITS-1:0]        west_data;
  logic [ROWS-1:0]                 west_valid;
  logic [ROWS-1:0]                 west_swap;

  // Weight path
  logic                            load_start;
  logic                            loader_busy;
  logic                            load_done;
  logic [ROWS-1:0]                 load_mask;
  logic [STREAM_BITS-1:0]          bias_data;
  logic [BIAS_BEATS-1:0]           bias_write;
  logic [TILE_GRID_ROWS-1:0]       wgt_shift;
  logic [ROW_BITS-1:0]             wgt_row;
  logic [ARRAY_COLS*PSUM_BITS-1:0] bias;

  // Partial-sum path
  logic [ARRAY_COLS*PSUM_BITS-1:0] south_psum;
  logic [ARRAY_COLS*PSUM_BITS-1:0] aligned_psum;
  logic                            last_valid;
  logic                            last_swap;
  logic                            credit_return;
  logic                            swap_left;

  // Sequencer and registers
  logic [TABLE_INDEX_BITS-1:0]     mask_entry;
  logic [TABLE_DEPTH-1:0]          lane_entry;
  logic                            busy;
  logic                            queued;
  logic [7:0]                      done_count;
  logic                            credit_overflow;
  logic [CREDIT_BITS-1:0]          credit_count;
  logic                            start_req;
  logic                            clear_req;
  logic [15:0]                     cfg_passes;
  logic [15:0]                     cfg_slots;
  logic [TABLE_INDEX_BITS-1:0]     cfg_base;
  logic [TABLE_INDEX_BITS:0]       cfg_length;
  logic                            table_write;
  logic [TABLE_INDEX_BITS-1:0]     table_write_entry;
  logic [1:0]                      table_write_word;
  logic [31:0]                     table_write_data;
  logic [TABLE_INDEX_BITS-1:0]     table_read_entry;
  logic [1:0]                      table_read_word;
  logic [31:0]                     table_read_data;

  // Tile outputs, named by tile
  logic [TILE_ACT-1:0]             act_0_0;
  logic [TILE_ROWS-1:0]            act_valid_0_0;
  logic [TILE_ROWS-1:0]            act_swap_0_0;
  logic [TILE_ACT-1:0]             act_1_0;
  logic [TILE_ROWS-1:0]            act_valid_1_0;
  logic [TILE_ROWS-1:0]            act_swap_1_0;
  logic [TILE_ACT-1:0]             act_2_0;
  logic [TILE_ROWS-1:0]            act_valid_2_0;
  logic [TILE_ROWS-1:0]            act_swap_2_0;
  logic [TILE_ACT-1:0]             act_3_0;
  logic [TILE_ROWS-1:0]            act_valid_3_0;
  logic [TILE_ROWS-1:0]            act_swap_3_0;
  logic [TILE_ROWS-1:0]            act_valid_3_1;
  logic [TILE_ROWS-1:0]            act_swap_3_1;
  logic [TILE_PSUM-1:0]            psum_0_0;
  logic [TILE_PSUM-1:0]            psum_0_1;
  logic [TILE_PSUM-1:0]            psum_1_0;
  logic [TILE_PSUM-1:0]            psum_1_1;
  logic [TILE_PSUM-1:0]            psum_2_0;
  logic [TILE_PSUM-1:0]            psum_2_1;
  logic [TILE_PSUM-1:0]            psum_3_0;
  logic [TILE_PSUM-1:0]            psum_3_1;
  logic [TILE_WGT-1:0]             wgt_0_0;
  logic [TILE_WGT-1:0]             wgt_0_1;
  logic [TILE_WGT-1:0]             wgt_1_0;
  logic [TILE_WGT-1:0]             wgt_1_1;
  logic [TILE_WGT-1:0]             wgt_2_0;
  logic [TILE_WGT-1:0]             wgt_2_1;

  reset_pipeline u_reset_pipeline (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst          (rst),
    .tile_out_rst (tile_out_rst),
    .tile_rst_n   (tile_rst_n),
    .port_hold    (port_hold),
    .resetting    (resetting)
  );

  act_ingress u_act_ingress (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .port_hold  (port_hold),
    .test_mode  (test_mode),
    .act_data   (act_data),
    .act_valid  (act_valid),
    .act_ready  (act_ready),
    .pop        (issue),
    .head_data  (head_data),
    .head_valid (head_valid)
  );

  lane_crossbar u_lane_crossbar (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .lane_data   (head_data),
    .issue       (issue),
    .issue_first (issue_first),
    .pass_lanes  (pass_lanes),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_swap    (row_swap)
  );

  row_skew u_row_skew (
    .clk       (clk),
    .rst       (rst),
    .row_data  (row_data),
    .row_valid (row_valid),
    .row_swap  (row_swap),
    .act_data  (west_data),
    .act_valid (west_valid),
    .act_swap  (west_swap)
  );

  weight_loader u_weight_loader (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .port_hold  (port_hold),
    .test_mode  (test_mode),
    .wgt_data   (wgt_data),
    .wgt_valid  (wgt_valid),
    .wgt_ready  (wgt_ready),
    .load_start (load_start),
    .load_mask  (load_mask),
    .busy       (loader_busy),
    .load_done  (load_done),
    .bias_data  (bias_data),
    .bias_write (bias_write),
    .tile_shift (wgt_shift),
    .tile_data  (wgt_row)
  );

  bias_bank u_bias_bank (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bias_data  (bias_data),
    .bias_write (bias_write),
    .row_valid  (row_valid),
    .row_swap   (row_swap),
    .bias       (bias)
  );

  // Tiles: activations run east, partial sums and weights south
  // The east edge and the south weight pins of the array have nothing to drive, so those pins stay open.
  // verilator lint_off PINCONNECTEMPTY
  conv_tile u_tile_0_0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .act_in_data   (west_data[0*TILE_ACT +: TILE_ACT]),
    .act_in_valid  (west_valid[0*TILE_ROWS +: TILE_ROWS]),
    .act_in_swap   (west_swap[0*TILE_ROWS +: TILE_ROWS]),
    .act_out_data  (act_0_0),
    .act_out_valid (act_valid_0_0),
    .act_out_swap  (act_swap_0_0),
    .psum_in_data  (bias[0*TILE_PSUM +: TILE_PSUM]),
    .wgt_in_data   (wgt_row[0*TILE_WGT +: TILE_WGT]),
    .wgt_in_shift  (wgt_shift[0]),
    .psum_out_data (psum_0_0),
    .wgt_out_data  (wgt_0_0)
  );

  conv_tile u_tile_0_1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .act_in_data   (act_0_0),
    .act_in_valid  (act_valid_0_0),
    .act_in_swap   (act_swap_0_0),
    .act_out_data  (),
    .act_out_valid (),
    .act_out_swap  (),
    .psum_in_data  (bias[1*TILE_PSUM +: TILE_PSUM]),
    .wgt_in_data   (wgt_row[1*TILE_WGT +: TILE_WGT]),
    .wgt_in_shift  (wgt_shift[0]),
    .psum_out_data (psum_0_1),
    .wgt_out_data  (wgt_0_1)
  );

  conv_tile u_tile_1_0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .act_in_data   (west_data[1*TILE_ACT +: TILE_ACT]),
    .act_in_valid  (west_valid[1*TILE_ROWS +: TILE_ROWS]),
    .act_in_swap   (west_swap[1*TILE_ROWS +: TILE_ROWS]),
    .act_out_data  (act_1_0),
    .act_out_valid (act_valid_1_0),
    .act_out_swap  (act_swap_1_0),
    .psum_in_data  (psum_0_0),
    .wgt_in_data   (wgt_0_0),
    .wgt_in_shift  (wgt_shift[1]),
    .psum_out_data (psum_1_0),
    .wgt_out_data  (wgt_1_0)
  );

  conv_tile u_tile_1_1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .act_in_data   (act_1_0),
    .act_in_valid  (act_valid_1_0),
    .act_in_swap   (act_swap_1_0),
    .act_out_data  (),
    .act_out_valid (),
    .act_out_swap  (),
    .psum_in_data  (psum_0_1),
    .wgt_in_data   (wgt_0_1),
    .wgt_in_shift  (wgt_shift[1]),
    .psum_out_data (psum_1_1),
    .wgt_out_data  (wgt_1_1)
  );

  conv_tile u_tile_2_0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .act_in_data   (west_data[2*TILE_ACT +: TILE_ACT]),
    .act_in_valid  (west_valid[2*TILE_ROWS +: TILE_ROWS]),
    .act_in_swap   (west_swap[2*TILE_ROWS +: TILE_ROWS]),
    .act_out_data  (act_2_0),
    .act_out_valid (act_valid_2_0),
    .act_out_swap  (act_swap_2_0),
    .psum_in_data  (psum_1_0),
    .wgt_in_data   (wgt_1_0),
    .wgt_in_shift  (wgt_shift[2]),
    .psum_out_data (psum_2_0),
    .wgt_out_data  (wgt_2_0)
  );

  conv_tile u_tile_2_1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .act_in_data   (act_2_0),
    .act_in_valid  (act_valid_2_0),
    .act_in_swap   (act_swap_2_0),
    .act_out_data  (),
    .act_out_valid (),
    .act_out_swap  (),
    .psum_in_data  (psum_1_1),
    .wgt_in_data   (wgt_1_1),
    .wgt_in_shift  (wgt_shift[2]),
    .psum_out_data (psum_2_1),
    .wgt_out_data  (wgt_2_1)
  );

  conv_tile u_tile_3_0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .act_in_data   (west_data[3*TILE_ACT +: TILE_ACT]),
    .act_in_valid  (west_valid[3*TILE_ROWS +: TILE_ROWS]),
    .act_in_swap   (west_swap[3*TILE_ROWS +: TILE_ROWS]),
    .act_out_data  (act_3_0),
    .act_out_valid (act_valid_3_0),
    .act_out_swap  (act_swap_3_0),
    .psum_in_data  (psum_2_0),
    .wgt_in_data   (wgt_2_0),
    .wgt_in_shift  (wgt_shift[3]),
    .psum_out_data (psum_3_0),
    .wgt_out_data  ()
  );

  conv_tile u_tile_3_1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .act_in_data   (act_3_0),
    .act_in_valid  (act_valid_3_0),
    .act_in_swap   (act_swap_3_0),
    .act_out_data  (),
    .act_out_valid (act_valid_3_1),
    .act_out_swap  (act_swap_3_1),
    .psum_in_data  (psum_2_1),
    .wgt_in_data   (wgt_2_1),
    .wgt_in_shift  (wgt_shift[3]),
    .psum_out_data (psum_3_1),
    .wgt_out_data  ()
  );

  // verilator lint_on PINCONNECTEMPTY

  assign south_psum = {psum_3_1, psum_3_0};

  // Take the marks of the array's last cell
  assign last_valid = act_valid_3_1[TILE_ROWS-1];
  assign last_swap  = act_swap_3_1[TILE_ROWS-1];

  column_deskew u_column_deskew (
    .clk      (clk),
    .psum_in  (south_psum),
    .psum_out (aligned_psum)
  );

  psum_egress u_psum_egress (
    .clk           (clk),
    .tile_out_rst  (tile_out_rst),
    .port_hold     (port_hold),
    .test_mode     (test_mode),
    .psum_in       (aligned_psum),
    .last_valid    (last_valid),
    .last_swap     (last_swap),
    .psum_data     (psum_data),
    .psum_valid    (psum_valid),
    .psum_credit   (psum_credit),
    .credit_return (credit_return),
    .swap_left     (swap_left)
  );

  layer_sequencer u_layer_sequencer (
    .clk             (clk),
    .rst             (rst),
    .start_req       (start_req),
    .clear_req       (clear_req),
    .cfg_passes      (cfg_passes),
    .cfg_slots       (cfg_slots),
    .cfg_base        (cfg_base),
    .cfg_length      (cfg_length),
    .head_valid      (head_valid),
    .credit_return   (credit_return),
    .swap_left       (swap_left),
    .loader_busy     (loader_busy),
    .load_done       (load_done),
    .load_start      (load_start),
    .mask_entry      (mask_entry),
    .lane_entry      (lane_entry),
    .issue           (issue),
    .issue_first     (issue_first),
    .busy            (busy),
    .queued          (queued),
    .done_count      (done_count),
    .credit_overflow (credit_overflow),
    .credit_count    (credit_count)
  );

  tap_table u_tap_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (table_write),
    .write_entry (table_write_entry),
    .write_word  (table_write_word),
    .write_data  (table_write_data),
    .mask_entry  (mask_entry),
    .mask        (load_mask),
    .lane_entry  (lane_entry),
    .lanes       (pass_lanes),
    .read_entry  (table_read_entry),
    .read_word   (table_read_word),
    .read_data   (table_read_data)
  );

  axi_regs u_axi_regs (
    .axi_aclk          (axi_aclk),
    .axi_aresetn       (axi_aresetn),
    .test_mode         (test_mode),
    .axi_awaddr        (axi_awaddr[11:2]),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr[11:2]),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .resetting         (resetting),
    .busy              (busy),
    .queued            (queued),
    .done_count        (done_count),
    .credit_overflow   (credit_overflow),
    .credit_count      (credit_count),
    .start_req         (start_req),
    .clear_req         (clear_req),
    .cfg_passes        (cfg_passes),
    .cfg_slots         (cfg_slots),
    .cfg_base          (cfg_base),
    .cfg_length        (cfg_length),
    .table_write       (table_write),
    .table_write_entry (table_write_entry),
    .table_write_word  (table_write_word),
    .table_write_data  (table_write_data),
    .table_read_entry  (table_read_entry),
    .table_read_word   (table_read_word),
    .table_read_data   (table_read_data)
  );

  // Leave the top's own chains to the layout
  assign scan_out[SCAN_CHAINS-1:TILE_CHAIN] = '0;

endmodule
