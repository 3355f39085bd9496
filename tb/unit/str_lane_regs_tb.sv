`timescale 1ns / 1ps

module str_lane_regs_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        lane_reset = 1'b1;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [17:0] cfg_wdata = '0;
  logic [17:0] cfg_rdata;
  logic        cfg_busy;
  logic        irq_lane;
  logic        sh_lock = 1'b0;
  logic        mb_lock = 1'b0;
  logic        lane_ready = 1'b0;
  logic        running = 1'b0;
  logic        header_error = 1'b0;
  logic        crc_error = 1'b0;
  logic        lock_lost = 1'b0;
  logic        overflow = 1'b0;
  logic        underflow = 1'b0;
  logic        slip_applied = 1'b0;
  logic        slip_applied_late = 1'b0;
  logic [17:0] tau = 18'h2_1234;
  logic        loop_enable;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [17:0] tau_init;
  logic        coef_write;
  logic [6:0]  coef_addr;
  logic [15:0] coef_wdata;
  logic [15:0] coef_rdata;

  always #0.5 clk = ~clk;

  str_lane_regs u_dut (
    .clk               (clk),
    .rst               (rst),
    .lane_reset        (lane_reset),
    .scan_en           (1'b0),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .cfg_busy          (cfg_busy),
    .irq_lane          (irq_lane),
    .sh_lock           (sh_lock),
    .mb_lock           (mb_lock),
    .lane_ready        (lane_ready),
    .running           (running),
    .header_error      (header_error),
    .crc_error         (crc_error),
    .lock_lost         (lock_lost),
    .overflow          (overflow),
    .underflow         (underflow),
    .slip_applied      (slip_applied),
    .slip_applied_late (slip_applied_late),
    .tau               (tau),
    .loop_enable       (loop_enable),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .tau_init          (tau_init),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata)
  );

  // coefficient store as the datapath keeps it: registered read
  logic [15:0] coef [128];

  always @(posedge clk) begin
    if (coef_write) coef[coef_addr] <= coef_wdata;
    coef_rdata <= coef[coef_addr];
  end

  int errors = 0;

  int checks = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("%t FAIL %s: %h, expected %h", $realtime, what, got, want);
    end
  endtask

  // the strobe is launched on edge 0 and taken by the lane on edge 1; data
  // must be there from edge 3 and hold until the next strobe
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    #0.1;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data[17:0];
    @(posedge clk);
    #0.1;
    cfg_valid = 1'b0;
    cfg_addr = $urandom;
    cfg_wdata = 18'($urandom);
    cfg_write = $urandom;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    access(1'b1, address, data);
    repeat (2) @(posedge clk);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] want, input string what);
    access(1'b0, address, '0);
    #0.1;
    check(what, cfg_rdata, want);
    repeat (3) @(posedge clk);
    check({what, " held"}, cfg_rdata, want);
  endtask

  task automatic drive_event(input int index, input logic value);
    case (index)
      0: header_error = value;
      1: crc_error = value;
      2: lock_lost = value;
      3: overflow = value;
      4: underflow = value;
      default: slip_applied = value;
    endcase
  endtask

  task automatic pulse(input int index);
    #0.1 drive_event(index, 1'b1);
    @(posedge clk);
    #0.1 drive_event(index, 1'b0);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1 rst = 1'b0;
    lane_reset = 1'b0;
    repeat (2) @(posedge clk);

    // reset values and the address map
    read_register(8'h00, 32'h0000_0000, "LANE_CTRL reset");
    read_register(8'h01, 32'h0000_130D, "LOOP_GAIN reset");
    check("kp_shift reset", kp_shift, 13);
    check("ki_shift reset", ki_shift, 19);
    read_register(8'h02, 32'h0, "TAU_INIT reset");
    read_register(8'h03, 32'h0, "LANE_STATUS");
    read_register(8'h04, 32'h0, "LANE_EVENTS reset");
    read_register(8'h05, 32'h0, "LANE_IRQ_ENABLE reset");
    read_register(8'h06, 32'h0, "CRC_ERRORS reset");
    read_register(8'h07, 32'h0002_1234, "TAU");
    read_register(8'h08, 32'h0, "SLIP_COUNT reset");
    for (int a = 8'h09; a < 8'h80; a += 13) read_register(8'(a), 32'h0, "unmapped");

    // read and write registers, unused bits read 0
    write_register(8'h00, 32'hFFFF_FFFF);
    read_register(8'h00, 32'h1, "LANE_CTRL");
    check("loop_enable", loop_enable, 1);
    write_register(8'h01, 32'hFFFF_FFFF);
    read_register(8'h01, 32'h0000_1F1F, "LOOP_GAIN all ones");
    write_register(8'h01, 32'h0000_0A05);
    check("kp_shift", kp_shift, 5);
    check("ki_shift", ki_shift, 10);
    write_register(8'h02, 32'hFFFF_FFFF);
    read_register(8'h02, 32'h0003_FFFF, "TAU_INIT all ones");
    write_register(8'h02, 32'h0002_0001);
    check("tau_init", tau_init, 18'h2_0001);
    write_register(8'h07, 32'h0);
    write_register(8'h03, 32'hF);
    write_register(8'h40, 32'h1234);
    read_register(8'h07, 32'h0002_1234, "TAU after a write");
    sh_lock = 1; mb_lock = 1; lane_ready = 1; running = 1;
    read_register(8'h03, 32'hF, "LANE_STATUS all set");
    sh_lock = 0; running = 0;
    read_register(8'h03, 32'h6, "LANE_STATUS");

    // events, clear, interrupt
    pulse(0);
    pulse(1);
    pulse(2);
    pulse(3);
    pulse(4);
    pulse(5);
    repeat (2) @(posedge clk);
    read_register(8'h04, 32'h3F, "LANE_EVENTS all");
    check("irq disabled", irq_lane, 0);
    write_register(8'h05, 32'h10);
    check("irq enabled", irq_lane, 1);
    write_register(8'h04, 32'h10);
    check("irq after clear", irq_lane, 0);
    read_register(8'h04, 32'h2F, "LANE_EVENTS after a clear");
    write_register(8'h04, 32'hFFFF_FFFF);
    read_register(8'h04, 32'h0, "LANE_EVENTS cleared");

    // event wins over its clear in the same cycle
    #0.1 cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'h04;
    cfg_wdata = 18'h3F;
    @(posedge clk);
    #0.1 cfg_valid = 1'b0;
    overflow = 1'b1;
    @(posedge clk);
    #0.1 overflow = 1'b0;
    repeat (3) @(posedge clk);
    read_register(8'h04, 32'h08, "event wins over clear");
    check("irq from a new event", irq_lane, 0);
    write_register(8'h05, 32'h08);
    check("irq from a new event", irq_lane, 1);

    // crc count: write clears, write wins, saturation
    for (int i = 0; i < 5; i++) pulse(1);
    read_register(8'h06, 32'd6, "CRC_ERRORS, one from the event check");
    #0.1 cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'h06;
    @(posedge clk);
    #0.1 cfg_valid = 1'b0;
    crc_error = 1'b1;
    @(posedge clk);
    #0.1 crc_error = 1'b0;
    repeat (3) @(posedge clk);
    read_register(8'h06, 32'd0, "CRC_ERRORS write wins");
    #0.1 crc_error = 1'b1;
    repeat (65540) @(posedge clk);
    #0.1 crc_error = 1'b0;
    read_register(8'h06, 32'h0000_FFFF, "CRC_ERRORS saturated");
    write_register(8'h06, 32'h0);
    read_register(8'h06, 32'h0, "CRC_ERRORS cleared");

    // slip counts wrap
    #0.1 slip_applied = 1'b1;
    slip_applied_late = 1'b1;
    repeat (258) @(posedge clk);
    #0.1 slip_applied_late = 1'b0;
    repeat (3) @(posedge clk);
    #0.1 slip_applied = 1'b0;
    read_register(8'h08, 32'h0000_0204, "SLIP_COUNT, one early slip from the event check");

    // coefficients
    for (int k = 0; k < 128; k++) write_register(8'h80 + 8'(k), {16'hDEAD, 16'(k * 517 + 3)});
    for (int k = 0; k < 128; k += 7) read_register(8'h80 + 8'(k), {16'h0, 16'(k * 517 + 3)}, "COEF");
    read_register(8'hFF, {16'h0, 16'(127 * 517 + 3)}, "COEF 127");

    // back to back: write then read of the same register
    access(1'b1, 8'h02, 32'h0001_5555);
    access(1'b0, 8'h02, 32'h0);
    #0.1 check("read after write", cfg_rdata, 32'h0001_5555);
    access(1'b1, 8'h85, 32'h0000_7777);
    access(1'b0, 8'h85, 32'h0);
    #0.1 check("coefficient read after write", cfg_rdata, 32'h0000_7777);

    // busy: requests while the core side is in reset are dropped, registers kept
    #0.1 lane_reset = 1'b1;
    @(posedge clk);
    @(posedge clk);
    check("cfg_busy", cfg_busy, 1);
    access(1'b1, 8'h02, 32'h0000_0099);
    access(1'b0, 8'h01, 32'h0);
    #0.1 check("read while busy leaves rdata", cfg_rdata, 32'h0000_7777);
    #0.1 lane_reset = 1'b0;
    @(posedge clk);
    // first request after busy drops is served
    access(1'b0, 8'h02, 32'h0);
    #0.1 check("write while busy ignored, kept through lane reset", cfg_rdata, 32'h0001_5555);
    read_register(8'h01, 32'h0000_0A05, "LOOP_GAIN kept through lane reset");

    // core reset returns every register
    #0.1 rst = 1'b1;
    @(posedge clk);
    #0.1 rst = 1'b0;
    @(posedge clk);
    @(posedge clk);
    read_register(8'h01, 32'h0000_130D, "LOOP_GAIN after core reset");
    read_register(8'h02, 32'h0, "TAU_INIT after core reset");
    read_register(8'h04, 32'h0, "LANE_EVENTS after core reset");
    read_register(8'h81, 32'd520, "COEF kept through core reset");

    if (errors == 0) $display("PASS str_lane_regs_tb");
    else $display("FAIL str_lane_regs_tb: %0d errors", errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
