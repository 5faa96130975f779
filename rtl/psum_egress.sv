// Partial-sum egress

module psum_egress
  import conv_pkg::*;
(
  input  logic                            clk,
  input  logic                            tile_out_rst,
  input  logic                            port_hold,
  input  logic                            test_mode,

  input  logic [ARRAY_COLS*PSUM_BITS-1:0] psum_in,
  input  logic                            last_valid,
  input  logic                            last_swap,

  output logic [ARRAY_COLS*PSUM_BITS-1:0] psum_data,
  output logic                            psum_valid,
  input  logic                            psum_credit,

  output logic                            credit_return,
  output logic                            swap_left
);

  logic [ARRAY_COLS*PSUM_BITS-1:0] psum_q;
  logic                            valid_q1;
  logic                            valid_q2;
  logic                            valid_q;
  logic                            swap_left_q;
  logic                            credit_q;

  // Follow the last cell's marks
  // These registers take the tiles' outputs, so they stay in reset until the tiles have left it.
  always_ff @(posedge clk) begin
    if (tile_out_rst) begin
      valid_q1    <= 1'b0;
      valid_q2    <= 1'b0;
      swap_left_q <= 1'b0;
    end else begin
      valid_q1    <= last_valid;
      valid_q2    <= valid_q1;
      swap_left_q <= last_valid && last_swap;
    end
  end

  // Register the port
  always_ff @(posedge clk) begin
    psum_q   <= psum_in;
    valid_q  <= valid_q2 && !port_hold;
    credit_q <= psum_credit && !port_hold;
  end

  assign psum_data     = psum_q;
  // Hold valid low in test, where the register shifts scan data
  assign psum_valid    = valid_q && !test_mode;
  assign credit_return = credit_q;
  assign swap_left     = swap_left_q;

endmodule
