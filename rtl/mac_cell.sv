// Multiply-accumulate cell

module mac_cell
  import conv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [ACT_BITS-1:0]  act_in,
  input  logic                 act_in_valid,
  input  logic                 act_in_swap,
  output logic [ACT_BITS-1:0]  act_out,
  output logic                 act_out_valid,
  output logic                 act_out_swap,

  input  logic [PSUM_BITS-1:0] psum_in,
  output logic [PSUM_BITS-1:0] psum_out,

  input  logic                 shadow_clk,
  input  logic [WGT_BITS-1:0]  shadow_in,
  output logic [WGT_BITS-1:0]  shadow_out
);

  logic                 weight_load;
  logic                 act_clk;
  logic                 weight_clk;
  logic                 prod_clk;
  logic                 psum_clk;

  logic [ACT_BITS-1:0]  act_q;
  logic                 act_valid_q;
  logic                 act_swap_q;
  logic [WGT_BITS-1:0]  weight_q;
  logic [WGT_BITS-1:0]  shadow_q;
  logic [PROD_BITS-1:0] prod_q;
  logic                 prod_valid_q;
  logic [PSUM_BITS-1:0] psum_q;

  // Gate each stage with the valid bit in front of it
  assign weight_load = act_in_valid & act_in_swap;

  clock_gate u_act_gate (
    .clk         (clk),
    .enable      (act_in_valid),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  clock_gate u_prod_gate (
    .clk         (clk),
    .enable      (act_valid_q),
    .test_enable (scan_en),
    .gated_clk   (prod_clk)
  );

  clock_gate u_psum_gate (
    .clk         (clk),
    .enable      (prod_valid_q),
    .test_enable (scan_en),
    .gated_clk   (psum_clk)
  );

  // Track valid and swap marks
  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid_q  <= 1'b0;
      act_swap_q   <= 1'b0;
      prod_valid_q <= 1'b0;
    end else begin
      act_valid_q  <= act_in_valid;
      act_swap_q   <= weight_load;
      prod_valid_q <= act_valid_q;
    end
  end

  // Register the activation
  always_ff @(posedge act_clk) begin
    act_q <= act_in;
  end

  // Take the shadow weight with the swap slot
  always_ff @(posedge weight_clk) begin
    weight_q <= shadow_q;
  end

  // Shift the shadow weight chain
  always_ff @(posedge shadow_clk) begin
    shadow_q <= shadow_in;
  end

  // Multiply
  always_ff @(posedge prod_clk) begin
    prod_q <= signed'(act_q) * signed'(weight_q);
  end

  // Add the product to the partial sum from the north
  always_ff @(posedge psum_clk) begin
    psum_q <= psum_in + {{(PSUM_BITS - PROD_BITS){prod_q[PROD_BITS-1]}}, prod_q};
  end

  assign act_out       = act_q;
  assign act_out_valid = act_valid_q;
  assign act_out_swap  = act_swap_q;
  assign psum_out      = psum_q;
  assign shadow_out    = shadow_q;

endmodule
