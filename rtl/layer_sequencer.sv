// Layer and pass sequencer

module layer_sequencer
  import conv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        start_req,
  input  logic                        clear_req,
  input  logic [15:0]                 cfg_passes,
  input  logic [15:0]                 cfg_slots,
  input  logic [TABLE_INDEX_BITS-1:0] cfg_base,
  input  logic [TABLE_INDEX_BITS:0]   cfg_length,

  input  logic                        head_valid,
  input  logic                        credit_return,
  input  logic                        swap_left,

  input  logic                        loader_busy,
  input  logic                        load_done,
  output logic                        load_start,
  output logic [TABLE_INDEX_BITS-1:0] mask_entry,
  output logic [TABLE_DEPTH-1:0]      lane_entry,

  output logic                        issue,
  output logic                        issue_first,

  output logic                        busy,
  output logic                        queued,
  output logic [7:0]                  done_count,
  output logic                        credit_overflow,
  output logic [CREDIT_BITS-1:0]      credit_count
);

  localparam int DONE_DELAY = ARRAY_COLS + 19;

  logic                        start_req_q;
  logic                        clear_req_q;
  logic                        start;
  logic                        clear;

  logic                        cur_valid;
  logic [15:0]                 cur_more;
  logic                        next_valid;
  logic                        next_to_load;
  logic [15:0]                 next_more;
  logic [15:0]                 next_passes;
  logic [TABLE_INDEX_BITS-1:0] next_base;
  logic [TABLE_INDEX_BITS-1:0] next_wrap;
  logic                        promote;
  logic                        start_now;
  logic                        start_next;

  logic                        load_busy;
  logic [15:0]                 load_left;
  logic [TABLE_INDEX_BITS-1:0] load_entry;
  logic [TABLE_INDEX_BITS-1:0] load_base;
  logic [TABLE_INDEX_BITS-1:0] load_wrap;
  logic                        take_next;
  logic                        loaded;
  logic                        swap_out;
  logic [TABLE_DEPTH-1:0]      pass_entry_q;
  logic                        pass_last_q;

  logic                        can_issue;
  logic                        in_pass;
  logic [15:0]                 slots_left;
  logic                        issue_last_pass;
  logic                        slot_last;
  logic                        pass_last;
  logic                        layer_end;

  logic                        credit_full;
  logic                        credit_in;
  logic [CREDIT_BITS-1:0]      credit_plus;
  logic [CREDIT_BITS-1:0]      credit_minus;
  logic                        credit_ok_q;
  logic [CREDIT_BITS-1:0]      credit_q;
  logic                        overflow_q;
  logic [DONE_DELAY-1:0]       done_line;
  logic [7:0]                  done_q;

  // Detect each request from the register block once
  // These samples have no reset, so a request still high when a core reset ends is not seen again.
  always_ff @(posedge clk) begin
    start_req_q <= start_req;
    clear_req_q <= clear_req;
  end

  assign start = start_req && !start_req_q;
  assign clear = clear_req && !clear_req_q;

  // Issue one slot or a bubble
  assign can_issue   = cur_valid && head_valid && credit_ok_q;
  assign issue_first = can_issue && !in_pass && loaded;
  assign issue       = can_issue && (in_pass || loaded);
  assign slot_last   = in_pass ? slots_left == 16'd1 : cur_more == '0;
  assign pass_last   = in_pass ? issue_last_pass : pass_last_q;
  assign layer_end   = issue && slot_last && pass_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pass <= 1'b0;
    end else if (issue) begin
      in_pass <= !slot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slots_left <= in_pass ? slots_left - 16'd1 : cur_more;
    end
    if (issue_first) begin
      issue_last_pass <= pass_last_q;
    end
  end

  // Keep the running and the queued layer
  // Each copy holds its slot count less one, so that the first slot of a pass needs no subtraction. A start
  // that meets the end of the running layer is queued and moves up one edge later, which keeps issue off
  // the start path.
  assign start_now  = start && !cur_valid;
  assign start_next = start && cur_valid;
  assign promote    = next_valid && (layer_end || !cur_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid    <= 1'b0;
      next_valid   <= 1'b0;
      next_to_load <= 1'b0;
    end else begin
      cur_valid  <= start_now || promote || (cur_valid && !layer_end);
      next_valid <= start_next || (next_valid && !promote);

      if (start_next) begin
        next_to_load <= 1'b1;
      end else if (take_next) begin
        next_to_load <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      cur_more <= next_more;
    end else if (start_now) begin
      cur_more <= cfg_slots - 16'd1;
    end

    if (start_next) begin
      next_more   <= cfg_slots - 16'd1;
      next_passes <= cfg_passes;
      next_base   <= cfg_base;
      next_wrap   <= cfg_base + TABLE_INDEX_BITS'(cfg_length - 1'b1);
    end
  end

  // Walk the passes to load, one pass ahead of issue at most
  // A layer's loads all start before its last slot issues, so the walk is free whenever no layer runs.
  assign take_next  = !load_busy && next_to_load;
  assign load_start = load_busy && !loaded && !loader_busy && (!swap_out || swap_left);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy <= 1'b0;
    end else if (start_now || take_next) begin
      load_busy <= 1'b1;
    end else if (load_start && load_left == 16'd1) begin
      load_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      load_left  <= cfg_passes;
      load_entry <= cfg_base;
      load_base  <= cfg_base;
      load_wrap  <= cfg_base + TABLE_INDEX_BITS'(cfg_length - 1'b1);
    end else if (take_next) begin
      load_left  <= next_passes;
      load_entry <= next_base;
      load_base  <= next_base;
      load_wrap  <= next_wrap;
    end else if (load_start) begin
      load_left  <= load_left - 16'd1;
      load_entry <= (load_entry == load_wrap) ? load_base : load_entry + 1'b1;
    end
  end

  // Keep the loaded pass's entry one-hot, so that the crossbar's select is one AND-OR away from the table
  always_ff @(posedge clk) begin
    if (load_start) begin
      pass_entry_q <= TABLE_DEPTH'(1) << load_entry;
      pass_last_q  <= load_left == 16'd1;
    end
  end

  // Track the loaded pass and its swap mark
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded   <= 1'b0;
      swap_out <= 1'b0;
    end else begin
      if (load_done) begin
        loaded <= 1'b1;
      end else if (issue_first) begin
        loaded <= 1'b0;
      end

      if (issue_first) begin
        swap_out <= 1'b1;
      end else if (swap_left) begin
        swap_out <= 1'b0;
      end
    end
  end

  // Count credits
  // A returned credit counts before a slot issued at the same edge, so it overflows a full count.
  assign credit_full = credit_q == CREDIT_BITS'(CREDITS);
  assign credit_in   = credit_return && !credit_full;
  assign credit_plus  = credit_q + CREDIT_BITS'(credit_in);
  assign credit_minus = credit_plus - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q    <= CREDIT_BITS'(CREDITS);
      credit_ok_q <= 1'b1;
      overflow_q  <= 1'b0;
    end else begin
      credit_q    <= issue ? credit_minus : credit_plus;
      credit_ok_q <= issue ? credit_minus != '0 : credit_plus != '0;
      overflow_q  <= (credit_return && credit_full) || (overflow_q && !clear);
    end
  end

  // Count a layer done when its last partial-sum slot leaves
  // A one-slot layer can end a cycle after the one before it, so each end needs its own place in the line.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_line <= '0;
      done_q    <= '0;
    end else begin
      done_line <= {done_line[DONE_DELAY-2:0], layer_end};
      if (done_line[DONE_DELAY-1]) begin
        done_q <= done_q + 8'd1;
      end
    end
  end

  assign mask_entry      = load_entry;
  assign lane_entry      = pass_entry_q;
  assign busy            = cur_valid || next_valid || done_line != '0;
  assign queued          = next_valid;
  assign done_count      = done_q;
  assign credit_overflow = overflow_q;
  assign credit_count    = credit_q;

endmodule
