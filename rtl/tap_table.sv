// Tap schedule table

module tap_table
  import conv_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          write,
  input  logic [TABLE_INDEX_BITS-1:0]   write_entry,
  input  logic [1:0]                    write_word,
  input  logic [31:0]                   write_data,

  input  logic [TABLE_INDEX_BITS-1:0]   mask_entry,
  output logic [ROWS-1:0]               mask,

  input  logic [TABLE_DEPTH-1:0]        lane_entry,
  output logic [ROWS*LANE_SEL_BITS-1:0] lanes,

  input  logic [TABLE_INDEX_BITS-1:0]   read_entry,
  input  logic [1:0]                    read_word,
  output logic [31:0]                   read_data
);

  localparam int HALF = ROWS * LANE_SEL_BITS / 2;

  logic [ROWS*LANE_SEL_BITS-1:0] lanes_q [TABLE_DEPTH];
  logic [ROWS-1:0]               mask_q  [TABLE_DEPTH];

  // Store each word behind its own clock gate
  for (genvar e = 0; e < TABLE_DEPTH; e++) begin : g_entry
    logic            lo_clk;
    logic            hi_clk;
    logic            mask_clk;
    logic [HALF-1:0] lo_q;
    logic [HALF-1:0] hi_q;
    logic [ROWS-1:0] entry_mask_q;

    clock_gate u_lo_gate (
      .clk         (clk),
      .enable      (write && write_entry == TABLE_INDEX_BITS'(e) && write_word == 2'd0),
      .test_enable (scan_en),
      .gated_clk   (lo_clk)
    );

    clock_gate u_hi_gate (
      .clk         (clk),
      .enable      (write && write_entry == TABLE_INDEX_BITS'(e) && write_word == 2'd1),
      .test_enable (scan_en),
      .gated_clk   (hi_clk)
    );

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (write && write_entry == TABLE_INDEX_BITS'(e) && write_word == 2'd2),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge lo_clk) begin
      lo_q <= write_data[HALF-1:0];
    end

    always_ff @(posedge hi_clk) begin
      hi_q <= write_data[HALF-1:0];
    end

    always_ff @(posedge mask_clk) begin
      entry_mask_q <= write_data[ROWS-1:0];
    end

    assign lanes_q[e] = {hi_q, lo_q};
    assign mask_q[e]  = entry_mask_q;
  end

  // Read the loader's mask and the issuing pass's lanes
  assign mask  = mask_q[mask_entry];
  always_comb begin
    lanes = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      lanes = lanes | (lanes_q[e] & {(ROWS*LANE_SEL_BITS){lane_entry[e]}});
    end
  end

  // Read one word for the register block
  always_comb begin
    case (read_word)
      2'd0:    read_data = lanes_q[read_entry][HALF-1:0];
      2'd1:    read_data = lanes_q[read_entry][2*HALF-1:HALF];
      2'd2:    read_data = 32'(mask_q[read_entry]);
      default: read_data = '0;
    endcase
  end

endmodule
