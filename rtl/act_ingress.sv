// Activation ingress buffer

module act_ingress
  import conv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   port_hold,
  input  logic                   test_mode,

  input  logic [STREAM_BITS-1:0] act_data,
  input  logic                   act_valid,
  output logic                   act_ready,

  input  logic                   pop,
  output logic [STREAM_BITS-1:0] head_data,
  output logic                   head_valid
);

  logic [STREAM_BITS-1:0] entry_data [2];
  logic [1:0]             entry_valid;
  logic [1:0]             entry_valid_next;
  logic                   write_ptr;
  logic                   read_ptr;
  logic                   push;
  logic                   ready_q;
  logic                   head_valid_q;

  // Hold ready low in test, where the register shifts scan data
  assign act_ready = ready_q && !test_mode;
  assign push      = act_valid && act_ready;

  // Track which entries hold a slot
  always_comb begin
    entry_valid_next = entry_valid;
    if (push) begin
      entry_valid_next[write_ptr] = 1'b1;
    end
    if (pop) begin
      entry_valid_next[read_ptr] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_ptr   <= 1'b0;
      read_ptr    <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_ptr   <= write_ptr ^ push;
      read_ptr    <= read_ptr ^ pop;
    end
  end

  // Keep the head's flag in a register of its own for the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= entry_valid_next[read_ptr ^ pop];
    end
  end

  // Keep ready high while an entry is free after this edge
  always_ff @(posedge clk) begin
    ready_q <= !port_hold && !(&entry_valid_next);
  end

  // Load each free entry from the port
  // An empty entry follows act_data on every edge, so the write enable does not depend on act_valid.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                   entry_clk;
    logic [STREAM_BITS-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!entry_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= act_data;
    end

    assign entry_data[i] = entry_q;
  end

  assign head_data  = entry_data[read_ptr];
  assign head_valid = head_valid_q;

endmodule
