// Column output deskew

module column_deskew
  import conv_pkg::*;
(
  input  logic                            clk,

  input  logic [ARRAY_COLS*PSUM_BITS-1:0] psum_in,
  output logic [ARRAY_COLS*PSUM_BITS-1:0] psum_out
);

  // Hold column c for N-1-c cycles so that one slot of every column lines up
  for (genvar c = 0; c < ARRAY_COLS; c++) begin : g_col
    localparam int DEPTH = ARRAY_COLS - 1 - c;

    logic [PSUM_BITS-1:0] chain [DEPTH+1];

    assign chain[0] = psum_in[c*PSUM_BITS +: PSUM_BITS];

    for (genvar k = 1; k <= DEPTH; k++) begin : g_stage
      logic [PSUM_BITS-1:0] psum_q;

      always_ff @(posedge clk) begin
        psum_q <= chain[k-1];
      end

      assign chain[k] = psum_q;
    end

    assign psum_out[c*PSUM_BITS +: PSUM_BITS] = chain[DEPTH];
  end

endmodule
