`timescale 1ns / 1ps

module str_datapath_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        fwd_valid = 1'b0;
  logic        fwd_first = 1'b0;
  logic [11:0] fwd_i = '0;
  logic [11:0] fwd_q = '0;
  logic        loop_enable = 1'b0;
  logic [4:0]  kp_shift = 5'd13;
  logic [4:0]  ki_shift = 5'd19;
  logic [17:0] tau_init = '0;
  logic        coef_write = 1'b0;
  logic [6:0]  coef_addr = '0;
  logic [15:0] coef_wdata = '0;
  logic [15:0] coef_rdata;
  logic [17:0] tau;
  logic        slip_request;
  logic        slip_late;
  logic        slip_applied;
  logic        slip_applied_late;
  logic [5:0]  dly_waddr;
  logic        dly_wen;
  logic [23:0] dly_wdata;
  logic [5:0]  dly_raddr;
  logic        dly_ren;
  logic [23:0] dly_rdata;
  logic [6:0]  spc_waddr;
  logic        spc_wen;
  logic [47:0] spc_wdata;
  logic [6:0]  spc_raddr;
  logic        spc_ren;
  logic [47:0] spc_rdata;
  logic [6:0]  out_waddr;
  logic        out_wen;
  logic [47:0] out_wdata;
  logic [6:0]  out_raddr;
  logic        out_ren;
  logic [47:0] out_rdata;
  logic        car_valid;
  logic        car_sym;
  logic [15:0] car_i;
  logic [15:0] car_q;

  str_datapath dut (.*);

  // macros as the top connects them, unused data bits tied low
  logic [63:0] dly_word;
  logic [63:0] spc_word;
  logic [63:0] out_word;

  fakeregfile_64x64 u_dly (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (dly_waddr),
    .wen_in    (dly_wen),
    .wdata_in  ({40'd0, dly_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (dly_raddr),
    .ren_in    (dly_ren),
    .rdata_out (dly_word)
  );

  fakeregfile_128x64 u_spc (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (spc_waddr),
    .wen_in    (spc_wen),
    .wdata_in  ({16'd0, spc_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (spc_raddr),
    .ren_in    (spc_ren),
    .rdata_out (spc_word)
  );

  fakeregfile_128x64 u_out (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (out_waddr),
    .wen_in    (out_wen),
    .wdata_in  ({16'd0, out_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (out_raddr),
    .ren_in    (out_ren),
    .rdata_out (out_word)
  );

  assign dly_rdata = dly_word[23:0];
  assign spc_rdata = spc_word[47:0];
  assign out_rdata = out_word[47:0];

  // stimulus, one line a cycle, applied on the falling edge
  string path;
  int    stimulus;
  int    record;
  int    fields [14];
  logic  check_read = 1'b0;

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case given");
    end
    stimulus = $fopen({path, ".in"}, "r");
    record = $fopen({path, ".out"}, "w");
    while ($fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d\n", fields[0], fields[1], fields[2],
                   fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10],
                   fields[11], fields[12], fields[13]) == 14) begin
      @(negedge clk);
      rst = fields[0][0];
      fwd_valid = fields[1][0];
      fwd_first = fields[2][0];
      fwd_i = 12'(fields[3]);
      fwd_q = 12'(fields[4]);
      loop_enable = fields[5][0];
      kp_shift = 5'(fields[6]);
      ki_shift = 5'(fields[7]);
      tau_init = 18'(fields[8]);
      coef_write = fields[9][0];
      coef_addr = 7'(fields[10]);
      coef_wdata = 16'(fields[11]);
      check_read = fields[12][0];
      scan_en = fields[13][0];
    end
    @(negedge clk);
    $fclose(record);
    $finish;
  end

  // record of what the ports did, sampled on the rising edge
  int          cycle = 0;
  logic        read_due = 1'b0;
  logic [17:0] last_tau = '0;

  always @(posedge clk) begin
    if (read_due) begin
      $fwrite(record, "R %0d %0d\n", cycle, coef_rdata);
    end
    read_due <= check_read;
    if (!rst) begin
      if ((^{car_valid, car_sym, slip_request, slip_late, slip_applied, slip_applied_late, tau, dly_wen, dly_ren,
             dly_waddr, dly_raddr, spc_wen, spc_ren, spc_waddr, spc_raddr, out_wen, out_ren, out_waddr,
             out_raddr}) === 1'bx) begin
        $fwrite(record, "X %0d\n", cycle);
      end
      if (car_valid && (^{car_i, car_q}) === 1'bx) begin
        $fwrite(record, "X %0d\n", cycle);
      end
      if ((dly_wen && dly_ren && dly_waddr == dly_raddr) || (spc_wen && spc_ren && spc_waddr == spc_raddr)
          || (out_wen && out_ren && out_waddr == out_raddr)) begin
        $fwrite(record, "M %0d\n", cycle);
      end
      if (fwd_valid && fwd_first) begin
        $fwrite(record, "F %0d\n", cycle);
      end
      if (car_valid) begin
        $fwrite(record, "C %0d %0d %0d %0d\n", cycle, $signed(car_i), $signed(car_q), car_sym);
      end
      if (slip_request) begin
        $fwrite(record, "S %0d %0d\n", cycle, slip_late);
      end
      if (slip_applied) begin
        $fwrite(record, "A %0d %0d\n", cycle, slip_applied_late);
      end
      if (spc_ren && spc_raddr[5:0] == 6'd0) begin
        $fwrite(record, "P %0d\n", cycle);
      end
      if (out_wen && out_waddr[5:0] == 6'd0) begin
        $fwrite(record, "W %0d\n", cycle);
      end
      if (tau != last_tau) begin
        $fwrite(record, "T %0d %0d\n", cycle, $signed(tau));
      end
    end
    last_tau <= tau;
    cycle <= cycle + 1;
  end

endmodule
