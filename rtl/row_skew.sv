// Row skew registers

module row_skew
  import conv_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic [ROWS*ACT_BITS-1:0] row_data,
  input  logic                     row_valid,
  input  logic                     row_swap,

  output logic [ROWS*ACT_BITS-1:0] act_data,
  output logic [ROWS-1:0]          act_valid,
  output logic [ROWS-1:0]          act_swap
);

  // Every row sees the same marks, so one chain running down the band serves all rows.
  logic mark_valid [ROWS];
  logic mark_swap  [ROWS];

  assign mark_valid[0] = row_valid;
  assign mark_swap[0]  = row_swap;

  for (genvar tr = 0; tr < TILE_GRID_ROWS; tr++) begin : g_tile_row
    for (genvar i = 0; i < TILE_ROWS; i++) begin : g_row
      localparam int R = tr * TILE_ROWS + i;

      logic [ACT_BITS-1:0] data_chain [R+1];

      assign data_chain[0] = row_data[R*ACT_BITS +: ACT_BITS];

      // Delay the row's data by its row number
      for (genvar k = 1; k <= R; k++) begin : g_stage
        logic [ACT_BITS-1:0] data_q;

        always_ff @(posedge clk) begin
          data_q <= data_chain[k-1];
        end

        assign data_chain[k] = data_q;
      end

      // Pass the marks one row further south
      if (R > 0) begin : g_mark
        logic valid_q;
        logic swap_q;

        always_ff @(posedge clk) begin
          if (rst) begin
            valid_q <= 1'b0;
            swap_q  <= 1'b0;
          end else begin
            valid_q <= mark_valid[R-1];
            swap_q  <= mark_swap[R-1];
          end
        end

        assign mark_valid[R] = valid_q;
        assign mark_swap[R]  = swap_q;
      end

      assign act_data[R*ACT_BITS +: ACT_BITS] = data_chain[R];
      assign act_valid[R]                     = mark_valid[R];
      assign act_swap[R]                      = mark_swap[R];
    end
  end

endmodule
