// Column bias registers

module bias_bank
  import conv_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [STREAM_BITS-1:0]          bias_data,
  input  logic [BIAS_BEATS-1:0]           bias_write,

  input  logic                            row_valid,
  input  logic                            row_swap,

  output logic [ARRAY_COLS*PSUM_BITS-1:0] bias
);

  localparam int BIAS_BITS = ARRAY_COLS * PSUM_BITS;

  logic [BIAS_BITS-1:0]  shadow;
  logic [ARRAY_COLS-1:0] swap_q;

  // Write the shadow copy one beat at a time
  for (genvar k = 0; k < BIAS_BEATS; k++) begin : g_beat
    localparam int LO    = k * STREAM_BITS;
    localparam int WIDTH = (BIAS_BITS - LO < STREAM_BITS) ? BIAS_BITS - LO : STREAM_BITS;

    logic             beat_clk;
    logic [WIDTH-1:0] shadow_part_q;

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (bias_write[k]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      shadow_part_q <= bias_data[WIDTH-1:0];
    end

    assign shadow[LO +: WIDTH] = shadow_part_q;
  end

  // Follow the swap mark along row 0
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_q <= '0;
    end else begin
      swap_q <= {swap_q[ARRAY_COLS-2:0], row_valid && row_swap};
    end
  end

  // Swap each column between the last old slot and the first new one
  for (genvar c = 0; c < ARRAY_COLS; c++) begin : g_col
    logic                 active_clk;
    logic [PSUM_BITS-1:0] active_q;

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (swap_q[c]),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_q <= shadow[c*PSUM_BITS +: PSUM_BITS];
    end

    assign bias[c*PSUM_BITS +: PSUM_BITS] = active_q;
  end

endmodule
