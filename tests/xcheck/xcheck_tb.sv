// Four-state reset check of the engine

`timescale 1ps/1ps

module tb;
  import conv_pkg::*;

  localparam time HALF = 455ps;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;
  localparam int RESPONSE_TIMEOUT = 16;
  localparam string HANDSHAKE_NAMES [8] = '{"act_ready", "wgt_ready", "psum_valid", "axi_awready", "axi_wready",
                                            "axi_bvalid", "axi_arready", "axi_rvalid"};

  // Ports
  logic                            clk = 1'b0;
  logic                            axi_aclk = 1'b0;
  logic                            rst_n;
  logic                            axi_aresetn;
  logic [STREAM_BITS-1:0]          act_data;
  logic                            act_valid;
  logic                            act_ready;
  logic [STREAM_BITS-1:0]          wgt_data;
  logic                            wgt_valid;
  logic                            wgt_ready;
  logic [ARRAY_COLS*PSUM_BITS-1:0] psum_data;
  logic                            psum_valid;
  logic                            psum_credit;
  logic [11:0]                     axi_awaddr;
  logic                            axi_awvalid;
  logic                            axi_awready;
  logic [31:0]                     axi_wdata;
  logic [3:0]                      axi_wstrb;
  logic                            axi_wvalid;
  logic                            axi_wready;
  logic [1:0]                      axi_bresp;
  logic                            axi_bvalid;
  logic                            axi_bready;
  logic [11:0]                     axi_araddr;
  logic                            axi_arvalid;
  logic                            axi_arready;
  logic [31:0]                     axi_rdata;
  logic [1:0]                      axi_rresp;
  logic                            axi_rvalid;
  logic                            axi_rready;
  logic                            scan_en;
  logic                            test_mode;
  logic [SCAN_CHAINS-1:0]          scan_in;
  logic [SCAN_CHAINS-1:0]          scan_out;

  conv_engine dut (.*);

  // Core clock, with an AXI rising edge on every second core rising edge
  initial begin
    forever begin
      #HALF clk = 1'b1;
      axi_aclk = 1'b1;
      #HALF clk = 1'b0;
      #HALF clk = 1'b1;
      #HALF clk = 1'b0;
      axi_aclk = 1'b0;
    end
  end

  int errors = 0;
  int checked = 0;
  int writes_seen = 0;
  int reads_seen = 0;
  bit checking = 1'b0;
  int cycle = 0;

  // Check the control outputs in the middle of every core cycle
  always @(negedge clk) begin
    if (checking) begin
      logic [7:0] handshake;
      handshake = {act_ready, wgt_ready, psum_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
      checked++;
      $display("cycle %3d: act_ready %b wgt_ready %b psum_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
               cycle, act_ready, wgt_ready, psum_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
               axi_rvalid, axi_rresp);
      if ($isunknown(handshake)) begin
        string unknown;
        unknown = "";
        for (int i = 0; i < 8; i++) begin
          if ($isunknown(handshake[7-i])) unknown = {unknown, " ", HANDSHAKE_NAMES[i]};
        end
        errors++;
        $display("FAIL cycle %0d: unknown%s", cycle, unknown);
      end
      if (axi_bvalid === 1'b1) begin
        writes_seen++;
        if ($isunknown(axi_bresp)) begin
          errors++;
          $display("FAIL cycle %0d: bvalid with bresp=%b", cycle, axi_bresp);
        end
      end
      if (axi_rvalid === 1'b1) begin
        reads_seen++;
        if ($isunknown(axi_rresp)) begin
          errors++;
          $display("FAIL cycle %0d: rvalid with rresp=%b", cycle, axi_rresp);
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // One AXI write, address and data together
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int waited;
    @(negedge axi_aclk);
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobes;
    axi_wvalid  = 1'b1;
    waited = 0;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge axi_aclk);
      if (axi_awready === 1'b1) axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= 1'b0;
      if (++waited > RESPONSE_TIMEOUT) begin
        errors++;
        $display("FAIL write to 0x%03h not taken in %0d AXI cycles", address, RESPONSE_TIMEOUT);
        axi_awvalid <= 1'b0;
        axi_wvalid  <= 1'b0;
        return;
      end
    end
    waited = 0;
    do begin
      @(posedge axi_aclk);
      if (++waited > RESPONSE_TIMEOUT) begin
        errors++;
        $display("FAIL no write response for 0x%03h in %0d AXI cycles", address, RESPONSE_TIMEOUT);
        return;
      end
    end while (axi_bvalid !== 1'b1);
    $display("write 0x%03h = 0x%08h strobes %b: bresp %b", address, data, strobes, axi_bresp);
  endtask

  // One AXI read
  task automatic axi_read(input logic [11:0] address);
    int waited;
    @(negedge axi_aclk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      if (++waited > RESPONSE_TIMEOUT) begin
        errors++;
        $display("FAIL read of 0x%03h not taken in %0d AXI cycles", address, RESPONSE_TIMEOUT);
        axi_arvalid <= 1'b0;
        return;
      end
    end while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      if (++waited > RESPONSE_TIMEOUT) begin
        errors++;
        $display("FAIL no read response for 0x%03h in %0d AXI cycles", address, RESPONSE_TIMEOUT);
        return;
      end
    end while (axi_rvalid !== 1'b1);
    $display("read 0x%03h: rdata 0x%08h rresp %b", address, axi_rdata, axi_rresp);
  endtask

  initial begin
    // Idle inputs, both resets low, no test
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    act_data    = '0;
    act_valid   = 1'b0;
    wgt_data    = '0;
    wgt_valid   = 1'b0;
    psum_credit = 1'b0;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;

    // Confirm that the registers start unknown
    #1;
    $display("start: act_ready=%b wgt_ready=%b psum_valid=%b awready=%b arready=%b", act_ready, wgt_ready,
             psum_valid, axi_awready, axi_arready);
    if (!$isunknown({act_ready, wgt_ready, psum_valid, axi_awready, axi_arready})) begin
      errors++;
      $display("FAIL the outputs are known before the first edge, so the run does not start from X");
    end

    // Hold both resets
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    while (axi_aclk !== 1'b1) @(negedge clk);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
    $display("reset: both held low for %0d core cycles, released at cycle %0d", RESET_CYCLES, cycle);
    $display("checking act_ready, wgt_ready, psum_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid");
    $display("and axi_bresp and axi_rresp while valid, in the middle of each of %0d core cycles", CHECK_CYCLES);
    checking = 1'b1;

    // Use the register block once the handshake outputs have risen
    fork
      begin
        repeat (12) @(posedge clk);
        axi_write(12'h008, 32'd5, 4'hf);
        axi_write(12'h00c, 32'd7, 4'h3);
        axi_read(12'h018);
        axi_read(12'hffc);
      end
      repeat (CHECK_CYCLES) @(posedge clk);
    join
    @(negedge clk);
    checking = 1'b0;

    $display("checked %0d cycles, %0d with a write response, %0d with a read response", checked, writes_seen,
             reads_seen);
    $display("end: act_ready=%b wgt_ready=%b psum_valid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
             act_ready, wgt_ready, psum_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
    if (writes_seen == 0 || reads_seen == 0) begin
      errors++;
      $display("FAIL the response codes were never checked");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d)", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
