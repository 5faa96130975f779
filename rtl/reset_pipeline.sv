// Core reset pipeline

module reset_pipeline
  import conv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  output logic                      rst,
  output logic                      tile_out_rst,
  output logic [TILE_GRID_ROWS-1:0] tile_rst_n,
  output logic                      port_hold,
  output logic                      resetting
);

  logic rst_q1;
  logic rst_q3;
  logic resetting_q;

  // Register the reset at its pin
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
  end

  // Repeat it beside each tile row
  for (genvar tr = 0; tr < TILE_GRID_ROWS; tr++) begin : g_tile_row
    logic rst_q2;

    always_ff @(posedge clk) begin
      rst_q2 <= rst_q1;
    end

    assign tile_rst_n[tr] = rst_q2;
  end

  // Follow the tiles' own reset register
  always_ff @(posedge clk) begin
    rst_q3 <= tile_rst_n[0];
  end

  // Flag the reset to the register block
  // The third stage is left out, so the flag falls one edge before the handshake outputs may rise.
  always_ff @(posedge clk) begin
    resetting_q <= !(rst_n && rst_q1 && tile_rst_n[0]);
  end

  assign rst          = !rst_q1;
  assign tile_out_rst = !rst_q3;
  assign port_hold    = !(rst_n && rst_q1 && tile_rst_n[0] && rst_q3) || test_mode;
  assign resetting    = resetting_q;

endmodule
