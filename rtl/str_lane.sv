module str_lane #(
  parameter int EB_DEPTH = 20
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [65:0] rx_data,
  // the port is named release, which is a keyword, so it is written escaped
  input  logic        \release ,
  output logic        lane_ready,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [17:0] cfg_wdata,
  output logic [17:0] cfg_rdata,
  output logic        cfg_busy,
  output logic        irq_lane,
  output logic [6:0]  ovl_waddr,
  output logic        ovl_wen,
  output logic [47:0] ovl_wdata,
  output logic [6:0]  ovl_raddr,
  output logic        ovl_ren,
  input  logic [47:0] ovl_rdata,
  output logic [5:0]  dly_waddr,
  output logic        dly_wen,
  output logic [23:0] dly_wdata,
  output logic [5:0]  dly_raddr,
  output logic        dly_ren,
  input  logic [23:0] dly_rdata,
  output logic [6:0]  spc_waddr,
  output logic        spc_wen,
  output logic [47:0] spc_wdata,
  output logic [6:0]  spc_raddr,
  output logic        spc_ren,
  input  logic [47:0] spc_rdata,
  output logic [6:0]  out_waddr,
  output logic        out_wen,
  output logic [47:0] out_wdata,
  output logic [6:0]  out_raddr,
  output logic        out_ren,
  input  logic [47:0] out_rdata,
  output logic        car_valid,
  output logic        car_sym,
  output logic [15:0] car_i,
  output logic [15:0] car_q,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // rx clock tree, fed from core_clk in test so both domains shift from one port
  logic rx_clock;

  str_clock_mux u_rx_clock_mux (
    .clk_a    (rx_clk),
    .clk_b    (core_clk),
    .select_b (test_mode),
    .clk_out  (rx_clock)
  );

  // resets
  logic rx_reset_n;
  logic core_rst_q;
  logic release_q;

  str_reset_sync u_rx_reset_sync (
    .clk    (rx_clock),
    .arst_n (rx_rst_n),
    .rst_n  (rx_reset_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
    release_q <= \release ;
  end

  // receiver
  logic        sh_lock_rx;
  logic        mb_lock_rx;
  logic        block_locked;
  logic        block_start;
  logic [63:0] block_samples;
  logic        header_error_rx;
  logic        crc_error_rx;
  logic        lock_lost_rx;

  str_lane_rx u_rx (
    .clk           (rx_clock),
    .rst           (!rx_reset_n),
    .rx_data       (rx_data),
    .sh_lock       (sh_lock_rx),
    .mb_lock       (mb_lock_rx),
    .block_locked  (block_locked),
    .block_start   (block_start),
    .block_samples (block_samples),
    .header_error  (header_error_rx),
    .crc_error     (crc_error_rx),
    .lock_lost     (lock_lost_rx)
  );

  // elastic buffer and lane restart
  logic        lane_reset;
  logic        running;
  logic        entry_valid;
  logic [63:0] entry_samples;
  logic        sh_lock;
  logic        mb_lock;
  logic        header_error;
  logic        crc_error;
  logic        lock_lost;
  logic        overflow;
  logic        underflow;

  str_elastic_buffer #(.EB_DEPTH(EB_DEPTH)) u_buffer (
    .rx_clk          (rx_clock),
    .rx_rst_n        (rx_rst_n),
    .rx_reset_n      (rx_reset_n),
    .scan_en         (scan_en),
    .sh_lock_rx      (sh_lock_rx),
    .mb_lock_rx      (mb_lock_rx),
    .block_locked    (block_locked),
    .block_start     (block_start),
    .block_samples   (block_samples),
    .header_error_rx (header_error_rx),
    .crc_error_rx    (crc_error_rx),
    .lock_lost_rx    (lock_lost_rx),
    .core_clk        (core_clk),
    .core_rst        (core_rst_q),
    .release_pulse   (release_q),
    .lane_reset      (lane_reset),
    .lane_ready      (lane_ready),
    .running         (running),
    .entry_valid     (entry_valid),
    .entry_samples   (entry_samples),
    .sh_lock         (sh_lock),
    .mb_lock         (mb_lock),
    .header_error    (header_error),
    .crc_error       (crc_error),
    .lock_lost       (lock_lost),
    .overflow        (overflow),
    .underflow       (underflow)
  );

  // overlap-save control
  logic        slip_request;
  logic        slip_late;
  logic        fwd_valid;
  logic        fwd_first;
  logic [11:0] fwd_i;
  logic [11:0] fwd_q;

  str_overlap_ctrl u_overlap (
    .clk           (core_clk),
    .rst           (lane_reset),
    .entry_valid   (entry_valid),
    .entry_samples (entry_samples),
    .slip_request  (slip_request),
    .slip_late     (slip_late),
    .ovl_waddr     (ovl_waddr),
    .ovl_wen       (ovl_wen),
    .ovl_wdata     (ovl_wdata),
    .ovl_raddr     (ovl_raddr),
    .ovl_ren       (ovl_ren),
    .ovl_rdata     (ovl_rdata),
    .fwd_valid     (fwd_valid),
    .fwd_first     (fwd_first),
    .fwd_i         (fwd_i),
    .fwd_q         (fwd_q)
  );

  // lane registers
  logic        loop_enable;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [17:0] tau_init;
  logic        coef_write;
  logic [6:0]  coef_addr;
  logic [15:0] coef_wdata;
  logic [15:0] coef_rdata;
  logic [17:0] tau;
  logic        slip_applied;
  logic        slip_applied_late;

  str_lane_regs u_regs (
    .clk               (core_clk),
    .rst               (core_rst_q),
    .lane_reset        (lane_reset),
    .scan_en           (scan_en),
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

  // transform engine, per-bin multiply and gardner loop
  str_datapath u_datapath (
    .clk               (core_clk),
    .rst               (lane_reset),
    .scan_en           (scan_en),
    .fwd_valid         (fwd_valid),
    .fwd_first         (fwd_first),
    .fwd_i             (fwd_i),
    .fwd_q             (fwd_q),
    .loop_enable       (loop_enable),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .tau_init          (tau_init),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata),
    .tau               (tau),
    .slip_request      (slip_request),
    .slip_late         (slip_late),
    .slip_applied      (slip_applied),
    .slip_applied_late (slip_applied_late),
    .dly_waddr         (dly_waddr),
    .dly_wen           (dly_wen),
    .dly_wdata         (dly_wdata),
    .dly_raddr         (dly_raddr),
    .dly_ren           (dly_ren),
    .dly_rdata         (dly_rdata),
    .spc_waddr         (spc_waddr),
    .spc_wen           (spc_wen),
    .spc_wdata         (spc_wdata),
    .spc_raddr         (spc_raddr),
    .spc_ren           (spc_ren),
    .spc_rdata         (spc_rdata),
    .out_waddr         (out_waddr),
    .out_wen           (out_wen),
    .out_wdata         (out_wdata),
    .out_raddr         (out_raddr),
    .out_ren           (out_ren),
    .out_rdata         (out_rdata),
    .car_valid         (car_valid),
    .car_sym           (car_sym),
    .car_i             (car_i),
    .car_q             (car_q)
  );

endmodule
