`timescale 1ps/1ps
module fakeregfile_tb;

  logic        clk = 1'b0;
  logic [6:0]  waddr = '0;
  logic [6:0]  raddr = '0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '1;
  wire  [63:0] rdata_large;
  wire  [63:0] rdata_small;

  fakeregfile_128x64 u_large (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata_large)
  );

  fakeregfile_64x64 u_small (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (waddr[5:0]),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .raddr_in  (raddr[5:0]),
    .ren_in    (ren),
    .rdata_out (rdata_small)
  );

  always #500 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check_read(input logic [63:0] expected_large, input logic [63:0] expected_small, input string what);
    checks++;
    if (rdata_large !== expected_large || rdata_small !== expected_small) begin
      errors++;
      $display("FAIL %0t: %s: %h %h", $time, what, rdata_large, rdata_small);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #100;
  endtask

  initial begin
    step();
    wen = 1'b1;
    waddr = 7'd5;
    wdata = 64'h1111_2222_3333_4444;
    step();
    waddr = 7'd70;
    wdata = 64'haaaa_bbbb_cccc_dddd;
    step();

    // read after the edge, held until the next read
    wen = 1'b0;
    ren = 1'b1;
    raddr = 7'd5;
    step();
    check_read(64'h1111_2222_3333_4444, 64'h1111_2222_3333_4444, "read after the edge");
    ren = 1'b0;
    raddr = 7'd70;
    step();
    step();
    check_read(64'h1111_2222_3333_4444, 64'h1111_2222_3333_4444, "held until the next read");

    // the small macro wraps at 64 words
    ren = 1'b1;
    step();
    check_read(64'haaaa_bbbb_cccc_dddd, 64'haaaa_bbbb_cccc_dddd, "address 70");
    raddr = 7'd6;
    step();
    check_read(64'hx, 64'haaaa_bbbb_cccc_dddd, "address 6 never written in the large macro");

    // read and write of one address on one edge
    wen = 1'b1;
    waddr = 7'd5;
    raddr = 7'd5;
    wdata = 64'h0;
    step();
    check_read(64'hx, 64'hx, "read and write of one address");

    // a read beside a write returns the stored word, and the write has landed after the edge
    waddr = 7'd9;
    wdata = 64'h99;
    raddr = 7'd5;
    step();
    check_read(64'h0, 64'h0, "read beside a write");
    wen = 1'b0;
    raddr = 7'd9;
    step();
    check_read(64'h99, 64'h99, "word written on the previous edge");

    // write mask
    wen = 1'b1;
    ren = 1'b0;
    waddr = 7'd9;
    wdata = '1;
    wmask = 64'hffff_0000_0000_ffff;
    step();
    wen = 1'b0;
    ren = 1'b1;
    wmask = '1;
    step();
    check_read(64'hffff_0000_0000_ffff | 64'h99, 64'hffff_0000_0000_ffff | 64'h99, "write mask");

    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
