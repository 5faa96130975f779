// Weight stream loader

module weight_loader
  import conv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          port_hold,
  input  logic                          test_mode,

  input  logic [STREAM_BITS-1:0]        wgt_data,
  input  logic                          wgt_valid,
  output logic                          wgt_ready,

  input  logic                          load_start,
  input  logic [ROWS-1:0]               load_mask,
  output logic                          busy,
  output logic                          load_done,

  output logic [STREAM_BITS-1:0]        bias_data,
  output logic [BIAS_BEATS-1:0]         bias_write,

  output logic [TILE_GRID_ROWS-1:0]     tile_shift,
  output logic [ARRAY_COLS*WGT_BITS-1:0] tile_data
);

  localparam int ROW_BITS   = ARRAY_COLS * WGT_BITS;
  localparam int LOAD_BEATS = BIAS_BEATS + ROWS * ROW_BEATS;
  localparam int BEAT_BITS  = $clog2(LOAD_BEATS + 1);
  localparam int BIAS_IDX   = $clog2(BIAS_BEATS);
  localparam int ROW_IDX    = $clog2(ROWS);

  logic [STREAM_BITS-1:0] entry_data [2];
  logic [1:0]             entry_valid;
  logic [1:0]             entry_valid_next;
  logic                   write_ptr;
  logic                   read_ptr;
  logic                   push;
  logic                   pop;
  logic                   ready_q;
  logic [STREAM_BITS-1:0] head_data;
  logic                   head_valid;

  logic [BEAT_BITS-1:0]   beats_left;
  logic [BEAT_BITS-1:0]   row_beats;
  logic [BEAT_BITS-1:0]   row_beats_q;
  logic                   count_rows_q;
  logic                   add_rows_q;
  logic [BEAT_BITS-1:0]   beats_due;
  logic [BEAT_BITS-1:0]   beats_after;

  logic                   in_bias;
  logic                   in_rows;
  logic [BIAS_IDX-1:0]    bias_index;
  logic [ROW_IDX-1:0]     row_index;
  logic [ROWS-1:0]        mask_q;
  logic                   row_used;
  logic                   part_last;
  logic                   row_step;
  logic                   shift_q;
  logic [ROW_BITS-1:0]    row_q;

  // Input buffer
  // Hold ready low in test, where the register shifts scan data
  assign wgt_ready = ready_q && !test_mode;
  assign push      = wgt_valid && wgt_ready;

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
      entry_q <= wgt_data;
    end

    assign entry_data[i] = entry_q;
  end

  assign head_data  = entry_data[read_ptr];
  assign head_valid = entry_valid[read_ptr];

  // Count the beats the port still owes this load
  // The row beats join the count two edges after the start, from the mask register, which is safe because
  // the bias beats alone keep the count above zero until then.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_rows_q <= 1'b0;
      add_rows_q   <= 1'b0;
    end else begin
      count_rows_q <= load_start;
      add_rows_q   <= count_rows_q;
    end
  end

  always_comb begin
    row_beats = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_beats = row_beats + (mask_q[r] ? BEAT_BITS'(ROW_BEATS) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (count_rows_q) begin
      row_beats_q <= row_beats;
    end
  end

  // Both counts are ready before the late port valid picks one.
  assign beats_due   = beats_left + (add_rows_q ? row_beats_q : '0);
  assign beats_after = beats_due - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
    end else if (load_start) begin
      beats_left <= BEAT_BITS'(BIAS_BEATS);
    end else begin
      beats_left <= push ? beats_after : beats_due;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= !port_hold && !(&entry_valid_next)
               && (load_start || beats_due > BEAT_BITS'(1) || (beats_due != '0 && !push));
  end

  // Walk the bias beats, then rows 15 down to 0
  assign row_used = mask_q[ROWS-1];
  assign pop      = head_valid && (in_bias || (in_rows && row_used));
  assign row_step = in_rows && (!row_used || (head_valid && part_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_bias <= 1'b0;
      in_rows <= 1'b0;
    end else begin
      if (load_start) begin
        in_bias <= 1'b1;
      end else if (in_bias && head_valid && bias_index == BIAS_IDX'(BIAS_BEATS - 1)) begin
        in_bias <= 1'b0;
        in_rows <= 1'b1;
      end else if (row_step && row_index == '0) begin
        in_rows <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      bias_index <= '0;
    end else if (in_bias && head_valid) begin
      bias_index <= bias_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      mask_q    <= load_mask;
      row_index <= ROW_IDX'(ROWS - 1);
    end else if (row_step) begin
      mask_q    <= mask_q << 1;
      row_index <= row_index - 1'b1;
    end
  end

  for (genvar k = 0; k < BIAS_BEATS; k++) begin : g_bias_write
    assign bias_write[k] = in_bias && head_valid && bias_index == BIAS_IDX'(k);
  end

  // Gather each row, or zero it when its mask bit is clear
  if (ROW_BEATS == 1) begin : g_one_part
    logic row_clk;

    assign part_last = 1'b1;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (in_rows && (!row_used || head_valid)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_used ? head_data[ROW_BITS-1:0] : '0;
    end
  end else begin : g_parts
    localparam int PART_IDX = $clog2(ROW_BEATS);

    logic [PART_IDX-1:0] part;

    assign part_last = part == PART_IDX'(ROW_BEATS - 1);

    always_ff @(posedge clk) begin
      if (load_start) begin
        part <= '0;
      end else if (in_rows && row_used && head_valid) begin
        part <= part_last ? '0 : part + 1'b1;
      end
    end

    for (genvar p = 0; p < ROW_BEATS; p++) begin : g_part
      localparam int LO    = p * STREAM_BITS;
      localparam int WIDTH = (ROW_BITS - LO < STREAM_BITS) ? ROW_BITS - LO : STREAM_BITS;

      logic             part_clk;
      logic [WIDTH-1:0] part_q;

      clock_gate u_part_gate (
        .clk         (clk),
        .enable      (in_rows && (!row_used || (head_valid && part == PART_IDX'(p)))),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      always_ff @(posedge part_clk) begin
        part_q <= row_used ? head_data[WIDTH-1:0] : '0;
      end

      assign row_q[LO +: WIDTH] = part_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_q <= 1'b0;
    end else begin
      shift_q <= row_step;
    end
  end

  // Carry the shift to every tile row and the row data to tile row 0
  for (genvar tr = 0; tr < TILE_GRID_ROWS; tr++) begin : g_tile_row
    logic shift_stage_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        shift_stage_q <= 1'b0;
      end else begin
        shift_stage_q <= shift_q;
      end
    end

    assign tile_shift[tr] = shift_stage_q;

    if (tr == 0) begin : g_data
      logic                data_clk;
      logic [ROW_BITS-1:0] data_stage_q;

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (shift_q),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_stage_q <= row_q;
      end

      assign tile_data = data_stage_q;
    end
  end

  assign busy       = in_bias || in_rows;
  assign load_done  = row_step && row_index == '0;
  assign bias_data  = head_data;

endmodule
