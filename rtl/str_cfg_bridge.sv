module str_cfg_bridge (
  input  logic             clk,
  input  logic             rst,
  input  logic             ctl_phase,
  input  logic             scan_en,

  input  logic             cfg_start,
  input  logic [2:0]       cfg_lane,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  // no lane register is wider than 18 bits, so the upper write bits stop here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]       lane_cfg_valid,
  output logic             lane_cfg_write,
  output logic [7:0]       lane_cfg_addr,
  output logic [17:0]      lane_cfg_wdata,

  input  logic [7:0][17:0] lane_cfg_rdata,
  input  logic [7:0]       lane_cfg_busy,
  input  logic [7:0]       lane_ready,
  input  logic [7:0]       lane_irq,
  input  logic [7:0]       released,
  input  logic             sysref_seen,
  output logic [17:0]      result_rdata,
  output logic             result_busy,
  output logic [7:0]       status_ready,
  output logic [7:0]       status_released,
  output logic [7:0]       status_irq,
  output logic             status_sysref_seen
);

  logic        issue;
  logic        request_clk;
  logic [7:0]  lane_select;
  logic [17:0] selected_rdata;
  logic        selected_busy;
  logic        status_clk;

  // request strobe
  // cfg_start is held for one ctl cycle, and ctl_phase is low on the core edge in the
  // middle of it, so each request gives exactly one strobe, one core cycle after the
  // ctl edge that launched it
  assign issue = cfg_start & ~ctl_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_cfg_valid <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_cfg_valid[lane] <= issue && cfg_lane == 3'(lane);
      end
    end
  end

  str_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lane_select <= 8'b1 << cfg_lane;
    lane_cfg_write <= cfg_write;
    lane_cfg_addr <= cfg_addr;
    lane_cfg_wdata <= cfg_wdata[17:0];
  end

  always_comb begin
    selected_rdata = '0;
    selected_busy = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_select[lane]) begin
        selected_rdata = selected_rdata | lane_cfg_rdata[lane];
        selected_busy = selected_busy | lane_cfg_busy[lane];
      end
    end
  end

  // results and status for the ctl side
  // loaded only on the core edges where ctl_clk does not rise, so a ctl flop never
  // samples a value that changes on its own edge. this keeps the zero-delay simulation,
  // where ctl_clk lags core_clk by a delta, in step with the hardware.
  str_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (~ctl_phase),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    result_rdata <= selected_rdata;
    result_busy <= selected_busy;
    status_ready <= lane_ready;
    status_released <= released;
    status_irq <= lane_irq;
    status_sysref_seen <= sysref_seen;
  end

endmodule
