// Channel-rotation crossbar

module lane_crossbar
  import conv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [LANES*ACT_BITS-1:0]     lane_data,
  input  logic                          issue,
  input  logic                          issue_first,
  input  logic [ROWS*LANE_SEL_BITS-1:0] pass_lanes,

  output logic [ROWS*ACT_BITS-1:0]      row_data,
  output logic                          row_valid,
  output logic                          row_swap
);

  logic [LANES*ACT_BITS-1:0]     lane_q;
  logic                          lane_valid_q;
  logic                          lane_swap_q;
  logic [ROWS*LANE_SEL_BITS-1:0] select_q;
  logic                          select_clk;

  // Register the lane bus at mid-height
  always_ff @(posedge clk) begin
    lane_q <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_q <= 1'b0;
      lane_swap_q  <= 1'b0;
    end else begin
      lane_valid_q <= issue;
      lane_swap_q  <= issue_first;
    end
  end

  // Take the pass's row lanes with its first slot
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (issue_first),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= pass_lanes;
  end

  // Pick each row's lane beside its tile row
  for (genvar tr = 0; tr < TILE_GRID_ROWS; tr++) begin : g_tile_row
    for (genvar i = 0; i < TILE_ROWS; i++) begin : g_row
      localparam int R = tr * TILE_ROWS + i;

      logic [LANE_SEL_BITS-1:0] select;
      logic [ACT_BITS-1:0]      row_q;

      assign select = select_q[R*LANE_SEL_BITS +: LANE_SEL_BITS];

      always_ff @(posedge clk) begin
        row_q <= lane_q[select*ACT_BITS +: ACT_BITS];
      end

      assign row_data[R*ACT_BITS +: ACT_BITS] = row_q;
    end

    // Mark the slot once, beside tile row 0, where the skew chain starts
    if (tr == 0) begin : g_mark
      logic valid_q;
      logic swap_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
          swap_q  <= 1'b0;
        end else begin
          valid_q <= lane_valid_q;
          swap_q  <= lane_swap_q;
        end
      end

      assign row_valid = valid_q;
      assign row_swap  = swap_q;
    end
  end

endmodule
