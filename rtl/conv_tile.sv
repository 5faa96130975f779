// Systolic array tile

module conv_tile
  import conv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out,

  input  logic [TILE_ROWS*ACT_BITS-1:0] act_in_data,
  input  logic [TILE_ROWS-1:0]          act_in_valid,
  input  logic [TILE_ROWS-1:0]          act_in_swap,

  output logic [TILE_ROWS*ACT_BITS-1:0] act_out_data,
  output logic [TILE_ROWS-1:0]          act_out_valid,
  output logic [TILE_ROWS-1:0]          act_out_swap,

  input  logic [COLS*PSUM_BITS-1:0]     psum_in_data,
  input  logic [COLS*WGT_BITS-1:0]      wgt_in_data,
  input  logic                          wgt_in_shift,

  output logic [COLS*PSUM_BITS-1:0]     psum_out_data,
  output logic [COLS*WGT_BITS-1:0]      wgt_out_data
);

  logic                 rst_q;
  logic                 cell_rst;

  logic [ACT_BITS-1:0]  act_chain        [TILE_ROWS][COLS+1];
  logic                 act_valid_chain  [TILE_ROWS][COLS+1];
  logic                 act_swap_chain   [TILE_ROWS][COLS+1];
  logic [PSUM_BITS-1:0] psum_chain       [TILE_ROWS+1][COLS];
  logic [WGT_BITS-1:0]  shadow_chain     [TILE_ROWS+1][COLS];
  logic                 shadow_clk       [COLS];

  // Register the reset once more before its fan-out
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign cell_rst = !rst_q;

  // Tie the scan outputs low until the layout stitches the chains
  assign scan_out = '0;

  // Connect the west and east edges
  for (genvar i = 0; i < TILE_ROWS; i++) begin : g_edge_row
    assign act_chain[i][0]       = act_in_data[i*ACT_BITS +: ACT_BITS];
    assign act_valid_chain[i][0] = act_in_valid[i];
    assign act_swap_chain[i][0]  = act_in_swap[i];

    assign act_out_data[i*ACT_BITS +: ACT_BITS] = act_chain[i][COLS];
    assign act_out_valid[i]                     = act_valid_chain[i][COLS];
    assign act_out_swap[i]                      = act_swap_chain[i][COLS];
  end

  // Connect the north and south edges
  for (genvar j = 0; j < COLS; j++) begin : g_edge_col
    assign psum_chain[0][j]   = psum_in_data[j*PSUM_BITS +: PSUM_BITS];
    assign shadow_chain[0][j] = wgt_in_data[j*WGT_BITS +: WGT_BITS];

    assign psum_out_data[j*PSUM_BITS +: PSUM_BITS] = psum_chain[TILE_ROWS][j];
    assign wgt_out_data[j*WGT_BITS +: WGT_BITS]    = shadow_chain[TILE_ROWS][j];
  end

  // Gate each column's shadow weights outside a load
  for (genvar j = 0; j < COLS; j++) begin : g_shadow_col
    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (wgt_in_shift),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[j])
    );
  end

  // Build the cell grid
  for (genvar i = 0; i < TILE_ROWS; i++) begin : g_row
    for (genvar j = 0; j < COLS; j++) begin : g_col
      mac_cell u_cell (
        .clk           (clk),
        .rst           (cell_rst),
        .scan_en       (scan_en),
        .act_in        (act_chain[i][j]),
        .act_in_valid  (act_valid_chain[i][j]),
        .act_in_swap   (act_swap_chain[i][j]),
        .act_out       (act_chain[i][j+1]),
        .act_out_valid (act_valid_chain[i][j+1]),
        .act_out_swap  (act_swap_chain[i][j+1]),
        .psum_in       (psum_chain[i][j]),
        .psum_out      (psum_chain[i+1][j]),
        .shadow_clk    (shadow_clk[j]),
        .shadow_in     (shadow_chain[i][j]),
        .shadow_out    (shadow_chain[i+1][j])
      );
    end
  end

endmodule
