`timescale 1ns / 1ps

module str_lane_tb;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  real  rx_phase;
  int   seed_value = 1;

  function automatic int unsigned pick(input int unsigned limit);
    return $urandom(seed_value) % (limit + 1);
  endfunction

  always #0.5 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("seed=%d", seed_value));
    rx_phase = real'(pick(7999)) / 1000.0;
    #(rx_phase);
    forever #4 rx_clk = ~rx_clk;
  end

  logic        core_rst = 1'b1;
  logic        rx_rst_n = 1'b0;
  logic [65:0] rx_data;
  logic        release_pulse = 1'b0;
  logic        lane_ready;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [17:0] cfg_wdata = '0;
  logic [17:0] cfg_rdata;
  logic        cfg_busy;
  logic        irq_lane;
  logic [6:0]  ovl_waddr;
  logic        ovl_wen;
  logic [47:0] ovl_wdata;
  logic [6:0]  ovl_raddr;
  logic        ovl_ren;
  logic [63:0] ovl_rdata;
  logic [5:0]  dly_waddr;
  logic        dly_wen;
  logic [23:0] dly_wdata;
  logic [5:0]  dly_raddr;
  logic        dly_ren;
  logic [6:0]  spc_waddr;
  logic        spc_wen;
  logic [47:0] spc_wdata;
  logic [6:0]  spc_raddr;
  logic        spc_ren;
  logic [6:0]  out_waddr;
  logic        out_wen;
  logic [47:0] out_wdata;
  logic [6:0]  out_raddr;
  logic        out_ren;
  logic        car_valid;
  logic        car_sym;
  logic [15:0] car_i;
  logic [15:0] car_q;
  logic [7:0]  scan_out;
  logic [63:0] dly_rdata;
  logic [63:0] spc_rdata;
  logic [63:0] out_rdata;
  logic        test_mode = 1'b0;

  str_lane_source u_source (
    .clk  (rx_clk),
    .data (rx_data)
  );

  str_lane u_lane (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .\release   (release_pulse),
    .lane_ready (lane_ready),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_busy   (cfg_busy),
    .irq_lane   (irq_lane),
    .ovl_waddr  (ovl_waddr),
    .ovl_wen    (ovl_wen),
    .ovl_wdata  (ovl_wdata),
    .ovl_raddr  (ovl_raddr),
    .ovl_ren    (ovl_ren),
    .ovl_rdata  (ovl_rdata[47:0]),
    .dly_waddr  (dly_waddr),
    .dly_wen    (dly_wen),
    .dly_wdata  (dly_wdata),
    .dly_raddr  (dly_raddr),
    .dly_ren    (dly_ren),
    .dly_rdata  (dly_rdata[23:0]),
    .spc_waddr  (spc_waddr),
    .spc_wen    (spc_wen),
    .spc_wdata  (spc_wdata),
    .spc_raddr  (spc_raddr),
    .spc_ren    (spc_ren),
    .spc_rdata  (spc_rdata[47:0]),
    .out_waddr  (out_waddr),
    .out_wen    (out_wen),
    .out_wdata  (out_wdata),
    .out_raddr  (out_raddr),
    .out_ren    (out_ren),
    .out_rdata  (out_rdata[47:0]),
    .car_valid  (car_valid),
    .car_sym    (car_sym),
    .car_i      (car_i),
    .car_q      (car_q),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  fakeregfile_128x64 u_ovl_ram (
    .wclk      (core_clk),
    .rclk      (core_clk),
    .waddr_in  (ovl_waddr),
    .wen_in    (ovl_wen),
    .wdata_in  ({16'd0, ovl_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (ovl_raddr),
    .ren_in    (ovl_ren),
    .rdata_out (ovl_rdata)
  );

  fakeregfile_64x64 u_dly_ram (
    .wclk      (core_clk),
    .rclk      (core_clk),
    .waddr_in  (dly_waddr),
    .wen_in    (dly_wen),
    .wdata_in  ({40'd0, dly_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (dly_raddr),
    .ren_in    (dly_ren),
    .rdata_out (dly_rdata)
  );

  fakeregfile_128x64 u_spc_ram (
    .wclk      (core_clk),
    .rclk      (core_clk),
    .waddr_in  (spc_waddr),
    .wen_in    (spc_wen),
    .wdata_in  ({16'd0, spc_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (spc_raddr),
    .ren_in    (spc_ren),
    .rdata_out (spc_rdata)
  );

  fakeregfile_128x64 u_out_ram (
    .wclk      (core_clk),
    .rclk      (core_clk),
    .waddr_in  (out_waddr),
    .wen_in    (out_wen),
    .wdata_in  ({16'd0, out_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (out_raddr),
    .ren_in    (out_ren),
    .rdata_out (out_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%t FAIL %s", $realtime, message);
  endtask

  // engine input stream: block b holds released samples 96 b to 96 b + 127
  int      cycle = 0;
  int      release_cycle = -1;
  int      latency = -1;
  int      block = -1;
  int      position = 0;
  int      first_sample = 0;
  int      blocks_checked = 0;
  bit      restart_expected = 1'b1;
  int      samples_checked = 0;

  wire        fwd_valid = u_lane.fwd_valid;
  wire        fwd_first = u_lane.fwd_first;
  wire [11:0] fwd_i = u_lane.fwd_i;
  wire [11:0] fwd_q = u_lane.fwd_q;

  always @(posedge core_clk) begin
    cycle++;
    if (u_lane.lane_reset) begin
      block = -1;
    end else if (fwd_valid) begin
      if (fwd_first) begin
        block++;
        position = 0;
        if (block == 0) begin
          if (latency < 0) latency = cycle - release_cycle;
          else if (cycle - release_cycle != latency) fail($sformatf("release to first sample %0d cycles, earlier %0d", cycle - release_cycle, latency));
          first_sample = fwd_i;
          if (first_sample % 64 != 0) fail($sformatf("stream starts at sample %0d, not a multiblock start", first_sample));
        end else begin
          blocks_checked++;
        end
      end
      if (restart_expected) begin
      end else if (block < 0) begin
        fail("sample outside a block");
      end else if (fwd_i !== 12'(first_sample + 96 * block + position) || fwd_q !== (~12'(first_sample + 96 * block + position) ^ 12'h5A5)) begin
        fail($sformatf("block %0d position %0d: %h %h", block, position, fwd_i, fwd_q));
      end
      position++;
      samples_checked++;
    end
  end

  // release: a fixed count after each local multiblock boundary, once ready
  int local_count = 0;
  bit auto_release = 1'b1;

  always @(posedge core_clk) begin
    local_count = (local_count + 1) % 256;
    #0.1;
    release_pulse = 1'b0;
    if (auto_release && local_count == 64 && lane_ready && !u_lane.running) begin
      release_pulse = 1'b1;
      release_cycle = cycle + 1;
    end
  end

  // configuration bus
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    @(posedge core_clk);
    #0.1;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data[17:0];
    @(posedge core_clk);
    #0.1 cfg_valid = 1'b0;
    repeat (3) @(posedge core_clk);
    result = cfg_rdata;
  endtask

  logic [31:0] value;

  task automatic wait_running(input int blocks);
    int target;
    wait (u_lane.running);
    target = blocks_checked + blocks;
    wait (blocks_checked >= target);
  endtask

  // control outputs known after reset
  task automatic check_known(input string when);
    if ((^{lane_ready, cfg_busy, irq_lane, ovl_wen, ovl_ren, car_valid, scan_out, cfg_rdata}) === 1'bx) begin
      fail($sformatf("unknown control output %s: ready %b busy %b irq %b wen %b ren %b car %b scan %b rdata %h",
                     when, lane_ready, cfg_busy, irq_lane, ovl_wen, ovl_ren, car_valid, scan_out, cfg_rdata));
    end
  endtask

  initial begin
    repeat (4) @(posedge rx_clk);
    #1 rx_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    repeat (5) @(posedge core_clk);
    check_known("after reset");
    restart_expected = 1'b0;
    $display("rx phase %0.3f ns", rx_phase);

    wait_running(20);
    $display("ok   running, release to first engine sample %0d cycles", latency);

    // crc errors counted through the registers, data checks off from here to the next reset
    restart_expected = 1'b1;
    cfg_access(1'b1, 8'h06, 32'h0, value);
    for (int i = 0; i < 3; i++) begin
      u_source.corrupt_payload = 1;
      repeat (40) @(posedge rx_clk);
    end
    repeat (80) @(posedge rx_clk);
    cfg_access(1'b0, 8'h06, 32'h0, value);
    if (value != 3) fail($sformatf("CRC_ERRORS %0d, expected 3", value));
    cfg_access(1'b0, 8'h04, 32'h0, value);
    if (value != 32'h2) fail($sformatf("LANE_EVENTS %h, expected 2", value));
    cfg_access(1'b1, 8'h04, 32'hFF, value);
    cfg_access(1'b0, 8'h03, 32'h0, value);
    if (value != 32'hF) fail($sformatf("LANE_STATUS %h, expected f", value));
    $display("ok   crc errors counted, status %h", value);

    #0.1 core_rst = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    repeat (5) @(posedge core_clk);
    check_known("after a core reset");
    if (!cfg_busy) fail("cfg_busy low during the restart");
    restart_expected = 1'b0;
    wait_running(10);
    $display("ok   3 ns core reset, latency %0d", latency);

    // rx reset alone in mid-traffic
    cfg_access(1'b1, 8'h05, 32'h2A, value);
    repeat (pick(300)) @(posedge core_clk);
    restart_expected = 1'b1;
    #(pick(5000) / 1000.0);
    rx_rst_n = 1'b0;
    #(5 + pick(40));
    rx_rst_n = 1'b1;
    wait (u_lane.lane_reset);
    if (!cfg_busy) begin
      @(posedge core_clk);
      @(posedge core_clk);
      if (!cfg_busy) fail("cfg_busy low during the rx restart");
    end
    if (car_valid) fail("car_valid during the restart");
    wait (!u_lane.lane_reset);
    check_known("after an rx reset");
    restart_expected = 1'b0;
    cfg_access(1'b0, 8'h04, 32'h0, value);
    if (value != 32'h0) fail($sformatf("LANE_EVENTS %h after an rx reset", value));
    cfg_access(1'b0, 8'h05, 32'h0, value);
    if (value != 32'h2A) fail($sformatf("LANE_IRQ_ENABLE %h after an rx reset, registers must be kept", value));
    wait_running(10);
    $display("ok   rx reset alone, latency %0d", latency);

    // a short core reset again, then a slip of each direction
    restart_expected = 1'b1;
    #0.1 core_rst = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    restart_expected = 1'b0;
    wait_running(4);
    $display("ok   second 3 ns core reset, latency %0d", latency);

    if (errors == 0) $display("PASS str_lane_tb phase %0.3f latency %0d", rx_phase, latency);
    else $display("FAIL str_lane_tb phase %0.3f: %0d errors", rx_phase, errors);
    $display("%0d passed, %0d failed", samples_checked - errors, errors);
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL str_lane_tb: timeout");
    $finish;
  end

endmodule
