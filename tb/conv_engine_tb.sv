// Engine testbench

`timescale 1ns/1ps

module conv_engine_tb;
  import conv_pkg::*;
  import bench_pkg::*;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_PASSES = 12'h008;
  localparam logic [11:0] A_SLOTS = 12'h00C;
  localparam logic [11:0] A_SCHEDULE = 12'h010;
  localparam logic [11:0] A_CREDIT_COUNT = 12'h014;
  localparam logic [11:0] A_PARAMS = 12'h018;
  localparam logic [31:0] PARAMS_VALUE = 32'(COLS) | (32'(CREDITS) << 8) | (32'(TABLE_DEPTH) << 16);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  EngineModel m = new();

  // Ports
  logic clk;
  logic rst_n;
  logic [127:0] act_data;
  logic act_valid;
  logic act_ready;
  logic [127:0] wgt_data;
  logic wgt_valid;
  logic wgt_ready;
  logic [PSUM_W-1:0] psum_data;
  logic psum_valid;
  logic psum_credit;
  logic axi_aclk;
  logic axi_aresetn;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  conv_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .act_data(act_data),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .wgt_data(wgt_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .psum_data(psum_data),
    .psum_valid(psum_valid),
    .psum_credit(psum_credit),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real period_ns;
  longint cycle;

  // Raise both clocks in one statement list, so that the flops on either
  // clock sample the values from before the shared edge. The runs drive the
  // engine's inputs at falling edges of clk, and always blocks drive them
  // with nonblocking assignments, so every input change reaches the engine at
  // a known edge whatever order the simulator gives to processes.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.90909;
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Errors and watchdog
  // ---------------------------------------------------------------------------

  string test_name;
  int watchdog_cycles;
  bit armed;

  function automatic void fail(string message);
    m.report(cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  initial begin
    armed = 1'b0;
    watchdog_cycles = 400000;
  end

  always @(posedge clk) begin
    if (cycle > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("%0d errors", m.errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream drivers
  // ---------------------------------------------------------------------------

  int act_gap;
  int wgt_gap;
  bit act_hold;
  int act_budget;
  int wgt_budget;
  longint act_taken;
  longint wgt_taken;
  bit act_reset_seen;
  bit wgt_reset_seen;

  initial begin
    act_valid = 1'b0;
    act_data = '0;
    wgt_valid = 1'b0;
    wgt_data = '0;
    act_gap = 0;
    wgt_gap = 0;
    act_hold = 1'b0;
    act_budget = -1;
    wgt_budget = -1;
    act_taken = 0;
    wgt_taken = 0;
    act_reset_seen = 1'b0;
    wgt_reset_seen = 1'b0;
  end

  function automatic bit go(int gap);
    return gap == 0 || int'($urandom_range(99)) >= gap;
  endfunction

  // A transfer at E0 completes and its slot is lost; the queue empties there
  always @(posedge clk) begin
    if (act_valid && act_ready) begin
      m.on_slot(act_data, !rst_n, cycle);
      act_taken++;
      if (act_budget > 0) act_budget--;
    end
    if (!rst_n && !act_reset_seen) begin
      m.act_q.delete();
      m.act_layer_q.delete();
      m.act_index_q.delete();
      act_valid <= 1'b0;
    end else if (!act_valid || act_ready) begin
      if (m.act_q.size() > 0 && !act_hold && act_budget != 0 && go(act_gap)) begin
        act_valid <= 1'b1;
        act_data <= m.act_q[0];
      end else begin
        act_valid <= 1'b0;
        act_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
    act_reset_seen = !rst_n;
  end

  always @(posedge clk) begin
    if (wgt_valid && wgt_ready) begin
      void'(m.wgt_q.pop_front());
      wgt_taken++;
      if (wgt_budget > 0) wgt_budget--;
    end
    if (!rst_n && !wgt_reset_seen) begin
      m.wgt_q.delete();
      wgt_valid <= 1'b0;
    end else if (!wgt_valid || wgt_ready) begin
      if (m.wgt_q.size() > 0 && wgt_budget != 0 && go(wgt_gap)) begin
        wgt_valid <= 1'b1;
        wgt_data <= m.wgt_q[0];
      end else begin
        wgt_valid <= 1'b0;
        wgt_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
    wgt_reset_seen = !rst_n;
  end

  // ---------------------------------------------------------------------------
  // Partial sums and credits
  // ---------------------------------------------------------------------------

  int credit_delay_min;
  int credit_delay_max;
  bit credit_enable;
  bit credit_force;
  bit credit_auto;
  int credit_grant;
  int credit_ring [256];
  int credit_pending;
  bit psum_reset_seen;

  initial begin
    credit_delay_min = 2;
    credit_delay_max = 2;
    credit_enable = 1'b1;
    credit_force = 1'b0;
    credit_grant = 0;
    credit_auto = 1'b0;
    psum_credit = 1'b0;
    credit_pending = 0;
    psum_reset_seen = 1'b0;
    foreach (credit_ring[i]) credit_ring[i] = 0;
  end

  always @(posedge clk) begin
    int delay;
    if (psum_credit && credit_auto && rst_n) m.credits_returned++;
    if (psum_valid && armed && m.on_psum(psum_data, cycle)) begin
      delay = credit_delay_min;
      if (credit_delay_max > credit_delay_min)
        delay += int'($urandom_range(credit_delay_max - credit_delay_min));
      credit_ring[(cycle + delay) % 256]++;
    end

    // The accumulator partition is reset with the engine
    if (!rst_n && !psum_reset_seen) begin
      m.core_reset();
      foreach (credit_ring[i]) credit_ring[i] = 0;
      credit_pending = 0;
    end
    psum_reset_seen = !rst_n;

    // Return credits one a cycle; credit_force, written by the runs, adds
    // pulses one edge after it is set
    credit_pending += credit_ring[cycle % 256];
    credit_ring[cycle % 256] = 0;
    if (rst_n && credit_pending > 0 && (credit_enable || credit_grant > 0)) begin
      credit_auto <= 1'b1;
      psum_credit <= 1'b1;
      credit_pending--;
      if (!credit_enable) credit_grant--;
    end else begin
      credit_auto <= 1'b0;
      psum_credit <= credit_force;
    end
    if (armed && rst_n && m.psums_seen - m.credits_returned > CREDITS)
      fail($sformatf("%0d partial sums unanswered, more than CREDITS", m.psums_seen - m.credits_returned));
  end

  // Hand every unanswered sum back to the credit queue
  task automatic settle_credits();
    foreach (credit_ring[i]) credit_ring[i] = 0;
    credit_pending = int'(m.psums_seen - m.credits_returned);
  endtask

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  longint core_e0;
  longint core_ek;
  bit core_low;
  longint psum_drained [N];
  logic [PSUM_W-1:0] psum_before;
  longint psum_held;
  longint psum_held_after_reset;
  longint axi_a0;
  longint axi_ak;
  bit axi_low;
  longint disturbed;
  bit act_ready_prev;
  bit act_valid_prev;
  bit wgt_ready_prev;
  bit wgt_valid_prev;
  int axi_parity;
  int writes_open;
  int reads_open;

  initial begin
    core_e0 = -100;
    core_ek = -100;
    core_low = 1'b0;
    foreach (psum_drained[c]) psum_drained[c] = NEVER;
    psum_held = 0;
    psum_held_after_reset = 0;
    axi_a0 = -100;
    axi_ak = -100;
    axi_low = 1'b0;
    disturbed = 0;
    act_ready_prev = 1'b0;
    act_valid_prev = 1'b0;
    wgt_ready_prev = 1'b0;
    wgt_valid_prev = 1'b0;
    axi_parity = 0;
    writes_open = 0;
    reads_open = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_low) begin
        core_e0 = cycle;
        for (int c = 0; c < N; c++) psum_drained[c] = cycle + 3 + N - c;
      end
      core_ek = cycle;
    end
    core_low = !rst_n;
    if (!rst_n || test_mode) disturbed = cycle;
    if (test_mode || scan_en) foreach (psum_drained[c]) psum_drained[c] = NEVER;

    // Partial sums held between slots. The tiles' valid bits are cleared at
    // E3, so the partial sum of cell (15, c) loads at E3 at the latest, and
    // the deskew and egress carry it to psum_data N - c edges later. Column c
    // may change with psum_valid low only up to that edge, because a bubble
    // or a cleared valid bit keeps that register's clock gated.
    if (armed && !psum_valid) begin
      for (int c = 0; c < N; c++) begin
        if (cycle - 1 <= psum_drained[c]) continue;
        if (psum_data[24 * c +: 24] !== psum_before[24 * c +: 24])
          fail($sformatf("psum_data column %0d changed with psum_valid low, %0d edges after E0 of a core reset",
                         c, cycle - 1 - core_e0));
        psum_held++;
        if (cycle - 1 <= psum_drained[c] + 64) psum_held_after_reset++;
      end
    end
    psum_before = psum_data;

    // Ready and valid low from E1 to E(k+4)
    if (armed && cycle > core_e0 && cycle <= core_ek + 4) begin
      if (act_ready) fail($sformatf("act_ready high at E0 + %0d of a core reset", cycle - core_e0));
      if (wgt_ready) fail($sformatf("wgt_ready high at E0 + %0d of a core reset", cycle - core_e0));
      if (psum_valid) fail($sformatf("psum_valid high at E0 + %0d of a core reset", cycle - core_e0));
    end

    // A raised ready stays up until its transfer
    if (armed && cycle > disturbed + 1) begin
      if (act_ready_prev && !act_valid_prev && !act_ready) fail("act_ready withdrawn without a transfer");
      if (wgt_ready_prev && !wgt_valid_prev && !wgt_ready) fail("wgt_ready withdrawn without a transfer");
    end
    act_ready_prev = act_ready;
    act_valid_prev = act_valid;
    wgt_ready_prev = wgt_ready;
    wgt_valid_prev = wgt_valid;

    // Handshake outputs held low in test mode
    if (armed && test_mode) begin
      if (act_ready || wgt_ready || psum_valid)
        fail($sformatf("test_mode: act_ready %b wgt_ready %b psum_valid %b", act_ready, wgt_ready, psum_valid));
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
        fail($sformatf("test_mode: awready %b wready %b bvalid %b arready %b rvalid %b", axi_awready,
                       axi_wready, axi_bvalid, axi_arready, axi_rvalid));
    end
  end

  // A response that the manager holds off keeps its valid, data and response
  // until it is taken, and the channel takes no new request meanwhile
  bit r_held;
  logic [31:0] r_held_data;
  logic [1:0] r_held_resp;
  bit b_held;
  logic [1:0] b_held_resp;

  always @(posedge axi_aclk) begin
    if (armed && axi_aresetn && !test_mode) begin
      if (r_held && !axi_rvalid) fail("axi_rvalid fell with axi_rready low");
      else if (r_held && (axi_rdata !== r_held_data || axi_rresp !== r_held_resp))
        fail($sformatf("read response changed with axi_rready low: 0x%08h %b, then 0x%08h %b", r_held_data,
                       r_held_resp, axi_rdata, axi_rresp));
      if (b_held && !axi_bvalid) fail("axi_bvalid fell with axi_bready low");
      else if (b_held && axi_bresp !== b_held_resp)
        fail($sformatf("write response changed with axi_bready low: %b, then %b", b_held_resp, axi_bresp));
      if (axi_rvalid && axi_arready) fail("axi_arready high with a read response pending");
      if (axi_bvalid && (axi_awready || axi_wready))
        fail($sformatf("axi_awready %b axi_wready %b with a write response pending", axi_awready, axi_wready));
    end
    r_held = axi_aresetn && !test_mode && axi_rvalid && !axi_rready;
    r_held_data = axi_rdata;
    r_held_resp = axi_rresp;
    b_held = axi_aresetn && !test_mode && axi_bvalid && !axi_bready;
    b_held_resp = axi_bresp;
  end

  // AXI handshake outputs low from A1 to A(k+2); every response answers a request
  always @(posedge axi_aclk) begin
    axi_parity = int'(cycle % 2);
    if (!axi_aresetn) begin
      if (!axi_low) axi_a0 = cycle;
      axi_ak = cycle;
      writes_open = 0;
      reads_open = 0;
    end else begin
      if (axi_awvalid && axi_awready) writes_open++;
      if (axi_bvalid && axi_bready) begin
        if (writes_open == 0 && armed) fail("axi_bvalid with no write open");
        else if (writes_open > 0) writes_open--;
      end
      if (axi_arvalid && axi_arready) reads_open++;
      if (axi_rvalid && axi_rready) begin
        if (reads_open == 0 && armed) fail("axi_rvalid with no read open");
        else if (reads_open > 0) reads_open--;
      end
    end
    axi_low = !axi_aresetn;
    if (armed && cycle > axi_a0 && cycle <= axi_ak + 4) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
        fail($sformatf("AXI handshake output high at A0 + %0d of an AXI reset", (cycle - axi_a0) / 2));
    end
  end

  // Print the handshakes of a window of edges (+trace_from=N +trace_to=M)
  longint trace_from;
  longint trace_to;

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
  end

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to)
      $display("edge %0d axi %b rst_n %b act %b%b wgt %b%b psum %b credit %b%b%b tm %b | arst %b aw %b%b w %b%b b %b%b ar %b%b r %b%b",
               cycle, axi_aclk, rst_n, act_valid, act_ready, wgt_valid, wgt_ready, psum_valid, psum_credit, credit_auto, credit_force, test_mode,
               axi_aresetn, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready,
               axi_arvalid, axi_arready, axi_rvalid, axi_rready);
  end

  // ---------------------------------------------------------------------------
  // Tile at its own ports
  // ---------------------------------------------------------------------------

  // A tile of its own runs beside every run. The engine's rows enter the
  // tiles in step and its outputs show a tile's registers only with a valid
  // slot, so a bubble's gated clock or a valid bit left set by a reset never
  // reaches an engine port. This tile takes independent rows and resets in
  // mid-traffic, and every output is compared in every cycle with the
  // specification's MAC cell table.
  localparam int TILE_SEGMENTS = 16;
  localparam int TILE_MISMATCHES_SHOWN = 12;

  logic tile_rst_n;
  logic [TILE_ROWS*ACT_BITS-1:0] tile_act_in;
  logic [TILE_ROWS-1:0] tile_valid_in;
  logic [TILE_ROWS-1:0] tile_swap_in;
  logic [TILE_ROWS*ACT_BITS-1:0] tile_act_out;
  logic [TILE_ROWS-1:0] tile_valid_out;
  logic [TILE_ROWS-1:0] tile_swap_out;
  logic [COLS*PSUM_BITS-1:0] tile_psum_in;
  logic [COLS*WGT_BITS-1:0] tile_wgt_in;
  logic tile_shift;
  logic [COLS*PSUM_BITS-1:0] tile_psum_out;
  logic [COLS*WGT_BITS-1:0] tile_wgt_out;
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out;

  conv_tile lone_tile (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(1'b0),
    .scan_in({TILE_SCAN_CHAINS{1'b0}}),
    .scan_out(tile_scan_out),
    .act_in_data(tile_act_in),
    .act_in_valid(tile_valid_in),
    .act_in_swap(tile_swap_in),
    .act_out_data(tile_act_out),
    .act_out_valid(tile_valid_out),
    .act_out_swap(tile_swap_out),
    .psum_in_data(tile_psum_in),
    .wgt_in_data(tile_wgt_in),
    .wgt_in_shift(tile_shift),
    .psum_out_data(tile_psum_out),
    .wgt_out_data(tile_wgt_out)
  );

  // Cell registers as the table gives them; data registers have no reset, so
  // each carries a known flag until it loads a known value
  bit cell_valid [TILE_ROWS][COLS];
  bit cell_swap [TILE_ROWS][COLS];
  bit cell_product_valid [TILE_ROWS][COLS];
  logic [ACT_BITS-1:0] cell_act [TILE_ROWS][COLS];
  logic [WGT_BITS-1:0] cell_weight [TILE_ROWS][COLS];
  logic [WGT_BITS-1:0] cell_shadow [TILE_ROWS][COLS];
  logic [PROD_BITS-1:0] cell_product [TILE_ROWS][COLS];
  logic [PSUM_BITS-1:0] cell_psum [TILE_ROWS][COLS];
  bit act_known [TILE_ROWS][COLS];
  bit weight_known [TILE_ROWS][COLS];
  bit shadow_known [TILE_ROWS][COLS];
  bit product_known [TILE_ROWS][COLS];
  bit psum_known [TILE_ROWS][COLS];
  bit tile_rst_q;
  bit tile_rst_known;
  bit tile_valids_known;
  bit tile_gates_known;
  bit act_out_loaded [TILE_ROWS];
  bit psum_out_loaded [COLS];
  bit wgt_out_loaded [COLS];
  logic [TILE_ROWS*ACT_BITS-1:0] tile_act_seen;
  logic [COLS*PSUM_BITS-1:0] tile_psum_seen;
  logic [COLS*WGT_BITS-1:0] tile_wgt_seen;

  int unsigned tile_random_state;
  int tile_mismatches;
  int tile_slots;
  int tile_resets;
  int tile_short_resets;
  int tile_gated_checks;
  bit tile_done;

  // Draw from a generator of its own, so that the engine's stimulus keeps
  // the $urandom sequence that it had without this tile
  function automatic int unsigned tile_random();
    tile_random_state ^= tile_random_state << 13;
    tile_random_state ^= tile_random_state >> 17;
    tile_random_state ^= tile_random_state << 5;
    return tile_random_state;
  endfunction

  function automatic bit tile_chance(int percent);
    return int'(tile_random() % 100) < percent;
  endfunction

  function automatic void tile_mismatch(string message);
    tile_mismatches++;
    if (tile_mismatches <= TILE_MISMATCHES_SHOWN) fail({"lone tile: ", message});
    else m.errors++;
  endfunction

  // Advance the table by one edge, with the inputs now driven. Cells are
  // taken from the south-east corner back, so that each one still reads its
  // west and north neighbours as they were before the edge.
  function automatic void tile_step();
    bit cell_reset;
    bit in_valid;
    bit in_swap;
    logic [ACT_BITS-1:0] in_act;
    bit in_act_known;
    logic [PSUM_BITS-1:0] in_psum;
    bit in_psum_known;
    logic [WGT_BITS-1:0] in_shadow;
    bit in_shadow_known;
    logic signed [PROD_BITS-1:0] product;
    logic signed [PSUM_BITS-1:0] extended;
    cell_reset = tile_rst_known && !tile_rst_q;
    tile_gates_known = tile_valids_known;
    for (int i = 0; i < TILE_ROWS; i++) act_out_loaded[i] = cell_valid[i][COLS-2];
    for (int j = 0; j < COLS; j++) begin
      psum_out_loaded[j] = cell_product_valid[TILE_ROWS-1][j];
      wgt_out_loaded[j] = tile_shift;
    end

    for (int i = TILE_ROWS - 1; i >= 0; i--) begin
      for (int j = COLS - 1; j >= 0; j--) begin
        if (j == 0) begin
          in_valid = tile_valid_in[i];
          in_swap = tile_swap_in[i];
          in_act = tile_act_in[i*ACT_BITS +: ACT_BITS];
          in_act_known = 1'b1;
        end else begin
          in_valid = cell_valid[i][j-1];
          in_swap = cell_swap[i][j-1];
          in_act = cell_act[i][j-1];
          in_act_known = act_known[i][j-1];
        end
        if (i == 0) begin
          in_psum = tile_psum_in[j*PSUM_BITS +: PSUM_BITS];
          in_psum_known = 1'b1;
          in_shadow = tile_wgt_in[j*WGT_BITS +: WGT_BITS];
          in_shadow_known = 1'b1;
        end else begin
          in_psum = cell_psum[i-1][j];
          in_psum_known = psum_known[i-1][j];
          in_shadow = cell_shadow[i-1][j];
          in_shadow_known = shadow_known[i-1][j];
        end

        // Stage 2, stage 1, then the activation and weights
        if (cell_product_valid[i][j]) begin
          extended = $signed(cell_product[i][j]);
          cell_psum[i][j] = in_psum + extended;
          psum_known[i][j] = in_psum_known && product_known[i][j];
        end
        if (cell_valid[i][j]) begin
          product = $signed(cell_act[i][j]) * $signed(cell_weight[i][j]);
          cell_product[i][j] = product;
          product_known[i][j] = act_known[i][j] && weight_known[i][j];
        end
        cell_product_valid[i][j] = !cell_reset && cell_valid[i][j];
        if (in_valid && in_swap) begin
          cell_weight[i][j] = cell_shadow[i][j];
          weight_known[i][j] = shadow_known[i][j];
        end
        if (in_valid) begin
          cell_act[i][j] = in_act;
          act_known[i][j] = in_act_known;
        end
        cell_valid[i][j] = !cell_reset && in_valid;
        cell_swap[i][j] = !cell_reset && in_valid && in_swap;
        if (tile_shift) begin
          cell_shadow[i][j] = in_shadow;
          shadow_known[i][j] = in_shadow_known;
        end
      end
    end

    // Before the first reset no gate enable is known
    if (!tile_valids_known) begin
      foreach (act_known[i, j]) begin
        act_known[i][j] = 1'b0;
        weight_known[i][j] = 1'b0;
        product_known[i][j] = 1'b0;
        psum_known[i][j] = 1'b0;
      end
    end
    tile_valids_known = tile_valids_known || cell_reset;
    tile_rst_q = tile_rst_n;
    tile_rst_known = 1'b1;
  endfunction

  // Compare every output after an edge: marks exactly, data where known, and
  // data whose clock was gated unchanged
  function automatic void tile_check();
    logic [ACT_BITS-1:0] act_now;
    logic [PSUM_BITS-1:0] psum_now;
    logic [WGT_BITS-1:0] wgt_now;
    if (!tile_valids_known) return;
    for (int i = 0; i < TILE_ROWS; i++) begin
      act_now = tile_act_out[i*ACT_BITS +: ACT_BITS];
      if (tile_valid_out[i] !== cell_valid[i][COLS-1])
        tile_mismatch($sformatf("act_out_valid[%0d] %b, the table gives %b", i, tile_valid_out[i], cell_valid[i][COLS-1]));
      if (tile_swap_out[i] !== cell_swap[i][COLS-1])
        tile_mismatch($sformatf("act_out_swap[%0d] %b, the table gives %b", i, tile_swap_out[i], cell_swap[i][COLS-1]));
      if (act_known[i][COLS-1] && act_now !== cell_act[i][COLS-1])
        tile_mismatch($sformatf("act_out_data row %0d 0x%02h, the table gives 0x%02h", i, act_now, cell_act[i][COLS-1]));
      if (tile_gates_known && !act_out_loaded[i]) begin
        tile_gated_checks++;
        if (act_now !== tile_act_seen[i*ACT_BITS +: ACT_BITS])
          tile_mismatch($sformatf("act_out_data row %0d changed with its clock gated", i));
      end
    end
    for (int j = 0; j < COLS; j++) begin
      psum_now = tile_psum_out[j*PSUM_BITS +: PSUM_BITS];
      wgt_now = tile_wgt_out[j*WGT_BITS +: WGT_BITS];
      if (psum_known[TILE_ROWS-1][j] && psum_now !== cell_psum[TILE_ROWS-1][j])
        tile_mismatch($sformatf("psum_out_data column %0d 0x%06h, the table gives 0x%06h", j, psum_now,
                                cell_psum[TILE_ROWS-1][j]));
      if (shadow_known[TILE_ROWS-1][j] && wgt_now !== cell_shadow[TILE_ROWS-1][j])
        tile_mismatch($sformatf("wgt_out_data column %0d 0x%02h, the table gives 0x%02h", j, wgt_now,
                                cell_shadow[TILE_ROWS-1][j]));
      if (tile_gates_known && !psum_out_loaded[j]) begin
        tile_gated_checks++;
        if (psum_now !== tile_psum_seen[j*PSUM_BITS +: PSUM_BITS])
          tile_mismatch($sformatf("psum_out_data column %0d changed with its clock gated", j));
      end
      if (tile_gates_known && !wgt_out_loaded[j]) begin
        tile_gated_checks++;
        if (wgt_now !== tile_wgt_seen[j*WGT_BITS +: WGT_BITS])
          tile_mismatch($sformatf("wgt_out_data column %0d changed with its clock gated", j));
      end
    end
  endfunction

  // Drive one cycle of rows at the given density
  function automatic void tile_drive(int density);
    for (int i = 0; i < TILE_ROWS; i++) begin
      tile_valid_in[i] = tile_chance(density);
      tile_swap_in[i] = tile_chance(20);
      tile_act_in[i*ACT_BITS +: ACT_BITS] = ACT_BITS'(tile_random());
      if (tile_valid_in[i] && tile_rst_n) tile_slots++;
    end
    for (int k = 0; k < COLS * PSUM_BITS / 8; k++) tile_psum_in[k*8 +: 8] = 8'(tile_random());
    for (int k = 0; k < COLS; k++) tile_wgt_in[k*WGT_BITS +: WGT_BITS] = WGT_BITS'(tile_random());
    tile_shift = tile_chance(30);
  endfunction

  // One step at a falling edge: check the last edge, drive the next
  task automatic tile_cycle(int density, bit reset = 1'b0);
    @(negedge clk);
    tile_check();
    tile_act_seen = tile_act_out;
    tile_psum_seen = tile_psum_out;
    tile_wgt_seen = tile_wgt_out;
    tile_rst_n = !reset;
    tile_drive(density);
    tile_step();
  endtask

  // Segments of sparse or dense rows, each ending in a reset of one to three
  // edges that meets a dense stretch, so that slots are in every cell
  initial begin
    int seed;
    int length;
    int density;
    int low_edges;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    tile_random_state = 32'h2545F491 ^ 32'(seed);
    tile_done = 1'b0;
    tile_mismatches = 0;
    tile_slots = 0;
    tile_resets = 0;
    tile_short_resets = 0;
    tile_gated_checks = 0;
    tile_rst_known = 1'b0;
    tile_valids_known = 1'b0;
    tile_gates_known = 1'b0;
    tile_rst_n = 1'b0;
    tile_valid_in = '0;
    tile_swap_in = '0;
    tile_act_in = '0;
    tile_psum_in = '0;
    tile_wgt_in = '0;
    tile_shift = 1'b0;
    repeat (3) tile_cycle(50, 1'b1);

    for (int segment = 0; segment < TILE_SEGMENTS; segment++) begin
      length = 30 + int'(tile_random() % 24);
      density = 25 * (1 + segment % 3);
      repeat (length) tile_cycle(density);
      repeat (8) tile_cycle(95);
      low_edges = 1 + segment % 3;
      tile_resets++;
      if (low_edges == 1) tile_short_resets++;
      repeat (low_edges) tile_cycle(95, 1'b1);
      repeat (4) tile_cycle(95);
    end
    repeat (COLS + 4) tile_cycle(0);
    note($sformatf("lone tile: %0d slots, %0d resets (%0d of one edge), %0d gated outputs held, %0d mismatches",
                   tile_slots, tile_resets, tile_short_resets, tile_gated_checks, tile_mismatches));
    tile_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // One write and one read at a time, each served by its own process so that
  // the small tasks below are all that the simulator inlines at each call.
  // The servers sample at the rising edge of axi_aclk and drive at the next
  // falling edge of clk, so every change reaches the engine one edge later
  // whatever order the simulator gives to processes at an edge.
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  int write_aw_delay;
  int write_w_delay;
  int write_b_delay;
  bit write_busy;
  bit write_request;
  bit write_done;
  logic [1:0] write_resp;
  longint write_effect;
  logic [11:0] read_addr;
  int read_r_delay;
  bit read_busy;
  bit read_request;
  bit read_done;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  longint read_accepted;

  initial begin
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    write_busy = 1'b0;
    write_request = 1'b0;
    write_done = 1'b0;
    read_busy = 1'b0;
    read_request = 1'b0;
    read_done = 1'b0;
  end

  // Write server; the effect edge is the AXI edge before the one that first
  // sees axi_bvalid, and -1 when an AXI reset dropped the write
  initial begin
    bit aw_done;
    bit w_done;
    bit aw_next;
    bit w_next;
    bit b_next;
    bit finished;
    int waited;
    int b_waited;
    forever begin
      wait (write_request);
      write_request = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
      finished = 1'b0;
      waited = 0;
      b_waited = 0;
      write_resp = 2'bxx;
      write_effect = -1;
      @(negedge clk);
      axi_awaddr = write_addr;
      axi_wdata = write_data;
      axi_wstrb = write_strb;
      axi_awvalid = (write_aw_delay == 0);
      axi_wvalid = (write_w_delay == 0);
      axi_bready = (write_b_delay == 0);
      while (!finished) begin
        @(posedge axi_aclk);
        waited++;
        aw_next = axi_awvalid;
        w_next = axi_wvalid;
        b_next = axi_bready;
        if (!axi_aresetn) begin
          aw_next = 1'b0;
          w_next = 1'b0;
          finished = 1'b1;
        end else begin
          // The response held with axi_bready low for write_b_delay edges;
          // the effect edge is counted from the edge that first sees it
          if (axi_bvalid && write_effect < 0) write_effect = cycle - 2;
          if (axi_bvalid && !axi_bready) begin
            b_waited++;
            if (b_waited >= write_b_delay) b_next = 1'b1;
          end
          if (axi_awvalid && axi_awready) begin
            aw_done = 1'b1;
            aw_next = 1'b0;
          end else if (!aw_done && waited == write_aw_delay) begin
            aw_next = 1'b1;
          end
          if (axi_wvalid && axi_wready) begin
            w_done = 1'b1;
            w_next = 1'b0;
          end else if (!w_done && waited == write_w_delay) begin
            w_next = 1'b1;
          end
          if (axi_bvalid && axi_bready) begin
            if (!aw_done || !w_done) fail($sformatf("write 0x%03h answered before its address and data", write_addr));
            write_resp = axi_bresp;
            finished = 1'b1;
          end else if (waited > 2000) begin
            fail($sformatf("write 0x%03h: no response", write_addr));
            aw_next = 1'b0;
            w_next = 1'b0;
            finished = 1'b1;
          end
        end
        @(negedge clk);
        axi_awvalid = aw_next;
        axi_wvalid = w_next;
        axi_bready = finished ? 1'b1 : b_next;
      end
      write_done = 1'b1;
    end
  end

  // Read server; the data are those sampled at the accepting edge
  initial begin
    bit ar_next;
    bit r_next;
    bit finished;
    int waited;
    int r_waited;
    forever begin
      wait (read_request);
      read_request = 1'b0;
      finished = 1'b0;
      waited = 0;
      r_waited = 0;
      read_data = 'x;
      read_resp = 2'bxx;
      read_accepted = -1;
      @(negedge clk);
      axi_araddr = read_addr;
      axi_arvalid = 1'b1;
      axi_rready = (read_r_delay == 0);
      while (!finished) begin
        @(posedge axi_aclk);
        waited++;
        ar_next = axi_arvalid;
        r_next = axi_rready;
        if (!axi_aresetn) begin
          ar_next = 1'b0;
          finished = 1'b1;
        end else begin
          if (axi_arvalid && axi_arready) begin
            read_accepted = cycle;
            ar_next = 1'b0;
          end
          // The data held with axi_rready low for read_r_delay edges
          if (axi_rvalid && !axi_rready) begin
            r_waited++;
            if (r_waited >= read_r_delay) r_next = 1'b1;
          end
          if (axi_rvalid && axi_rready) begin
            if (read_accepted < 0) fail($sformatf("read 0x%03h answered before its address", read_addr));
            read_data = axi_rdata;
            read_resp = axi_rresp;
            finished = 1'b1;
          end else if (waited > 2000) begin
            fail($sformatf("read 0x%03h: no response", read_addr));
            ar_next = 1'b0;
            finished = 1'b1;
          end
        end
        @(negedge clk);
        axi_arvalid = ar_next;
        axi_rready = finished ? 1'b1 : r_next;
      end
      read_done = 1'b1;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output longint effect,
                           input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    wait (!write_busy);
    write_busy = 1'b1;
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_done = 1'b0;
    write_request = 1'b1;
    wait (write_done);
    resp = write_resp;
    effect = write_effect;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output longint accepted, input int r_delay = 0);
    wait (!read_busy);
    read_busy = 1'b1;
    read_addr = addr;
    read_r_delay = r_delay;
    read_done = 1'b0;
    read_request = 1'b1;
    wait (read_done);
    data = read_data;
    resp = read_resp;
    accepted = read_accepted;
    read_busy = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, int aw_delay = 0, int w_delay = 0,
                           int b_delay = 0);
    logic [1:0] resp;
    longint effect;
    axi_write(addr, data, 4'hF, resp, effect, aw_delay, w_delay, b_delay);
    m.last_effect = effect;
    if (resp !== OKAY) fail($sformatf("write 0x%03h = 0x%08h: response %b", addr, data, resp));
    else m.table_write(int'(addr), data);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what,
                            int r_delay = 0);
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    axi_read(addr, data, resp, accepted, r_delay);
    if (resp !== OKAY) fail($sformatf("%s: read of 0x%03h, response %b", what, addr, resp));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under 0x%08h", what, addr, data, value, mask));
  endtask

  task automatic write_entry(int entry, logic [63:0] lanes, logic [15:0] mask);
    write_reg(12'h100 + 12'(16 * entry), lanes[31:0]);
    write_reg(12'h104 + 12'(16 * entry), lanes[63:32]);
    write_reg(12'h108 + 12'(16 * entry), {16'h0, mask});
  endtask

  task automatic expect_table(string what);
    for (int e = 0; e < 16; e++) begin
      expect_reg(12'h100 + 12'(16 * e), m.table_low[e], 32'hFFFFFFFF, {"TAP_LANES_LO ", what});
      expect_reg(12'h104 + 12'(16 * e), m.table_high[e], 32'hFFFFFFFF, {"TAP_LANES_HI ", what});
      expect_reg(12'h108 + 12'(16 * e), {16'h0, m.table_mask[e]}, 32'hFFFFFFFF, {"TAP_MASK ", what});
    end
  endtask

  task automatic configure(int passes, int slots, int schedule);
    write_reg(A_PASSES, 32'(passes));
    write_reg(A_SLOTS, 32'(slots));
    write_reg(A_SCHEDULE, 32'(schedule));
  endtask

  // ---------------------------------------------------------------------------
  // Layer control
  // ---------------------------------------------------------------------------

  localparam int EXPECT_SLVERR = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_EITHER = 2;

  // Write START; on OKAY the layer's beats and slots join the streams
  task automatic start(int layer, int expect_ok, output bit accepted, input bit slots_queued = 1'b0);
    logic [1:0] resp;
    longint effect;
    axi_write(A_CTRL, 32'h1, 4'hF, resp, effect);
    accepted = (resp === OKAY);
    if (resp !== OKAY && resp !== SLVERR) fail($sformatf("start of layer %0d: response %b", layer, resp));
    else if (expect_ok != EXPECT_EITHER && accepted != expect_ok)
      fail($sformatf("start of layer %0d: response %b, expected %s", layer, resp,
                     expect_ok == EXPECT_OKAY ? "OKAY" : "SLVERR"));
    if (accepted) begin
      m.lay_started[layer] = 1'b1;
      m.lay_start_edge[layer] = effect;
      m.push_beats(layer);
      if (!slots_queued) m.push_slots(layer);
    end
  endtask

  task automatic start_ok(int layer);
    bit accepted;
    start(layer, EXPECT_OKAY, accepted);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic poll_status(output logic [31:0] value);
    logic [1:0] resp;
    longint accepted;
    axi_read(A_STATUS, value, resp, accepted);
    if (resp !== OKAY) fail($sformatf("STATUS read: response %b", resp));
    else if (accepted >= 0) m.log_status(accepted, value);
  endtask

  // Every expected sum in, BUSY and QUEUED clear
  task automatic wait_idle(int limit = 100000, bit poll = 1'b1);
    logic [31:0] value;
    longint deadline;
    deadline = cycle + limit;
    while (!m.idle()) begin
      if (cycle > deadline) begin
        fail($sformatf("not idle after %0d cycles: %0d slots, %0d beats queued, %0d sums expected",
                       limit, m.act_q.size(), m.wgt_q.size(), m.exp_q.size()));
        return;
      end
      if (poll) poll_status(value);
      else wait_cycles(8);
    end
    wait_cycles(6);
    poll_status(value);
    if (value[1:0] !== 2'b00) fail($sformatf("BUSY %b QUEUED %b with every sum received", value[0], value[1]));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  localparam int CREDITS_QUIET = 0;
  localparam int CREDITS_HELD = 1;
  localparam int CREDITS_AFTER = 2;

  // rst_n sampled low at E0 to Ek, k = edges - 1. psum_credit is held high
  // from E0 through E(k+3), or pulsed at E(k+4) alone. At a falling edge,
  // cycle holds the number of the next rising edge.
  task automatic core_reset_at(longint e0, int edges, int credits);
    @(negedge clk);
    while (cycle < e0 - 1) @(negedge clk);
    if (cycle != e0 - 1) fail($sformatf("core reset asked for edge %0d at edge %0d", e0, cycle));
    if (credits == CREDITS_HELD) credit_force = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    if (credits != CREDITS_QUIET) begin
      repeat (2) @(negedge clk);
      credit_force = (credits == CREDITS_AFTER);
      @(negedge clk);
      credit_force = 1'b0;
    end
  endtask

  // The same with E0 a few edges ahead, on the given parity (-1 for any)
  task automatic core_reset(int edges, int parity, int credits, output longint e0);
    @(negedge clk);
    e0 = cycle + 2;
    if (parity >= 0 && int'(e0 % 2) != parity) e0++;
    core_reset_at(e0, edges, credits);
  endtask

  // axi_aresetn sampled low at A0 to Ak, k = edges - 1; returns in the
  // first cycle after Ak
  task automatic axi_reset(int edges, output longint a0);
    @(posedge axi_aclk);
    @(negedge clk);
    axi_aresetn = 1'b0;
    a0 = cycle + 1;
    repeat (edges) @(posedge axi_aclk);
    @(negedge clk);
    axi_aresetn = 1'b1;
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(12);
  endtask

  // Pulse psum_credit on `count` edges, outside the bench's own returns,
  // while none of those is due
  task automatic force_credit(int count);
    @(negedge clk);
    credit_force = 1'b1;
    repeat (count) @(negedge clk);
    credit_force = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Dense 1x1 with every cell busy, after the latency of lone slots
  task automatic run_workload();
    int probe;
    int layer;
    int slots;
    longint mark;
    write_entry(0, m.permuted_lanes(), 16'hFFFF);
    configure(1, 8, m.schedule_word(0, 1, 16));
    probe = m.random_layer(1, 8, m.schedule_word(0, 1, 16), -1);
    act_hold = 1'b1;
    start_ok(probe);
    mark = cycle;
    while (m.wgt_q.size() > 0 && cycle < mark + 2000) wait_cycles(1);
    wait_cycles(120);
    m.track_latency = 1'b1;
    act_hold = 1'b0;
    for (int s = 0; s < 8; s++) begin
      act_budget = 1;
      while (act_budget != 0) wait_cycles(1);
      wait_cycles(LATENCY + 10);
    end
    act_budget = -1;
    m.track_latency = 1'b0;
    wait_idle();
    note($sformatf("lone slots: psum_valid %0d to %0d cycles after the transfer", m.latency_min, m.latency_max));
    if (m.latency_min != LATENCY || m.latency_max != LATENCY)
      fail($sformatf("latency %0d to %0d cycles, the specification gives N + 20 = %0d", m.latency_min,
                     m.latency_max, LATENCY));

    // Sustained layer
    slots = 300;
    for (int e = 1; e <= 4; e++) write_entry(e, m.permuted_lanes(), 16'hFFFF);
    configure(4, slots, m.schedule_word(1, 4, 16));
    layer = m.random_layer(4, slots, m.schedule_word(1, 4, 16), -1);
    m.check_bubbles = 1'b1;
    start_ok(layer);
    wait_idle();
    m.check_bubbles = 1'b0;
    note($sformatf("dense layer: %0d slots, partial sums from %0d to %0d", 4 * slots, m.lay_first_psum[layer],
                   m.lay_last_psum[layer]));
    m.check_status_log(0);
    $display("FIGURE dense_macs_per_cycle %0d", m.rate_of(longint'(16 * N) * 4 * slots, layer));
    $display("FIGURE act_latency_cycles %0d", m.latency_min - (N + 16));

    // Every cell is busy from the layer's first partial sum, whose slot has
    // passed every cell, to the transfer of its last slot. Power is taken
    // over that window, rounded inwards to whole ns.
    $display("FIGURE sustained_from_ns %0d", longint'($ceil((real'(m.lay_first_psum[layer]) + 0.5) * period_ns)));
    $display("FIGURE sustained_to_ns %0d", longint'($floor((real'(m.lay_last_taken[layer]) + 0.5) * period_ns)));
  endtask

  // The layers of a case file, one after the other
  task automatic run_case(string name, string figure, int gap);
    int layer;
    bit rate;
    if (!m.load_case(name)) return;
    for (int index = 0; index < m.case_layers; index++) begin
      for (int w = 0; w < m.cl_writes[index]; w++)
        write_reg(12'(m.write_address(index, w)), m.write_value(index, w));
      layer = m.case_layer(index);
      rate = (m.cl_flags[index] & FLAG_RATE) != 0;
      act_gap = rate ? 0 : gap;
      wgt_gap = act_gap;
      credit_delay_min = rate ? 2 : 1;
      credit_delay_max = rate ? 2 : 24;
      m.check_bubbles = rate;
      start_ok(layer);
      wait_idle();
      m.check_bubbles = 1'b0;
      if ((m.cl_flags[index] & FLAG_ACCUMULATE) != 0) m.compare_outputs(layer);
      note($sformatf("layer %0d: group size %0d, %0d passes of %0d slots, %0d wrong slots", index,
                     m.cl_group[index], m.cl_passes[index], m.cl_slots[index], m.lay_errors[layer]));
      if (rate) begin
        note($sformatf("layer %0d: %0d MACs, %0d MACs per cycle without bubbles", index, m.cl_macs[index],
                       m.cl_rate[index]));
        $display("FIGURE %s %0d", figure, m.rate_of(longint'(m.cl_macs[index]), layer));
      end
    end
    m.check_status_log(0);
  endtask

  // Back-to-back layers, and the bubbles after short passes
  task automatic run_back_to_back();
    int layers [3];
    bit accepted;
    logic [31:0] value;
    int sizes [8];
    int layer;
    int next;
    int bound;
    sizes = '{1, 2, 5, 16, 40, L_MIN - 1, L_MIN, L_MIN + 1};

    // Three layers of three passes of L_min slots, each queued under the last
    for (int e = 0; e < 9; e++) write_entry(e, m.random_lanes(), 16'hFFFF);
    m.check_bubbles = 1'b1;
    for (int l = 0; l < 3; l++) layers[l] = m.random_layer(3, L_MIN, m.schedule_word(3 * l, 3, 16), 10);
    configure(3, L_MIN, m.schedule_word(0, 3, 16));
    start_ok(layers[0]);
    configure(3, L_MIN, m.schedule_word(3, 3, 16));
    start_ok(layers[1]);
    expect_reg(A_STATUS, 32'h3, 32'h3, "second layer queued");
    configure(3, L_MIN, m.schedule_word(6, 3, 16));
    start(layers[2], EXPECT_SLVERR, accepted);
    expect_reg(A_STATUS, 32'h3, 32'h3, "queue kept after a refused start");
    do poll_status(value); while (value[1] && !m.lay_done[layers[0]]);
    start_ok(layers[2]);
    wait_idle();
    note($sformatf("three layers: partial sums from %0d to %0d for %0d slots", m.lay_first_psum[layers[0]],
                   m.lay_last_psum[layers[2]], 9 * L_MIN));
    if (m.lay_last_psum[layers[2]] - m.lay_first_psum[layers[0]] + 1 != 9 * L_MIN)
      fail("bubbles between back-to-back layers");
    m.check_status_log(0);

    // Short passes, two layers each, the second queued
    foreach (sizes[i]) begin
      for (int e = 0; e < 8; e++) write_entry(e, m.random_lanes(), 16'hFFFF);
      m.bubble_slots.delete();
      m.bubble_count.delete();
      m.last_psum_index = -1;
      layer = m.random_layer(4, sizes[i], m.schedule_word(0, 4, 16), 0);
      configure(4, sizes[i], m.schedule_word(0, 4, 16));
      start_ok(layer);
      next = m.random_layer(4, sizes[i], m.schedule_word(4, 4, 16), 0);
      configure(4, sizes[i], m.schedule_word(4, 4, 16));
      start_ok(next);
      wait_idle(100000, 1'b0);
      bound = sizes[i] >= L_MIN ? 0 : L_MIN - sizes[i];
      note($sformatf("passes of %0d slots: at most %0d bubbles between passes, bound %0d", sizes[i],
                     m.worst_bubbles(), bound));
    end
    m.check_bubbles = 1'b0;
    m.check_status_log(0);
  endtask

  // Read STATUS at every chance while the core is in reset
  bit watch_resetting;
  longint resetting_edges [$];
  logic resetting_bits [$];

  task automatic watch_status();
    logic [31:0] value;
    logic [1:0] resp;
    longint accepted;
    while (watch_resetting) begin
      axi_read(A_STATUS, value, resp, accepted);
      if (accepted >= 0) begin
        resetting_edges.push_back(accepted);
        resetting_bits.push_back(value[2]);
      end
    end
  endtask

  task automatic check_resetting(longint e0, longint ek);
    bit expected;
    int ones;
    ones = 0;
    for (int i = 0; i < resetting_edges.size(); i++) begin
      expected = resetting_edges[i] > e0 && resetting_edges[i] <= ek + 3;
      if (resetting_bits[i] === 1'b1) ones++;
      if (resetting_bits[i] !== expected)
        fail($sformatf("RESETTING read at E0 + %0d (k = %0d): %b, expected %b", resetting_edges[i] - e0,
                       ek - e0, resetting_bits[i], expected));
    end
    note($sformatf("%0d STATUS reads around the reset, %0d with RESETTING", resetting_edges.size(), ones));
    resetting_edges.delete();
    resetting_bits.delete();
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    int lows [6];
    int running;
    int queued;
    int resumed;
    int credits;
    bit accepted;
    longint e0;
    longint ek;
    longint last_in_reset;
    longint target;
    longint request;
    longint effect;
    longint latency;
    logic [1:0] resp;
    lows = '{1, 2, 4, 9, 1, 3};
    for (int e = 0; e < 16; e++) write_entry(e, m.random_lanes(), 16'(($urandom & 16'hFFFF) | 16'h0101));

    foreach (lows[scenario]) begin
      credits = (scenario % 2 == 0) ? CREDITS_HELD : CREDITS_AFTER;
      note($sformatf("scenario %0d: rst_n low for %0d edges, credits %s", scenario, lows[scenario],
                     credits == CREDITS_HELD ? "held through E(k+3)" : "pulsed at E(k+4)"));
      act_gap = 10;
      wgt_gap = 10;
      credit_delay_min = 1;
      credit_delay_max = 12;
      running = m.random_layer(3, 60, m.schedule_word(0, 3, 16), 20);
      configure(3, 60, m.schedule_word(0, 3, 16));
      start_ok(running);
      queued = m.random_layer(2, 40, m.schedule_word(3, 2, 16), 20);
      configure(2, 40, m.schedule_word(3, 2, 16));
      start_ok(queued);
      resumed = m.random_layer(2, 40, m.schedule_word(3, 2, 16), 20);

      // Time from a write request at an AXI edge to the edge it takes effect
      while (int'(cycle % 2) != axi_parity) @(posedge clk);
      request = cycle;
      write_reg(A_PASSES, 2);
      latency = m.last_effect - request;

      // In the slots, in the queued layer's load, or in the first load
      case (scenario % 3)
        0: while (m.lay_psums[running] < 50) wait_cycles(1);
        1: while (m.lay_psums[running] < 150) wait_cycles(1);
        default: wait_cycles(3);
      endcase

      // Aim the first start at the last AXI edge of RESETTING, or the first after
      e0 = cycle + latency + 8 + (scenario / 2);
      ek = e0 + lows[scenario] - 1;
      last_in_reset = (int'((ek + 3) % 2) == axi_parity) ? ek + 3 : ek + 2;
      target = (scenario % 2 == 0 && last_in_reset > e0) ? last_in_reset : last_in_reset + 2;
      watch_resetting = 1'b1;
      accepted = 1'b0;
      fork
        watch_status();
      join_none
      fork
        core_reset_at(e0, lows[scenario], credits);
        begin
          while (cycle < e0 + 1) @(posedge clk);
          m.push_slots(resumed);
          act_gap = 0;
        end
        begin
          while (cycle < target - latency) @(posedge clk);
          for (int tries = 0; tries < 30 && !accepted; tries++) begin
            axi_write(A_CTRL, 32'h1, 4'hF, resp, effect);
            accepted = resp === OKAY;
            if (accepted && effect > e0 && effect <= ek + 3)
              fail($sformatf("start at E0 + %0d (k = %0d) taken in the reset", effect - e0, ek - e0));
            if (!accepted && effect > ek + 3)
              fail($sformatf("start at E0 + %0d (k = %0d) refused after the reset", effect - e0, ek - e0));
            note($sformatf("start at E0 + %0d (k = %0d) %s", effect - e0, ek - e0, accepted ? "taken" : "refused"));
          end
        end
      join
      watch_resetting = 1'b0;
      wait_cycles(20);
      check_resetting(e0, ek);
      if (!accepted) begin
        fail("no start taken after the core reset");
        return;
      end
      m.lay_started[resumed] = 1'b1;
      m.lay_start_edge[resumed] = effect;
      m.push_beats(resumed);
      wait_idle();
      m.check_status_log(0);

      // Counts and flags after the reset and one layer
      expect_reg(A_STATUS, 32'h100 | (credits == CREDITS_AFTER ? 32'h10000 : 32'h0), 32'h1FF07,
                 "STATUS after the reset and one layer");
      expect_reg(A_CREDIT_COUNT, CREDITS, 32'hFF, "CREDIT_COUNT after the reset");
      expect_reg(A_PASSES, 2, 32'hFFFF, "PASSES kept through the core reset");
      expect_reg(A_SCHEDULE, m.schedule_word(3, 2, 16), 32'h1F1F0F, "SCHEDULE kept through the core reset");
      expect_reg(12'h108 + 12'(16 * scenario), {16'h0, m.table_mask[scenario]}, 32'hFFFF,
                 "table kept through the core reset");
      write_reg(A_STATUS, 32'h10000);

      // Start the next scenario with DONE_COUNT at zero
      core_reset(2, -1, CREDITS_QUIET, e0);
      wait_cycles(8);
    end
  endtask

  // AXI reset alone in mid-traffic, in a queued layer's load, and at rest
  task automatic run_axi_reset();
    int running;
    int queued;
    longint first;
    longint a0;
    longint effect;
    logic [1:0] resp;
    logic [31:0] data;
    int lows [3];
    lows = '{1, 3, 2};
    for (int e = 0; e < 16; e++) write_entry(e, m.random_lanes(), 16'hFFFF);

    foreach (lows[scenario]) begin
      note($sformatf("scenario %0d: axi_aresetn low for %0d AXI edges", scenario, lows[scenario]));
      credit_delay_min = 1;
      credit_delay_max = 6;
      running = m.random_layer(2, 150, m.schedule_word(0, 2, 16), 0);
      configure(2, 150, m.schedule_word(0, 2, 16));
      first = wgt_taken;
      start_ok(running);
      queued = m.random_layer(2, 60, m.schedule_word(2, 2, 16), 0);
      configure(2, 60, m.schedule_word(2, 2, 16));
      start_ok(queued);

      // In the queued layer's first load, with a write and a read open
      while (wgt_taken < first + 2 * (BIAS_BEATS_SPEC + 16 * ROW_BEATS_SPEC) + 4 + scenario) @(posedge clk);
      fork
        axi_write(A_SLOTS, 32'h777, 4'hF, resp, effect);
        axi_read(A_PASSES, data, resp, effect);
        begin
          wait_cycles(2 + 2 * scenario);
          axi_reset(lows[scenario], a0);

          // Requests from the first cycle after the reset
          fork
            begin
              axi_write(A_SLOTS, 32'h55, 4'hF, resp, effect);
              if (resp !== OKAY) fail($sformatf("first write after the AXI reset: response %b", resp));
            end
            begin
              axi_read(A_PASSES, data, resp, effect);
              if (resp !== OKAY || data !== 32'h0)
                fail($sformatf("first read after the AXI reset: 0x%08h, response %b", data, resp));
            end
          join
        end
      join
      note($sformatf("AXI reset at %0d; the running layer has %0d of %0d sums", a0, m.lay_psums[running],
                     m.total_slots(running)));
      expect_reg(A_SLOTS, 32'h55, 32'hFFFFFFFF, "write in the first cycle after the AXI reset");
      expect_reg(A_SCHEDULE, 0, 32'hFFFFFFFF, "SCHEDULE after the AXI reset");
      expect_reg(A_STATUS, 32'h1, 32'h1, "BUSY through the AXI reset");
      wait_idle();
      m.check_status_log(0);
      expect_reg(A_STATUS, 32'((2 * scenario + 2) << 8), 32'hFF07, "both layers done");
    end

    // Flags and table at rest
    wait_cycles(10);
    force_credit(1);
    expect_reg(A_STATUS, 32'h10000, 32'h10000, "overflow before the AXI reset");
    axi_reset(2, a0);
    wait_cycles(8);
    expect_reg(A_STATUS, 32'h10600, 32'h1FF07, "STATUS kept through the AXI reset");
    for (int e = 0; e < 16; e++) begin
      expect_reg(12'h100 + 12'(16 * e), m.table_low[e], 32'hFFFFFFFF, "table kept through the AXI reset");
      expect_reg(12'h108 + 12'(16 * e), {16'h0, m.table_mask[e]}, 32'hFFFFFFFF, "mask kept through the AXI reset");
    end
    expect_reg(A_PASSES, 0, 32'hFFFFFFFF, "PASSES after the AXI reset");
    write_reg(A_STATUS, 32'h10000);
  endtask

  // Credits at zero, full, and around a core reset
  task automatic run_credits();
    int layer;
    longint seen;
    longint e0;
    logic [1:0] resp;
    longint effect;
    write_entry(0, m.random_lanes(), 16'hFFFF);
    write_entry(1, m.random_lanes(), 16'h0F0F);

    // No credit returned: exactly CREDITS sums come out
    credit_enable = 1'b0;
    layer = m.random_layer(2, 100, m.schedule_word(0, 2, 16), 0);
    configure(2, 100, m.schedule_word(0, 2, 16));
    start_ok(layer);
    while (m.psums_seen < CREDITS && cycle < 20000) wait_cycles(1);
    wait_cycles(300);
    note($sformatf("no credits returned: %0d partial sums", m.psums_seen));
    if (m.psums_seen != CREDITS) fail($sformatf("%0d partial sums with no credit returned", m.psums_seen));
    expect_reg(A_CREDIT_COUNT, 0, 32'hFF, "credits at zero");

    // One credit, one more sum
    for (int i = 0; i < 3; i++) begin
      seen = m.psums_seen;
      credit_grant = 1;
      wait_cycles(LATENCY + 30);
      if (m.psums_seen != seen + 1) fail($sformatf("one credit gave %0d partial sums", m.psums_seen - seen));
    end
    settle_credits();
    credit_enable = 1'b1;
    wait_idle();
    wait_cycles(20);
    expect_reg(A_CREDIT_COUNT, CREDITS, 32'hFF, "credits back");
    expect_reg(A_STATUS, 0, 32'h10000, "no overflow from exact returns");

    note("one credit returned gives one partial sum");

    // Full: a further credit is dropped and flagged
    force_credit(1);
    wait_cycles(4);
    expect_reg(A_STATUS, 32'h10000, 32'h10000, "overflow");
    expect_reg(A_CREDIT_COUNT, CREDITS, 32'hFF, "count stays at CREDITS");
    write_reg(A_STATUS, 32'hFFFE_FFFF);
    expect_reg(A_STATUS, 32'h10000, 32'h10000, "write of 0 to bit 16 keeps the overflow");
    axi_write(A_STATUS, 32'h10000, 4'h3, resp, effect);
    if (resp !== SLVERR) fail($sformatf("STATUS clear with strobes 0011: response %b", resp));
    expect_reg(A_STATUS, 32'h10000, 32'h10000, "clear with a strobe missing");
    write_reg(A_STATUS, 32'h10000);
    expect_reg(A_STATUS, 0, 32'h10000, "overflow cleared");

    // An overflow in every cycle around the clear wins
    fork
      force_credit(40);
      begin
        wait_cycles(10);
        write_reg(A_STATUS, 32'h10000);
      end
    join
    wait_cycles(4);
    expect_reg(A_STATUS, 32'h10000, 32'h10000, "overflow in the cycle of the clear");
    write_reg(A_STATUS, 32'h10000);
    expect_reg(A_STATUS, 0, 32'h10000, "overflow cleared once the pulses stop");

    note("overflow set, kept by a clear in the same cycles, cleared after");

    // Around a core reset: starved, reset with credits held high, full again
    credit_enable = 1'b0;
    layer = m.random_layer(2, 100, m.schedule_word(1, 1, 16), 0);
    configure(2, 100, m.schedule_word(1, 1, 16));
    start_ok(layer);
    while (m.psums_seen < 20 && cycle < 40000) wait_cycles(1);
    core_reset(3, -1, CREDITS_HELD, e0);
    credit_enable = 1'b1;
    wait_cycles(20);
    expect_reg(A_CREDIT_COUNT, CREDITS, 32'hFF, "credits after a core reset");
    expect_reg(A_STATUS, 0, 32'h1FF07, "STATUS after a core reset with credit pulses");

    // The full count again: exactly CREDITS sums without returns
    credit_enable = 1'b0;
    layer = m.random_layer(1, 90, m.schedule_word(0, 1, 16), 0);
    configure(1, 90, m.schedule_word(0, 1, 16));
    start_ok(layer);
    while (m.psums_seen < CREDITS && cycle < 80000) wait_cycles(1);
    wait_cycles(200);
    if (m.psums_seen != CREDITS) fail($sformatf("after the reset, %0d sums with no credit returned", m.psums_seen));
    settle_credits();
    credit_enable = 1'b1;
    wait_idle();
    m.check_status_log(0);
  endtask

  task automatic check_refused(logic [31:0] passes, logic [31:0] slots, int schedule, string what);
    logic [1:0] resp;
    longint effect;
    write_reg(A_PASSES, passes);
    write_reg(A_SLOTS, slots);
    write_reg(A_SCHEDULE, 32'(schedule));
    axi_write(A_CTRL, 32'h1, 4'hF, resp, effect);
    if (resp !== SLVERR) fail($sformatf("start with %s: response %b", what, resp));
  endtask

  // Register map, strobes, collisions and starts
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [1:0] resp;
    longint effect;
    longint accepted;
    logic [11:0] unmapped [10];
    int held [5];
    logic [63:0] lanes;
    int base;
    int layer;
    int other;
    bit ok;
    longint e0;
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h200, 12'h208, 12'h300, 12'h404, 12'h80C, 12'hFFC, 12'h0C0};
    held = '{1, 2, 3, 5, 9};

    // Reset values
    expect_reg(A_CTRL, 0, 32'hFFFFFFFF, "CTRL");
    expect_reg(A_STATUS, 0, 32'hFFFFFFFF, "STATUS after reset");
    expect_reg(A_PASSES, 0, 32'hFFFFFFFF, "PASSES after reset");
    expect_reg(A_SLOTS, 0, 32'hFFFFFFFF, "SLOTS after reset");
    expect_reg(A_SCHEDULE, 0, 32'hFFFFFFFF, "SCHEDULE after reset");
    expect_reg(A_CREDIT_COUNT, CREDITS, 32'hFFFFFFFF, "CREDIT_COUNT after reset");
    expect_reg(A_PARAMS, PARAMS_VALUE, 32'hFFFFFFFF, "PARAMS");

    note("reset values read");

    // Fields and unlisted bits
    write_reg(A_PASSES, 32'hFFFF_FFFF);
    expect_reg(A_PASSES, 32'hFFFF, 32'hFFFFFFFF, "PASSES width");
    write_reg(A_SLOTS, 32'hA5A5_5A5A);
    expect_reg(A_SLOTS, 32'h5A5A, 32'hFFFFFFFF, "SLOTS width");
    write_reg(A_SCHEDULE, 32'hFFFF_FFFF);
    expect_reg(A_SCHEDULE, 32'h001F_1F0F, 32'hFFFFFFFF, "SCHEDULE fields");
    write_reg(A_SCHEDULE, 32'h0015_0A06);
    expect_reg(A_SCHEDULE, 32'h0015_0A06, 32'hFFFFFFFF, "SCHEDULE fields");
    write_reg(A_CTRL, 32'hFFFF_FFFE);
    expect_reg(A_STATUS, 0, 32'hFFFFFFFF, "CTRL write without START");
    write_reg(A_STATUS, 32'hFFFE_FFFF);
    expect_reg(A_STATUS, 0, 32'hFFFFFFFF, "STATUS ignores writes outside bit 16");
    for (int e = 0; e < 16; e++) begin
      write_reg(12'h100 + 12'(16 * e), $urandom);
      write_reg(12'h104 + 12'(16 * e), $urandom);
      write_reg(12'h108 + 12'(16 * e), $urandom | 32'hFFFF_0000);
      axi_write(12'h10C + 12'(16 * e), $urandom, 4'hF, resp, effect);
      if (resp !== OKAY) fail($sformatf("reserved word of entry %0d: response %b", e, resp));
    end
    expect_table("read back");
    for (int e = 0; e < 16; e++) expect_reg(12'h10C + 12'(16 * e), 0, 32'hFFFFFFFF, "reserved word");

    note("fields and the tap schedule table read back");

    // Read-only registers keep their values
    axi_write(A_CREDIT_COUNT, 32'h12, 4'hF, resp, effect);
    axi_write(A_PARAMS, 32'h0, 4'hF, resp, effect);
    expect_reg(A_CREDIT_COUNT, CREDITS, 32'hFFFFFFFF, "CREDIT_COUNT after a write");
    expect_reg(A_PARAMS, PARAMS_VALUE, 32'hFFFFFFFF, "PARAMS after a write");

    // Strobes
    write_reg(A_PASSES, 32'h1234);
    write_reg(12'h140, 32'h89AB_CDEF);
    for (int s = 0; s < 15; s++) begin
      axi_write(A_PASSES, 32'h5555, 4'(s), resp, effect);
      if (resp !== SLVERR) fail($sformatf("PASSES with strobes %04b: response %b", 4'(s), resp));
      axi_write(12'h140, 32'h0, 4'(s), resp, effect);
      if (resp !== SLVERR) fail($sformatf("TAP_LANES_LO[4] with strobes %04b: response %b", 4'(s), resp));
    end
    expect_reg(A_PASSES, 32'h1234, 32'hFFFFFFFF, "PASSES after partial strobes");
    expect_reg(12'h140, 32'h89AB_CDEF, 32'hFFFFFFFF, "TAP_LANES_LO[4] after partial strobes");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp, effect);
      if (resp !== SLVERR) fail($sformatf("write to unmapped 0x%03h: response %b", unmapped[i], resp));
      axi_read(unmapped[i], data, resp, accepted);
      if (resp !== SLVERR || data !== 0)
        fail($sformatf("read of unmapped 0x%03h: 0x%08h, response %b", unmapped[i], data, resp));
    end
    expect_reg(12'h108, {16'h0, m.table_mask[0]}, 32'hFFFFFFFF, "TAP_MASK[0] after writes elsewhere");
    expect_reg(A_STATUS, 0, 32'hFFFFFFFF, "STATUS after unmapped writes");

    note("strobes and unmapped addresses answered SLVERR");

    // A read and a write meeting on one register, the read later each time
    for (int offset = 0; offset <= 5; offset++) begin
      old_value = 32'(16'($urandom));
      write_reg(A_SLOTS, old_value);
      new_value = old_value ^ 32'h00FF;
      fork
        axi_write(A_SLOTS, new_value, 4'hF, resp, effect, offset == 5 ? 2 : 0, 0);
        begin
          repeat (offset) @(posedge axi_aclk);
          axi_read(A_SLOTS, data, resp, accepted);
        end
      join
      if (accepted <= effect && data !== old_value)
        fail($sformatf("read %0d AXI edges before the write took effect: 0x%08h", (effect - accepted) / 2, data));
      if (accepted > effect && data !== new_value)
        fail($sformatf("read %0d AXI edges after the write took effect: 0x%08h", (accepted - effect) / 2, data));
    end
    for (int offset = 0; offset <= 5; offset++) begin
      old_value = $urandom;
      write_reg(12'h1F0, old_value);
      new_value = ~old_value;
      fork
        axi_write(12'h1F0, new_value, 4'hF, resp, effect);
        begin
          repeat (offset) @(posedge axi_aclk);
          axi_read(12'h1F0, data, resp, accepted);
        end
      join
      if (accepted <= effect && data !== old_value)
        fail($sformatf("table read at or before the write's edge: 0x%08h", data));
      if (data !== old_value && data !== new_value) fail($sformatf("table read during a write: 0x%08h", data));
      m.table_write(12'h1F0, new_value);
      expect_reg(12'h1F0, new_value, 32'hFFFFFFFF, "table read after the write's response");
    end

    note("reads meeting writes checked");

    // Responses held off by the manager for 1 to 9 AXI edges, OKAY and
    // SLVERR, on core, read-only and table registers
    foreach (held[i]) begin
      new_value = $urandom;
      write_reg(12'h1E4, new_value, 0, 0, held[i]);
      expect_reg(12'h1E4, new_value, 32'hFFFFFFFF, "TAP_LANES_HI[14] after a held write response", held[i]);
      new_value = 32'(16'($urandom));
      write_reg(A_SLOTS, new_value, 0, 0, held[i]);
      expect_reg(A_SLOTS, new_value, 32'hFFFFFFFF, "SLOTS after a held write response", held[i]);
      expect_reg(A_PARAMS, PARAMS_VALUE, 32'hFFFFFFFF, "PARAMS with a held read response", held[i]);
      axi_write(A_PASSES, 32'h5555, 4'h3, resp, effect, 0, 0, held[i]);
      if (resp !== SLVERR) fail($sformatf("PASSES with strobes 0011, response held: %b", resp));
      axi_read(unmapped[i], data, resp, accepted, held[i]);
      if (resp !== SLVERR || data !== 0)
        fail($sformatf("read of unmapped 0x%03h, response held: 0x%08h, response %b", unmapped[i], data, resp));
    end
    // A read held off while a write to the same register takes effect, which
    // keeps the value sampled at the read's acceptance, and a write held off
    // while a read goes through
    old_value = 32'(16'($urandom));
    write_reg(A_SLOTS, old_value);
    new_value = old_value ^ 32'h0000_A5A5;
    fork
      axi_read(A_SLOTS, data, resp, accepted, 9);
      begin
        repeat (2) @(posedge axi_aclk);
        write_reg(A_SLOTS, new_value);
        write_reg(A_PASSES, new_value);
      end
    join
    if (resp !== OKAY || data !== old_value)
      fail($sformatf("SLOTS read held during a write to it: 0x%08h, response %b", data, resp));
    fork
      write_reg(A_SLOTS, new_value, 0, 0, 9);
      begin
        repeat (2) @(posedge axi_aclk);
        expect_reg(A_PASSES, new_value, 32'hFFFFFFFF, "PASSES read during a held write response");
      end
    join
    expect_reg(A_SLOTS, new_value, 32'hFFFFFFFF, "SLOTS after a held write response");

    note("responses held off by the manager kept until taken");

    // Invalid configurations start nothing
    for (int e = 0; e < 16; e++) write_entry(e, m.random_lanes(), 16'(($urandom & 16'hFFFF) | 16'h8001));
    layer = m.random_layer(2, 5, m.schedule_word(0, 2, 4), 0);
    check_refused(0, 5, m.schedule_word(0, 2, 4), "PASSES 0");
    check_refused(32'h10000, 5, m.schedule_word(0, 2, 4), "PASSES 65536");
    check_refused(2, 0, m.schedule_word(0, 2, 4), "SLOTS 0");
    check_refused(2, 5, m.schedule_word(0, 0, 4), "LENGTH 0");
    check_refused(2, 5, m.schedule_word(0, 17, 4), "LENGTH 17");
    check_refused(2, 5, m.schedule_word(0, 31, 4), "LENGTH 31");
    check_refused(2, 5, m.schedule_word(0, 2, 0), "GROUP 0");
    check_refused(2, 5, m.schedule_word(0, 2, 17), "GROUP 17");
    configure(2, 5, m.schedule_word(0, 2, 4));
    axi_write(A_CTRL, 32'h1, 4'h7, resp, effect);
    if (resp !== SLVERR) fail($sformatf("START with strobes 0111: response %b", resp));
    wait_cycles(60);
    if (wgt_ready) fail("a refused start loads weights");
    expect_reg(A_STATUS, 0, 32'hFFFFFFFF, "STATUS after refused starts");

    note("invalid configurations refused");

    // Start, queue, refuse a third, then change the registers under both
    start_ok(layer);
    expect_reg(A_STATUS, 32'h1, 32'h3, "BUSY after a start");
    other = m.random_layer(3, 4, m.schedule_word(14, 5, 16), 0);
    configure(3, 4, m.schedule_word(14, 5, 16));
    start_ok(other);
    expect_reg(A_STATUS, 32'h3, 32'h3, "QUEUED after a second start");
    start(m.random_layer(1, 1, m.schedule_word(0, 1, 1), 0), EXPECT_SLVERR, ok);
    configure(9, 9, m.schedule_word(3, 3, 3));
    wait_idle();
    m.check_status_log(0);
    expect_reg(A_STATUS, 32'h200, 32'hFF07, "two layers done");

    note("two layers queued, a third refused");

    // Shortest layers in a row: DONE_COUNT wraps
    write_entry(0, m.random_lanes(), 16'h0);
    configure(1, 1, m.schedule_word(0, 1, 1));
    for (int i = 0; i < 258; i++) begin
      layer = m.random_layer(1, 1, m.schedule_word(0, 1, 1), 0);
      start(layer, EXPECT_EITHER, ok);
      while (!ok) begin
        wait_cycles(4);
        start(layer, EXPECT_EITHER, ok);
      end
    end
    wait_idle(200000, 1'b0);
    expect_reg(A_STATUS, 32'(((2 + 258) % 256) << 8), 32'hFF07, "DONE_COUNT after 260 layers");
    m.status_edges.delete();
    m.status_values.delete();

    note("DONE_COUNT wrapped after 260 layers");

    // A table write lands before the load of the pass that uses it
    write_entry(8, m.random_lanes(), 16'hFFFF);
    write_entry(9, m.random_lanes(), 16'hFFFF);
    configure(2, 20, m.schedule_word(8, 2, 16));
    layer = m.random_layer(2, 20, m.schedule_word(8, 2, 16), 0);
    act_hold = 1'b1;
    wgt_budget = m.pass_beats(m.lay_rec[layer]);
    start_ok(layer);
    wait_cycles(200);
    if (wgt_budget != 0) fail("first load incomplete; table rewrite not tested");
    write_entry(9, m.random_lanes(), 16'h3C5A);
    m.rewrite_record(m.lay_rec[layer] + 1, 9);
    m.wgt_q.delete();
    m.push_beats(layer, 1);
    wgt_budget = -1;
    act_hold = 1'b0;
    wait_idle();

    note("table write before a load taken by that load");

    // Every table word refuses a write with a strobe clear
    for (int e = 0; e < 16; e++) begin
      for (int word = 0; word < 3; word++) begin
        axi_write(12'h100 + 12'(16 * e + 4 * word), $urandom, 4'((3 * e + word) % 15), resp, effect);
        if (resp !== SLVERR)
          fail($sformatf("table entry %0d word %0d with strobes %04b: response %b", e, word,
                         4'((3 * e + word) % 15), resp));
      end
    end
    expect_table("after writes with a strobe clear");

    // Table writes whose data lead or trail their address, then a layer
    // with one pass on every entry, so that each upper lane word steers
    // rows 8 to 15 of one pass
    for (int e = 0; e < 16; e++) begin
      lanes = m.random_lanes();
      write_reg(12'h100 + 12'(16 * e), lanes[31:0], 0, 2);
      write_reg(12'h104 + 12'(16 * e), lanes[63:32], 1, 0);
      write_reg(12'h108 + 12'(16 * e), 32'hFFFF, 2, 0);
    end
    expect_table("after writes with the data ahead of the address or behind it");
    base = int'($urandom_range(15));
    configure(16, 6, m.schedule_word(base, 16, 16));
    layer = m.random_layer(16, 6, m.schedule_word(base, 16, 16), 0);
    start_ok(layer);
    wait_idle();

    note($sformatf("table words refused with a strobe clear, written in both phase orders, and used from entry %0d", base));

    // Start while the core is in reset
    fork
      core_reset(60, -1, CREDITS_QUIET, e0);
      begin
        wait_cycles(10);
        configure(1, 4, m.schedule_word(0, 1, 16));
        axi_write(A_CTRL, 32'h1, 4'hF, resp, effect);
        if (resp !== SLVERR) fail($sformatf("start during a core reset: response %b", resp));
      end
    join
    wait_cycles(20);
    expect_reg(A_STATUS, 0, 32'hFFFFFFFF, "nothing started by a start during reset");
    wait_cycles(60);
    if (wgt_ready) fail("a start during reset loads weights");
  endtask

  // Handshake outputs low in test mode, then a clean layer after resets
  task automatic run_test_mode();
    int layer;
    write_entry(0, m.random_lanes(), 16'hFFFF);
    write_entry(1, m.random_lanes(), 16'hFFFF);
    layer = m.random_layer(2, 100, m.schedule_word(0, 2, 16), 0);
    configure(2, 100, m.schedule_word(0, 2, 16));
    start_ok(layer);
    while (m.lay_psums[layer] < 30) wait_cycles(1);

    // Requests on every port while test_mode is high
    @(negedge clk);
    test_mode = 1'b1;
    axi_awaddr = A_PASSES;
    axi_wdata = 32'h3;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = A_STATUS;
    axi_arvalid = 1'b1;
    repeat (100) @(negedge clk);
    scan_en = 1'b1;
    repeat (100) @(negedge clk);
    scan_en = 1'b0;
    repeat (50) @(negedge clk);
    note("test_mode high for 250 cycles with every request pending");

    // State is not defined after test mode: reset both domains
    armed = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    test_mode = 1'b0;
    reset_all();
    armed = 1'b1;
    expect_reg(A_STATUS, 0, 32'hFFFFFFFF, "STATUS after test mode and resets");
    write_entry(0, m.random_lanes(), 16'hFFFF);
    layer = m.random_layer(1, 64, m.schedule_word(0, 1, 16), 0);
    configure(1, 64, m.schedule_word(0, 1, 16));
    start_ok(layer);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Run end
  // ---------------------------------------------------------------------------

  // Nothing left behind: every credit home, no beat taken without a load
  task automatic final_checks();
    wait_cycles(100);
    if (m.exp_q.size() != 0) fail($sformatf("%0d partial sums never came", m.exp_q.size()));
    if (credit_enable) begin
      settle_credits();
      wait_cycles(100);
      expect_reg(A_CREDIT_COUNT, CREDITS, 32'hFF, "every credit returned at the end");
    end
    m.wgt_q.push_back('1);
    wait_cycles(100);
    if (m.wgt_q.size() != 1) fail("the engine took a weight beat with no layer loading");
    note($sformatf("psum_data held in %0d column cycles with psum_valid low, %0d of them just after a core reset's drain",
                   psum_held, psum_held_after_reset));
  endtask

  initial begin
    int seed;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    watch_resetting = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("run %s: array 16 x %0d, L_min %0d slots, CREDITS %0d", test_name, N, L_MIN, CREDITS);
    if (test_name == "group_sizes" || test_name == "registers") watchdog_cycles = 600000;
    reset_all();
    armed = 1'b1;

    case (test_name)
      "workload": run_workload();
      "grouped_g4": run_case("g4", "grouped_macs_per_cycle", 0);
      "grouped_g8": run_case("g8", "grouped_g8_macs_per_cycle", 0);
      "depthwise": run_case("dw", "depthwise_macs_per_cycle", 0);
      "group_sizes": run_case("groups", "", 25);
      "back_to_back": run_back_to_back();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "credits": run_credits();
      "registers": run_registers();
      "bias_range": run_case("bias", "", 0);
      "test_mode": run_test_mode();
      default: fail({"unknown run ", test_name});
    endcase
    wait (tile_done);
    final_checks();
    if (m.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", m.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
