`timescale 1ns / 1ps

module diopside_str_reset_tb;

  logic core_clk = 1'b0;
  logic [7:0] rx_clk = '0;

  always #0.5 core_clk = ~core_clk;

  // the recovered clocks are asynchronous to core_clk and to each other
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      #(1.37 + 0.91 * lane);
      forever #4 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  logic        core_rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic [7:0]  rx_rst_n = '0;
  logic [65:0] rx_data = '0;
  logic        sample = 1'b0;
  logic        report = 1'b0;

  logic        ctl_phase;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;
  logic [7:0]  scan_out;
  logic [7:0]  car_valid;
  logic [7:0]  car_sym;
  logic [7:0][15:0] car_i;
  logic [7:0][15:0] car_q;

  diopside_str u_block (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sysref        (1'b0),
    .ctl_phase     (ctl_phase),
    .rx0_clk       (rx_clk[0]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx0_data      (rx_data),
    .car0_valid    (car_valid[0]),
    .car0_sym      (car_sym[0]),
    .car0_i        (car_i[0]),
    .car0_q        (car_q[0]),
    .rx1_clk       (rx_clk[1]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx1_data      (rx_data),
    .car1_valid    (car_valid[1]),
    .car1_sym      (car_sym[1]),
    .car1_i        (car_i[1]),
    .car1_q        (car_q[1]),
    .rx2_clk       (rx_clk[2]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx2_data      (rx_data),
    .car2_valid    (car_valid[2]),
    .car2_sym      (car_sym[2]),
    .car2_i        (car_i[2]),
    .car2_q        (car_q[2]),
    .rx3_clk       (rx_clk[3]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx3_data      (rx_data),
    .car3_valid    (car_valid[3]),
    .car3_sym      (car_sym[3]),
    .car3_i        (car_i[3]),
    .car3_q        (car_q[3]),
    .rx4_clk       (rx_clk[4]),
    .rx4_rst_n     (rx_rst_n[4]),
    .rx4_data      (rx_data),
    .car4_valid    (car_valid[4]),
    .car4_sym      (car_sym[4]),
    .car4_i        (car_i[4]),
    .car4_q        (car_q[4]),
    .rx5_clk       (rx_clk[5]),
    .rx5_rst_n     (rx_rst_n[5]),
    .rx5_data      (rx_data),
    .car5_valid    (car_valid[5]),
    .car5_sym      (car_sym[5]),
    .car5_i        (car_i[5]),
    .car5_q        (car_q[5]),
    .rx6_clk       (rx_clk[6]),
    .rx6_rst_n     (rx_rst_n[6]),
    .rx6_data      (rx_data),
    .car6_valid    (car_valid[6]),
    .car6_sym      (car_sym[6]),
    .car6_i        (car_i[6]),
    .car6_q        (car_q[6]),
    .rx7_clk       (rx_clk[7]),
    .rx7_rst_n     (rx_rst_n[7]),
    .rx7_data      (rx_data),
    .car7_valid    (car_valid[7]),
    .car7_sym      (car_sym[7]),
    .car7_i        (car_i[7]),
    .car7_q        (car_q[7]),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (16'h0000),
    .s_axi_awprot  (3'b000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'hf),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (16'h0000),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // control outputs
  gate_watch #(.NAME("ctl_phase")) u_watch_ctl_phase (sample, report, ctl_phase);
  gate_watch #(.NAME("irq")) u_watch_irq (sample, report, irq);
  gate_watch #(.NAME("s_axi_awready")) u_watch_awready (sample, report, s_axi_awready);
  gate_watch #(.NAME("s_axi_wready")) u_watch_wready (sample, report, s_axi_wready);
  gate_watch #(.NAME("s_axi_bvalid")) u_watch_bvalid (sample, report, s_axi_bvalid);
  gate_watch #(.NAME("s_axi_arready")) u_watch_arready (sample, report, s_axi_arready);
  gate_watch #(.NAME("s_axi_rvalid")) u_watch_rvalid (sample, report, s_axi_rvalid);

  for (genvar lane = 0; lane < 8; lane++) begin : g_watch
    gate_watch #(.NAME({"car", 8'(48 + lane), "_valid"})) u_valid (sample, report, car_valid[lane]);
    gate_watch #(.NAME({"car", 8'(48 + lane), "_sym"}), .CONTROL(0)) u_sym (sample, report, car_sym[lane]);
    gate_watch #(.NAME({"car", 8'(48 + lane), "_i"}), .CONTROL(0), .WIDTH(16)) u_i (sample, report, car_i[lane]);
    gate_watch #(.NAME({"car", 8'(48 + lane), "_q"}), .CONTROL(0), .WIDTH(16)) u_q (sample, report, car_q[lane]);
  end

  // the scan output is defined in shift only and may be unknown after a
  // reset (specification, "Clocks, resets and modes"), so it is watched as
  // data, as in the partition's reset bench
  gate_watch #(.NAME("scan_out"), .CONTROL(0), .WIDTH(8)) u_watch_scan_out (sample, report, scan_out);

  // data, qualified by bvalid and rvalid
  gate_watch #(.NAME("s_axi_bresp"), .CONTROL(0), .WIDTH(2)) u_watch_bresp (sample, report, s_axi_bresp);
  gate_watch #(.NAME("s_axi_rresp"), .CONTROL(0), .WIDTH(2)) u_watch_rresp (sample, report, s_axi_rresp);
  gate_watch #(.NAME("s_axi_rdata"), .CONTROL(0), .WIDTH(32)) u_watch_rdata (sample, report, s_axi_rdata);

  int reset_cycles = 256;
  int run_cycles = 2048;

  // every flop starts unknown, and all three resets are asserted together
  // with the clocks running
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    repeat (reset_cycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    rx_rst_n = '1;
    $display("resets released at %0.1f ns", $realtime);

    // sampled mid-cycle, clear of both clock edges
    repeat (run_cycles) begin
      @(negedge core_clk);
      sample = 1'b1;
      #0.1;
      sample = 1'b0;
    end
    report = 1'b1;
    #1;
    $display("reset check done after %0d cycles", run_cycles);
    $finish;
  end

endmodule
