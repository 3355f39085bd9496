module str_lane_stage (
  input  logic        clk,

  input  logic        core_rst_in,
  input  logic        release_in,
  input  logic        cfg_valid_in,
  input  logic        cfg_write_in,
  input  logic [7:0]  cfg_addr_in,
  input  logic [17:0] cfg_wdata_in,
  output logic        core_rst_out,
  output logic        release_out,
  output logic        cfg_valid_out,
  output logic        cfg_write_out,
  output logic [7:0]  cfg_addr_out,
  output logic [17:0] cfg_wdata_out,

  input  logic        lane_ready_in,
  input  logic        irq_lane_in,
  input  logic        cfg_busy_in,
  input  logic [17:0] cfg_rdata_in,
  output logic        lane_ready_out,
  output logic        irq_lane_out,
  output logic        cfg_busy_out,
  output logic [17:0] cfg_rdata_out
);

  // two stages each way: one halfway along the south band and one beneath the lane's
  // west edge, so no hop between the middle of the band and lane 0 or 7 exceeds 300 um.
  // no reset here: core_rst itself travels through these stages, and the central strobes
  // they carry are already held low by it.
  logic [29:0] toward_lane_first;
  logic [29:0] toward_lane_second;
  logic [20:0] from_lane_first;
  logic [20:0] from_lane_second;

  // kept, because the stages of different lanes share their inputs and synthesis would
  // otherwise merge them into one set that cannot be placed near every lane
  (* keep *)
  always_ff @(posedge clk) begin
    toward_lane_first <= {core_rst_in, release_in, cfg_valid_in, cfg_write_in, cfg_addr_in, cfg_wdata_in};
    toward_lane_second <= toward_lane_first;
  end

  assign {core_rst_out, release_out, cfg_valid_out, cfg_write_out, cfg_addr_out, cfg_wdata_out} = toward_lane_second;

  (* keep *)
  always_ff @(posedge clk) begin
    from_lane_first <= {lane_ready_in, irq_lane_in, cfg_busy_in, cfg_rdata_in};
    from_lane_second <= from_lane_first;
  end

  assign {lane_ready_out, irq_lane_out, cfg_busy_out, cfg_rdata_out} = from_lane_second;

endmodule
