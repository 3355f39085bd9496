module diopside_str (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sysref,
  output logic        ctl_phase,

  input  logic        rx0_clk,
  input  logic        rx0_rst_n,
  input  logic [65:0] rx0_data,
  output logic        car0_valid,
  output logic        car0_sym,
  output logic [15:0] car0_i,
  output logic [15:0] car0_q,

  input  logic        rx1_clk,
  input  logic        rx1_rst_n,
  input  logic [65:0] rx1_data,
  output logic        car1_valid,
  output logic        car1_sym,
  output logic [15:0] car1_i,
  output logic [15:0] car1_q,

  input  logic        rx2_clk,
  input  logic        rx2_rst_n,
  input  logic [65:0] rx2_data,
  output logic        car2_valid,
  output logic        car2_sym,
  output logic [15:0] car2_i,
  output logic [15:0] car2_q,

  input  logic        rx3_clk,
  input  logic        rx3_rst_n,
  input  logic [65:0] rx3_data,
  output logic        car3_valid,
  output logic        car3_sym,
  output logic [15:0] car3_i,
  output logic [15:0] car3_q,

  input  logic        rx4_clk,
  input  logic        rx4_rst_n,
  input  logic [65:0] rx4_data,
  output logic        car4_valid,
  output logic        car4_sym,
  output logic [15:0] car4_i,
  output logic [15:0] car4_q,

  input  logic        rx5_clk,
  input  logic        rx5_rst_n,
  input  logic [65:0] rx5_data,
  output logic        car5_valid,
  output logic        car5_sym,
  output logic [15:0] car5_i,
  output logic [15:0] car5_q,

  input  logic        rx6_clk,
  input  logic        rx6_rst_n,
  input  logic [65:0] rx6_data,
  output logic        car6_valid,
  output logic        car6_sym,
  output logic [15:0] car6_i,
  output logic [15:0] car6_q,

  input  logic        rx7_clk,
  input  logic        rx7_rst_n,
  input  logic [65:0] rx7_data,
  output logic        car7_valid,
  output logic        car7_sym,
  output logic [15:0] car7_i,
  output logic [15:0] car7_q,

  input  logic        s_axi_aresetn,
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             core_clk_root;
  logic             ctl_clk_divided;
  logic             ctl_clk_root;
  logic             core_rst_n_sync;
  logic             core_rst;
  logic             axi_rst_n;

  logic [7:0]       release_pulse;
  logic [7:0]       released;
  logic             sysref_seen;
  logic [7:0]       lane_enable;
  logic [7:0]       release_count;

  logic             access_start;
  logic             access_write;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic             access_error;
  logic [31:0]      access_rdata;

  logic             cfg_start;
  logic [2:0]       cfg_lane;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0]       cfg_valid;
  logic             cfg_write_q;
  logic [7:0]       cfg_addr_q;
  logic [17:0]      cfg_wdata_q;
  logic [17:0]      result_rdata;
  logic             result_busy;
  logic [7:0]       status_ready;
  logic [7:0]       status_released;
  logic [7:0]       status_irq;
  logic             status_sysref_seen;

  logic [7:0]       staged_ready;
  logic [7:0]       staged_irq;
  logic [7:0]       staged_cfg_busy;
  logic [7:0][17:0] staged_cfg_rdata;

  logic [7:0]       lane_core_rst;
  logic [7:0]       lane_release;
  logic [7:0]       lane_cfg_valid;
  logic [7:0]       lane_cfg_write;
  logic [7:0][7:0]  lane_cfg_addr;
  logic [7:0][17:0] lane_cfg_wdata;
  logic [7:0][17:0] lane_cfg_rdata;
  logic [7:0]       lane_cfg_busy;
  logic [7:0]       lane_ready;
  logic [7:0]       lane_irq;

  logic [7:0][6:0]  ovl_waddr;
  logic [7:0]       ovl_wen;
  logic [7:0][47:0] ovl_wdata;
  logic [7:0][6:0]  ovl_raddr;
  logic [7:0]       ovl_ren;
  logic [7:0][47:0] ovl_rdata;
  logic [7:0][5:0]  dly_waddr;
  logic [7:0]       dly_wen;
  logic [7:0][23:0] dly_wdata;
  logic [7:0][5:0]  dly_raddr;
  logic [7:0]       dly_ren;
  logic [7:0][23:0] dly_rdata;
  logic [7:0][6:0]  spc_waddr;
  logic [7:0]       spc_wen;
  logic [7:0][47:0] spc_wdata;
  logic [7:0][6:0]  spc_raddr;
  logic [7:0]       spc_ren;
  logic [7:0][47:0] spc_rdata;
  logic [7:0][6:0]  out_waddr;
  logic [7:0]       out_wen;
  logic [7:0][47:0] out_wdata;
  logic [7:0][6:0]  out_raddr;
  logic [7:0]       out_ren;
  logic [7:0][47:0] out_rdata;

  logic [6:0][7:0]  scan_link;

  // clock roots
  // ctl_clk is generated on the output of u_ctl_clock_mux, so that instance keeps its name
  str_clock_mux u_core_clock_mux (
    .clk_a    (core_clk),
    .clk_b    (scan_clk),
    .select_b (test_mode),
    .clk_out  (core_clk_root)
  );

  str_clock_divider u_clock_divider (
    .clk         (core_clk_root),
    .rst         (core_rst),
    .divided_clk (ctl_clk_divided),
    .ctl_phase   (ctl_phase)
  );

  str_clock_mux u_ctl_clock_mux (
    .clk_a    (ctl_clk_divided),
    .clk_b    (core_clk_root),
    .select_b (test_mode),
    .clk_out  (ctl_clk_root)
  );

  // resets
  str_reset_sync u_core_reset_sync (
    .clk    (core_clk_root),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_n_sync)
  );

  always_ff @(posedge core_clk_root) begin
    core_rst <= ~core_rst_n_sync;
  end

  str_reset_sync u_axi_reset_sync (
    .clk    (ctl_clk_root),
    .arst_n (s_axi_aresetn),
    .rst_n  (axi_rst_n)
  );

  // control port
  // awprot, arprot and wstrb are accepted and ignored
  str_axi_slave u_axi_slave (
    .clk          (ctl_clk_root),
    .rst_n        (axi_rst_n),
    .scan_en      (scan_en),
    .awaddr       (s_axi_awaddr),
    .awvalid      (s_axi_awvalid),
    .awready      (s_axi_awready),
    .wdata        (s_axi_wdata),
    .wvalid       (s_axi_wvalid),
    .wready       (s_axi_wready),
    .bresp        (s_axi_bresp),
    .bvalid       (s_axi_bvalid),
    .bready       (s_axi_bready),
    .araddr       (s_axi_araddr),
    .arvalid      (s_axi_arvalid),
    .arready      (s_axi_arready),
    .rdata        (s_axi_rdata),
    .rresp        (s_axi_rresp),
    .rvalid       (s_axi_rvalid),
    .rready       (s_axi_rready),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  str_register_file u_register_file (
    .clk                (ctl_clk_root),
    .rst_n              (axi_rst_n),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata),
    .lane_enable        (lane_enable),
    .release_count      (release_count),
    .cfg_start          (cfg_start),
    .cfg_lane           (cfg_lane),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .result_rdata       (result_rdata),
    .result_busy        (result_busy),
    .status_ready       (status_ready),
    .status_released    (status_released),
    .status_irq         (status_irq),
    .status_sysref_seen (status_sysref_seen),
    .irq                (irq)
  );

  str_cfg_bridge u_cfg_bridge (
    .clk                (core_clk_root),
    .rst                (core_rst),
    .ctl_phase          (ctl_phase),
    .scan_en            (scan_en),
    .cfg_start          (cfg_start),
    .cfg_lane           (cfg_lane),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .lane_cfg_valid     (cfg_valid),
    .lane_cfg_write     (cfg_write_q),
    .lane_cfg_addr      (cfg_addr_q),
    .lane_cfg_wdata     (cfg_wdata_q),
    .lane_cfg_rdata     (staged_cfg_rdata),
    .lane_cfg_busy      (staged_cfg_busy),
    .lane_ready         (staged_ready),
    .lane_irq           (staged_irq),
    .released           (released),
    .sysref_seen        (sysref_seen),
    .result_rdata       (result_rdata),
    .result_busy        (result_busy),
    .status_ready       (status_ready),
    .status_released    (status_released),
    .status_irq         (status_irq),
    .status_sysref_seen (status_sysref_seen)
  );

  // alignment
  str_align u_align (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .sysref        (sysref),
    .lane_enable   (lane_enable),
    .release_count (release_count),
    .lane_ready    (staged_ready),
    .release_pulse (release_pulse),
    .released      (released),
    .sysref_seen   (sysref_seen)
  );

  // lanes
  // release is a keyword, so the partition port is the escaped identifier \release

  // lane 0
  str_lane_stage u_stage0 (
    .clk            (core_clk_root),
    .core_rst_in    (core_rst),
    .release_in     (release_pulse[0]),
    .cfg_valid_in   (cfg_valid[0]),
    .cfg_write_in   (cfg_write_q),
    .cfg_addr_in    (cfg_addr_q),
    .cfg_wdata_in   (cfg_wdata_q),
    .core_rst_out   (lane_core_rst[0]),
    .release_out    (lane_release[0]),
    .cfg_valid_out  (lane_cfg_valid[0]),
    .cfg_write_out  (lane_cfg_write[0]),
    .cfg_addr_out   (lane_cfg_addr[0]),
    .cfg_wdata_out  (lane_cfg_wdata[0]),
    .lane_ready_in  (lane_ready[0]),
    .irq_lane_in    (lane_irq[0]),
    .cfg_busy_in    (lane_cfg_busy[0]),
    .cfg_rdata_in   (lane_cfg_rdata[0]),
    .lane_ready_out (staged_ready[0]),
    .irq_lane_out   (staged_irq[0]),
    .cfg_busy_out   (staged_cfg_busy[0]),
    .cfg_rdata_out  (staged_cfg_rdata[0])
  );

  str_lane u_lane0 (
    .core_clk   (core_clk_root),
    .core_rst   (lane_core_rst[0]),
    .rx_clk     (rx0_clk),
    .rx_rst_n   (rx0_rst_n),
    .rx_data    (rx0_data),
    .\release   (lane_release[0]),
    .lane_ready (lane_ready[0]),
    .cfg_valid  (lane_cfg_valid[0]),
    .cfg_write  (lane_cfg_write[0]),
    .cfg_addr   (lane_cfg_addr[0]),
    .cfg_wdata  (lane_cfg_wdata[0]),
    .cfg_rdata  (lane_cfg_rdata[0]),
    .cfg_busy   (lane_cfg_busy[0]),
    .irq_lane   (lane_irq[0]),
    .ovl_waddr  (ovl_waddr[0]),
    .ovl_wen    (ovl_wen[0]),
    .ovl_wdata  (ovl_wdata[0]),
    .ovl_raddr  (ovl_raddr[0]),
    .ovl_ren    (ovl_ren[0]),
    .ovl_rdata  (ovl_rdata[0]),
    .dly_waddr  (dly_waddr[0]),
    .dly_wen    (dly_wen[0]),
    .dly_wdata  (dly_wdata[0]),
    .dly_raddr  (dly_raddr[0]),
    .dly_ren    (dly_ren[0]),
    .dly_rdata  (dly_rdata[0]),
    .spc_waddr  (spc_waddr[0]),
    .spc_wen    (spc_wen[0]),
    .spc_wdata  (spc_wdata[0]),
    .spc_raddr  (spc_raddr[0]),
    .spc_ren    (spc_ren[0]),
    .spc_rdata  (spc_rdata[0]),
    .out_waddr  (out_waddr[0]),
    .out_wen    (out_wen[0]),
    .out_wdata  (out_wdata[0]),
    .out_raddr  (out_raddr[0]),
    .out_ren    (out_ren[0]),
    .out_rdata  (out_rdata[0]),
    .car_valid  (car0_valid),
    .car_sym    (car0_sym),
    .car_i      (car0_i),
    .car_q      (car0_q),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_link[0])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_ovl0 (
    .clk   (core_clk_root),
    .waddr (ovl_waddr[0]),
    .wen   (ovl_wen[0]),
    .wdata (ovl_wdata[0]),
    .raddr (ovl_raddr[0]),
    .ren   (ovl_ren[0]),
    .rdata (ovl_rdata[0])
  );

  str_ram_64x64 #(
    .WIDTH (24)
  ) u_dly0 (
    .clk   (core_clk_root),
    .waddr (dly_waddr[0]),
    .wen   (dly_wen[0]),
    .wdata (dly_wdata[0]),
    .raddr (dly_raddr[0]),
    .ren   (dly_ren[0]),
    .rdata (dly_rdata[0])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_spc0 (
    .clk   (core_clk_root),
    .waddr (spc_waddr[0]),
    .wen   (spc_wen[0]),
    .wdata (spc_wdata[0]),
    .raddr (spc_raddr[0]),
    .ren   (spc_ren[0]),
    .rdata (spc_rdata[0])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_out0 (
    .clk   (core_clk_root),
    .waddr (out_waddr[0]),
    .wen   (out_wen[0]),
    .wdata (out_wdata[0]),
    .raddr (out_raddr[0]),
    .ren   (out_ren[0]),
    .rdata (out_rdata[0])
  );

  // lane 1
  str_lane_stage u_stage1 (
    .clk            (core_clk_root),
    .core_rst_in    (core_rst),
    .release_in     (release_pulse[1]),
    .cfg_valid_in   (cfg_valid[1]),
    .cfg_write_in   (cfg_write_q),
    .cfg_addr_in    (cfg_addr_q),
    .cfg_wdata_in   (cfg_wdata_q),
    .core_rst_out   (lane_core_rst[1]),
    .release_out    (lane_release[1]),
    .cfg_valid_out  (lane_cfg_valid[1]),
    .cfg_write_out  (lane_cfg_write[1]),
    .cfg_addr_out   (lane_cfg_addr[1]),
    .cfg_wdata_out  (lane_cfg_wdata[1]),
    .lane_ready_in  (lane_ready[1]),
    .irq_lane_in    (lane_irq[1]),
    .cfg_busy_in    (lane_cfg_busy[1]),
    .cfg_rdata_in   (lane_cfg_rdata[1]),
    .lane_ready_out (staged_ready[1]),
    .irq_lane_out   (staged_irq[1]),
    .cfg_busy_out   (staged_cfg_busy[1]),
    .cfg_rdata_out  (staged_cfg_rdata[1])
  );

  str_lane u_lane1 (
    .core_clk   (core_clk_root),
    .core_rst   (lane_core_rst[1]),
    .rx_clk     (rx1_clk),
    .rx_rst_n   (rx1_rst_n),
    .rx_data    (rx1_data),
    .\release   (lane_release[1]),
    .lane_ready (lane_ready[1]),
    .cfg_valid  (lane_cfg_valid[1]),
    .cfg_write  (lane_cfg_write[1]),
    .cfg_addr   (lane_cfg_addr[1]),
    .cfg_wdata  (lane_cfg_wdata[1]),
    .cfg_rdata  (lane_cfg_rdata[1]),
    .cfg_busy   (lane_cfg_busy[1]),
    .irq_lane   (lane_irq[1]),
    .ovl_waddr  (ovl_waddr[1]),
    .ovl_wen    (ovl_wen[1]),
    .ovl_wdata  (ovl_wdata[1]),
    .ovl_raddr  (ovl_raddr[1]),
    .ovl_ren    (ovl_ren[1]),
    .ovl_rdata  (ovl_rdata[1]),
    .dly_waddr  (dly_waddr[1]),
    .dly_wen    (dly_wen[1]),
    .dly_wdata  (dly_wdata[1]),
    .dly_raddr  (dly_raddr[1]),
    .dly_ren    (dly_ren[1]),
    .dly_rdata  (dly_rdata[1]),
    .spc_waddr  (spc_waddr[1]),
    .spc_wen    (spc_wen[1]),
    .spc_wdata  (spc_wdata[1]),
    .spc_raddr  (spc_raddr[1]),
    .spc_ren    (spc_ren[1]),
    .spc_rdata  (spc_rdata[1]),
    .out_waddr  (out_waddr[1]),
    .out_wen    (out_wen[1]),
    .out_wdata  (out_wdata[1]),
    .out_raddr  (out_raddr[1]),
    .out_ren    (out_ren[1]),
    .out_rdata  (out_rdata[1]),
    .car_valid  (car1_valid),
    .car_sym    (car1_sym),
    .car_i      (car1_i),
    .car_q      (car1_q),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_link[0]),
    .scan_out   (scan_link[1])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_ovl1 (
    .clk   (core_clk_root),
    .waddr (ovl_waddr[1]),
    .wen   (ovl_wen[1]),
    .wdata (ovl_wdata[1]),
    .raddr (ovl_raddr[1]),
    .ren   (ovl_ren[1]),
    .rdata (ovl_rdata[1])
  );

  str_ram_64x64 #(
    .WIDTH (24)
  ) u_dly1 (
    .clk   (core_clk_root),
    .waddr (dly_waddr[1]),
    .wen   (dly_wen[1]),
    .wdata (dly_wdata[1]),
    .raddr (dly_raddr[1]),
    .ren   (dly_ren[1]),
    .rdata (dly_rdata[1])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_spc1 (
    .clk   (core_clk_root),
    .waddr (spc_waddr[1]),
    .wen   (spc_wen[1]),
    .wdata (spc_wdata[1]),
    .raddr (spc_raddr[1]),
    .ren   (spc_ren[1]),
    .rdata (spc_rdata[1])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_out1 (
    .clk   (core_clk_root),
    .waddr (out_waddr[1]),
    .wen   (out_wen[1]),
    .wdata (out_wdata[1]),
    .raddr (out_raddr[1]),
    .ren   (out_ren[1]),
    .rdata (out_rdata[1])
  );

  // lane 2
  str_lane_stage u_stage2 (
    .clk            (core_clk_root),
    .core_rst_in    (core_rst),
    .release_in     (release_pulse[2]),
    .cfg_valid_in   (cfg_valid[2]),
    .cfg_write_in   (cfg_write_q),
    .cfg_addr_in    (cfg_addr_q),
    .cfg_wdata_in   (cfg_wdata_q),
    .core_rst_out   (lane_core_rst[2]),
    .release_out    (lane_release[2]),
    .cfg_valid_out  (lane_cfg_valid[2]),
    .cfg_write_out  (lane_cfg_write[2]),
    .cfg_addr_out   (lane_cfg_addr[2]),
    .cfg_wdata_out  (lane_cfg_wdata[2]),
    .lane_ready_in  (lane_ready[2]),
    .irq_lane_in    (lane_irq[2]),
    .cfg_busy_in    (lane_cfg_busy[2]),
    .cfg_rdata_in   (lane_cfg_rdata[2]),
    .lane_ready_out (staged_ready[2]),
    .irq_lane_out   (staged_irq[2]),
    .cfg_busy_out   (staged_cfg_busy[2]),
    .cfg_rdata_out  (staged_cfg_rdata[2])
  );

  str_lane u_lane2 (
    .core_clk   (core_clk_root),
    .core_rst   (lane_core_rst[2]),
    .rx_clk     (rx2_clk),
    .rx_rst_n   (rx2_rst_n),
    .rx_data    (rx2_data),
    .\release   (lane_release[2]),
    .lane_ready (lane_ready[2]),
    .cfg_valid  (lane_cfg_valid[2]),
    .cfg_write  (lane_cfg_write[2]),
    .cfg_addr   (lane_cfg_addr[2]),
    .cfg_wdata  (lane_cfg_wdata[2]),
    .cfg_rdata  (lane_cfg_rdata[2]),
    .cfg_busy   (lane_cfg_busy[2]),
    .irq_lane   (lane_irq[2]),
    .ovl_waddr  (ovl_waddr[2]),
    .ovl_wen    (ovl_wen[2]),
    .ovl_wdata  (ovl_wdata[2]),
    .ovl_raddr  (ovl_raddr[2]),
    .ovl_ren    (ovl_ren[2]),
    .ovl_rdata  (ovl_rdata[2]),
    .dly_waddr  (dly_waddr[2]),
    .dly_wen    (dly_wen[2]),
    .dly_wdata  (dly_wdata[2]),
    .dly_raddr  (dly_raddr[2]),
    .dly_ren    (dly_ren[2]),
    .dly_rdata  (dly_rdata[2]),
    .spc_waddr  (spc_waddr[2]),
    .spc_wen    (spc_wen[2]),
    .spc_wdata  (spc_wdata[2]),
    .spc_raddr  (spc_raddr[2]),
    .spc_ren    (spc_ren[2]),
    .spc_rdata  (spc_rdata[2]),
    .out_waddr  (out_waddr[2]),
    .out_wen    (out_wen[2]),
    .out_wdata  (out_wdata[2]),
    .out_raddr  (out_raddr[2]),
    .out_ren    (out_ren[2]),
    .out_rdata  (out_rdata[2]),
    .car_valid  (car2_valid),
    .car_sym    (car2_sym),
    .car_i      (car2_i),
    .car_q      (car2_q),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_link[1]),
    .scan_out   (scan_link[2])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_ovl2 (
    .clk   (core_clk_root),
    .waddr (ovl_waddr[2]),
    .wen   (ovl_wen[2]),
    .wdata (ovl_wdata[2]),
    .raddr (ovl_raddr[2]),
    .ren   (ovl_ren[2]),
    .rdata (ovl_rdata[2])
  );

  str_ram_64x64 #(
    .WIDTH (24)
  ) u_dly2 (
    .clk   (core_clk_root),
    .waddr (dly_waddr[2]),
    .wen   (dly_wen[2]),
    .wdata (dly_wdata[2]),
    .raddr (dly_raddr[2]),
    .ren   (dly_ren[2]),
    .rdata (dly_rdata[2])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_spc2 (
    .clk   (core_clk_root),
    .waddr (spc_waddr[2]),
    .wen   (spc_wen[2]),
    .wdata (spc_wdata[2]),
    .raddr (spc_raddr[2]),
    .ren   (spc_ren[2]),
    .rdata (spc_rdata[2])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_out2 (
    .clk   (core_clk_root),
    .waddr (out_waddr[2]),
    .wen   (out_wen[2]),
    .wdata (out_wdata[2]),
    .raddr (out_raddr[2]),
    .ren   (out_ren[2]),
    .rdata (out_rdata[2])
  );

  // lane 3
  str_lane_stage u_stage3 (
    .clk            (core_clk_root),
    .core_rst_in    (core_rst),
    .release_in     (release_pulse[3]),
    .cfg_valid_in   (cfg_valid[3]),
    .cfg_write_in   (cfg_write_q),
    .cfg_addr_in    (cfg_addr_q),
    .cfg_wdata_in   (cfg_wdata_q),
    .core_rst_out   (lane_core_rst[3]),
    .release_out    (lane_release[3]),
    .cfg_valid_out  (lane_cfg_valid[3]),
    .cfg_write_out  (lane_cfg_write[3]),
    .cfg_addr_out   (lane_cfg_addr[3]),
    .cfg_wdata_out  (lane_cfg_wdata[3]),
    .lane_ready_in  (lane_ready[3]),
    .irq_lane_in    (lane_irq[3]),
    .cfg_busy_in    (lane_cfg_busy[3]),
    .cfg_rdata_in   (lane_cfg_rdata[3]),
    .lane_ready_out (staged_ready[3]),
    .irq_lane_out   (staged_irq[3]),
    .cfg_busy_out   (staged_cfg_busy[3]),
    .cfg_rdata_out  (staged_cfg_rdata[3])
  );

  str_lane u_lane3 (
    .core_clk   (core_clk_root),
    .core_rst   (lane_core_rst[3]),
    .rx_clk     (rx3_clk),
    .rx_rst_n   (rx3_rst_n),
    .rx_data    (rx3_data),
    .\release   (lane_release[3]),
    .lane_ready (lane_ready[3]),
    .cfg_valid  (lane_cfg_valid[3]),
    .cfg_write  (lane_cfg_write[3]),
    .cfg_addr   (lane_cfg_addr[3]),
    .cfg_wdata  (lane_cfg_wdata[3]),
    .cfg_rdata  (lane_cfg_rdata[3]),
    .cfg_busy   (lane_cfg_busy[3]),
    .irq_lane   (lane_irq[3]),
    .ovl_waddr  (ovl_waddr[3]),
    .ovl_wen    (ovl_wen[3]),
    .ovl_wdata  (ovl_wdata[3]),
    .ovl_raddr  (ovl_raddr[3]),
    .ovl_ren    (ovl_ren[3]),
    .ovl_rdata  (ovl_rdata[3]),
    .dly_waddr  (dly_waddr[3]),
    .dly_wen    (dly_wen[3]),
    .dly_wdata  (dly_wdata[3]),
    .dly_raddr  (dly_raddr[3]),
    .dly_ren    (dly_ren[3]),
    .dly_rdata  (dly_rdata[3]),
    .spc_waddr  (spc_waddr[3]),
    .spc_wen    (spc_wen[3]),
    .spc_wdata  (spc_wdata[3]),
    .spc_raddr  (spc_raddr[3]),
    .spc_ren    (spc_ren[3]),
    .spc_rdata  (spc_rdata[3]),
    .out_waddr  (out_waddr[3]),
    .out_wen    (out_wen[3]),
    .out_wdata  (out_wdata[3]),
    .out_raddr  (out_raddr[3]),
    .out_ren    (out_ren[3]),
    .out_rdata  (out_rdata[3]),
    .car_valid  (car3_valid),
    .car_sym    (car3_sym),
    .car_i      (car3_i),
    .car_q      (car3_q),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_link[2]),
    .scan_out   (scan_link[3])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_ovl3 (
    .clk   (core_clk_root),
    .waddr (ovl_waddr[3]),
    .wen   (ovl_wen[3]),
    .wdata (ovl_wdata[3]),
    .raddr (ovl_raddr[3]),
    .ren   (ovl_ren[3]),
    .rdata (ovl_rdata[3])
  );

  str_ram_64x64 #(
    .WIDTH (24)
  ) u_dly3 (
    .clk   (core_clk_root),
    .waddr (dly_waddr[3]),
    .wen   (dly_wen[3]),
    .wdata (dly_wdata[3]),
    .raddr (dly_raddr[3]),
    .ren   (dly_ren[3]),
    .rdata (dly_rdata[3])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_spc3 (
    .clk   (core_clk_root),
    .waddr (spc_waddr[3]),
    .wen   (spc_wen[3]),
    .wdata (spc_wdata[3]),
    .raddr (spc_raddr[3]),
    .ren   (spc_ren[3]),
    .rdata (spc_rdata[3])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_out3 (
    .clk   (core_clk_root),
    .waddr (out_waddr[3]),
    .wen   (out_wen[3]),
    .wdata (out_wdata[3]),
    .raddr (out_raddr[3]),
    .ren   (out_ren[3]),
    .rdata (out_rdata[3])
  );

  // lane 4
  str_lane_stage u_stage4 (
    .clk            (core_clk_root),
    .core_rst_in    (core_rst),
    .release_in     (release_pulse[4]),
    .cfg_valid_in   (cfg_valid[4]),
    .cfg_write_in   (cfg_write_q),
    .cfg_addr_in    (cfg_addr_q),
    .cfg_wdata_in   (cfg_wdata_q),
    .core_rst_out   (lane_core_rst[4]),
    .release_out    (lane_release[4]),
    .cfg_valid_out  (lane_cfg_valid[4]),
    .cfg_write_out  (lane_cfg_write[4]),
    .cfg_addr_out   (lane_cfg_addr[4]),
    .cfg_wdata_out  (lane_cfg_wdata[4]),
    .lane_ready_in  (lane_ready[4]),
    .irq_lane_in    (lane_irq[4]),
    .cfg_busy_in    (lane_cfg_busy[4]),
    .cfg_rdata_in   (lane_cfg_rdata[4]),
    .lane_ready_out (staged_ready[4]),
    .irq_lane_out   (staged_irq[4]),
    .cfg_busy_out   (staged_cfg_busy[4]),
    .cfg_rdata_out  (staged_cfg_rdata[4])
  );

  str_lane u_lane4 (
    .core_clk   (core_clk_root),
    .core_rst   (lane_core_rst[4]),
    .rx_clk     (rx4_clk),
    .rx_rst_n   (rx4_rst_n),
    .rx_data    (rx4_data),
    .\release   (lane_release[4]),
    .lane_ready (lane_ready[4]),
    .cfg_valid  (lane_cfg_valid[4]),
    .cfg_write  (lane_cfg_write[4]),
    .cfg_addr   (lane_cfg_addr[4]),
    .cfg_wdata  (lane_cfg_wdata[4]),
    .cfg_rdata  (lane_cfg_rdata[4]),
    .cfg_busy   (lane_cfg_busy[4]),
    .irq_lane   (lane_irq[4]),
    .ovl_waddr  (ovl_waddr[4]),
    .ovl_wen    (ovl_wen[4]),
    .ovl_wdata  (ovl_wdata[4]),
    .ovl_raddr  (ovl_raddr[4]),
    .ovl_ren    (ovl_ren[4]),
    .ovl_rdata  (ovl_rdata[4]),
    .dly_waddr  (dly_waddr[4]),
    .dly_wen    (dly_wen[4]),
    .dly_wdata  (dly_wdata[4]),
    .dly_raddr  (dly_raddr[4]),
    .dly_ren    (dly_ren[4]),
    .dly_rdata  (dly_rdata[4]),
    .spc_waddr  (spc_waddr[4]),
    .spc_wen    (spc_wen[4]),
    .spc_wdata  (spc_wdata[4]),
    .spc_raddr  (spc_raddr[4]),
    .spc_ren    (spc_ren[4]),
    .spc_rdata  (spc_rdata[4]),
    .out_waddr  (out_waddr[4]),
    .out_wen    (out_wen[4]),
    .out_wdata  (out_wdata[4]),
    .out_raddr  (out_raddr[4]),
    .out_ren    (out_ren[4]),
    .out_rdata  (out_rdata[4]),
    .car_valid  (car4_valid),
    .car_sym    (car4_sym),
    .car_i      (car4_i),
    .car_q      (car4_q),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_link[3]),
    .scan_out   (scan_link[4])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_ovl4 (
    .clk   (core_clk_root),
    .waddr (ovl_waddr[4]),
    .wen   (ovl_wen[4]),
    .wdata (ovl_wdata[4]),
    .raddr (ovl_raddr[4]),
    .ren   (ovl_ren[4]),
    .rdata (ovl_rdata[4])
  );

  str_ram_64x64 #(
    .WIDTH (24)
  ) u_dly4 (
    .clk   (core_clk_root),
    .waddr (dly_waddr[4]),
    .wen   (dly_wen[4]),
    .wdata (dly_wdata[4]),
    .raddr (dly_raddr[4]),
    .ren   (dly_ren[4]),
    .rdata (dly_rdata[4])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_spc4 (
    .clk   (core_clk_root),
    .waddr (spc_waddr[4]),
    .wen   (spc_wen[4]),
    .wdata (spc_wdata[4]),
    .raddr (spc_raddr[4]),
    .ren   (spc_ren[4]),
    .rdata (spc_rdata[4])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_out4 (
    .clk   (core_clk_root),
    .waddr (out_waddr[4]),
    .wen   (out_wen[4]),
    .wdata (out_wdata[4]),
    .raddr (out_raddr[4]),
    .ren   (out_ren[4]),
    .rdata (out_rdata[4])
  );

  // lane 5
  str_lane_stage u_stage5 (
    .clk            (core_clk_root),
    .core_rst_in    (core_rst),
    .release_in     (release_pulse[5]),
    .cfg_valid_in   (cfg_valid[5]),
    .cfg_write_in   (cfg_write_q),
    .cfg_addr_in    (cfg_addr_q),
    .cfg_wdata_in   (cfg_wdata_q),
    .core_rst_out   (lane_core_rst[5]),
    .release_out    (lane_release[5]),
    .cfg_valid_out  (lane_cfg_valid[5]),
    .cfg_write_out  (lane_cfg_write[5]),
    .cfg_addr_out   (lane_cfg_addr[5]),
    .cfg_wdata_out  (lane_cfg_wdata[5]),
    .lane_ready_in  (lane_ready[5]),
    .irq_lane_in    (lane_irq[5]),
    .cfg_busy_in    (lane_cfg_busy[5]),
    .cfg_rdata_in   (lane_cfg_rdata[5]),
    .lane_ready_out (staged_ready[5]),
    .irq_lane_out   (staged_irq[5]),
    .cfg_busy_out   (staged_cfg_busy[5]),
    .cfg_rdata_out  (staged_cfg_rdata[5])
  );

  str_lane u_lane5 (
    .core_clk   (core_clk_root),
    .core_rst   (lane_core_rst[5]),
    .rx_clk     (rx5_clk),
    .rx_rst_n   (rx5_rst_n),
    .rx_data    (rx5_data),
    .\release   (lane_release[5]),
    .lane_ready (lane_ready[5]),
    .cfg_valid  (lane_cfg_valid[5]),
    .cfg_write  (lane_cfg_write[5]),
    .cfg_addr   (lane_cfg_addr[5]),
    .cfg_wdata  (lane_cfg_wdata[5]),
    .cfg_rdata  (lane_cfg_rdata[5]),
    .cfg_busy   (lane_cfg_busy[5]),
    .irq_lane   (lane_irq[5]),
    .ovl_waddr  (ovl_waddr[5]),
    .ovl_wen    (ovl_wen[5]),
    .ovl_wdata  (ovl_wdata[5]),
    .ovl_raddr  (ovl_raddr[5]),
    .ovl_ren    (ovl_ren[5]),
    .ovl_rdata  (ovl_rdata[5]),
    .dly_waddr  (dly_waddr[5]),
    .dly_wen    (dly_wen[5]),
    .dly_wdata  (dly_wdata[5]),
    .dly_raddr  (dly_raddr[5]),
    .dly_ren    (dly_ren[5]),
    .dly_rdata  (dly_rdata[5]),
    .spc_waddr  (spc_waddr[5]),
    .spc_wen    (spc_wen[5]),
    .spc_wdata  (spc_wdata[5]),
    .spc_raddr  (spc_raddr[5]),
    .spc_ren    (spc_ren[5]),
    .spc_rdata  (spc_rdata[5]),
    .out_waddr  (out_waddr[5]),
    .out_wen    (out_wen[5]),
    .out_wdata  (out_wdata[5]),
    .out_raddr  (out_raddr[5]),
    .out_ren    (out_ren[5]),
    .out_rdata  (out_rdata[5]),
    .car_valid  (car5_valid),
    .car_sym    (car5_sym),
    .car_i      (car5_i),
    .car_q      (car5_q),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_link[4]),
    .scan_out   (scan_link[5])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_ovl5 (
    .clk   (core_clk_root),
    .waddr (ovl_waddr[5]),
    .wen   (ovl_wen[5]),
    .wdata (ovl_wdata[5]),
    .raddr (ovl_raddr[5]),
    .ren   (ovl_ren[5]),
    .rdata (ovl_rdata[5])
  );

  str_ram_64x64 #(
    .WIDTH (24)
  ) u_dly5 (
    .clk   (core_clk_root),
    .waddr (dly_waddr[5]),
    .wen   (dly_wen[5]),
    .wdata (dly_wdata[5]),
    .raddr (dly_raddr[5]),
    .ren   (dly_ren[5]),
    .rdata (dly_rdata[5])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_spc5 (
    .clk   (core_clk_root),
    .waddr (spc_waddr[5]),
    .wen   (spc_wen[5]),
    .wdata (spc_wdata[5]),
    .raddr (spc_raddr[5]),
    .ren   (spc_ren[5]),
    .rdata (spc_rdata[5])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_out5 (
    .clk   (core_clk_root),
    .waddr (out_waddr[5]),
    .wen   (out_wen[5]),
    .wdata (out_wdata[5]),
    .raddr (out_raddr[5]),
    .ren   (out_ren[5]),
    .rdata (out_rdata[5])
  );

  // lane 6
  str_lane_stage u_stage6 (
    .clk            (core_clk_root),
    .core_rst_in    (core_rst),
    .release_in     (release_pulse[6]),
    .cfg_valid_in   (cfg_valid[6]),
    .cfg_write_in   (cfg_write_q),
    .cfg_addr_in    (cfg_addr_q),
    .cfg_wdata_in   (cfg_wdata_q),
    .core_rst_out   (lane_core_rst[6]),
    .release_out    (lane_release[6]),
    .cfg_valid_out  (lane_cfg_valid[6]),
    .cfg_write_out  (lane_cfg_write[6]),
    .cfg_addr_out   (lane_cfg_addr[6]),
    .cfg_wdata_out  (lane_cfg_wdata[6]),
    .lane_ready_in  (lane_ready[6]),
    .irq_lane_in    (lane_irq[6]),
    .cfg_busy_in    (lane_cfg_busy[6]),
    .cfg_rdata_in   (lane_cfg_rdata[6]),
    .lane_ready_out (staged_ready[6]),
    .irq_lane_out   (staged_irq[6]),
    .cfg_busy_out   (staged_cfg_busy[6]),
    .cfg_rdata_out  (staged_cfg_rdata[6])
  );

  str_lane u_lane6 (
    .core_clk   (core_clk_root),
    .core_rst   (lane_core_rst[6]),
    .rx_clk     (rx6_clk),
    .rx_rst_n   (rx6_rst_n),
    .rx_data    (rx6_data),
    .\release   (lane_release[6]),
    .lane_ready (lane_ready[6]),
    .cfg_valid  (lane_cfg_valid[6]),
    .cfg_write  (lane_cfg_write[6]),
    .cfg_addr   (lane_cfg_addr[6]),
    .cfg_wdata  (lane_cfg_wdata[6]),
    .cfg_rdata  (lane_cfg_rdata[6]),
    .cfg_busy   (lane_cfg_busy[6]),
    .irq_lane   (lane_irq[6]),
    .ovl_waddr  (ovl_waddr[6]),
    .ovl_wen    (ovl_wen[6]),
    .ovl_wdata  (ovl_wdata[6]),
    .ovl_raddr  (ovl_raddr[6]),
    .ovl_ren    (ovl_ren[6]),
    .ovl_rdata  (ovl_rdata[6]),
    .dly_waddr  (dly_waddr[6]),
    .dly_wen    (dly_wen[6]),
    .dly_wdata  (dly_wdata[6]),
    .dly_raddr  (dly_raddr[6]),
    .dly_ren    (dly_ren[6]),
    .dly_rdata  (dly_rdata[6]),
    .spc_waddr  (spc_waddr[6]),
    .spc_wen    (spc_wen[6]),
    .spc_wdata  (spc_wdata[6]),
    .spc_raddr  (spc_raddr[6]),
    .spc_ren    (spc_ren[6]),
    .spc_rdata  (spc_rdata[6]),
    .out_waddr  (out_waddr[6]),
    .out_wen    (out_wen[6]),
    .out_wdata  (out_wdata[6]),
    .out_raddr  (out_raddr[6]),
    .out_ren    (out_ren[6]),
    .out_rdata  (out_rdata[6]),
    .car_valid  (car6_valid),
    .car_sym    (car6_sym),
    .car_i      (car6_i),
    .car_q      (car6_q),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_link[5]),
    .scan_out   (scan_link[6])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_ovl6 (
    .clk   (core_clk_root),
    .waddr (ovl_waddr[6]),
    .wen   (ovl_wen[6]),
    .wdata (ovl_wdata[6]),
    .raddr (ovl_raddr[6]),
    .ren   (ovl_ren[6]),
    .rdata (ovl_rdata[6])
  );

  str_ram_64x64 #(
    .WIDTH (24)
  ) u_dly6 (
    .clk   (core_clk_root),
    .waddr (dly_waddr[6]),
    .wen   (dly_wen[6]),
    .wdata (dly_wdata[6]),
    .raddr (dly_raddr[6]),
    .ren   (dly_ren[6]),
    .rdata (dly_rdata[6])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_spc6 (
    .clk   (core_clk_root),
    .waddr (spc_waddr[6]),
    .wen   (spc_wen[6]),
    .wdata (spc_wdata[6]),
    .raddr (spc_raddr[6]),
    .ren   (spc_ren[6]),
    .rdata (spc_rdata[6])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_out6 (
    .clk   (core_clk_root),
    .waddr (out_waddr[6]),
    .wen   (out_wen[6]),
    .wdata (out_wdata[6]),
    .raddr (out_raddr[6]),
    .ren   (out_ren[6]),
    .rdata (out_rdata[6])
  );

  // lane 7
  str_lane_stage u_stage7 (
    .clk            (core_clk_root),
    .core_rst_in    (core_rst),
    .release_in     (release_pulse[7]),
    .cfg_valid_in   (cfg_valid[7]),
    .cfg_write_in   (cfg_write_q),
    .cfg_addr_in    (cfg_addr_q),
    .cfg_wdata_in   (cfg_wdata_q),
    .core_rst_out   (lane_core_rst[7]),
    .release_out    (lane_release[7]),
    .cfg_valid_out  (lane_cfg_valid[7]),
    .cfg_write_out  (lane_cfg_write[7]),
    .cfg_addr_out   (lane_cfg_addr[7]),
    .cfg_wdata_out  (lane_cfg_wdata[7]),
    .lane_ready_in  (lane_ready[7]),
    .irq_lane_in    (lane_irq[7]),
    .cfg_busy_in    (lane_cfg_busy[7]),
    .cfg_rdata_in   (lane_cfg_rdata[7]),
    .lane_ready_out (staged_ready[7]),
    .irq_lane_out   (staged_irq[7]),
    .cfg_busy_out   (staged_cfg_busy[7]),
    .cfg_rdata_out  (staged_cfg_rdata[7])
  );

  str_lane u_lane7 (
    .core_clk   (core_clk_root),
    .core_rst   (lane_core_rst[7]),
    .rx_clk     (rx7_clk),
    .rx_rst_n   (rx7_rst_n),
    .rx_data    (rx7_data),
    .\release   (lane_release[7]),
    .lane_ready (lane_ready[7]),
    .cfg_valid  (lane_cfg_valid[7]),
    .cfg_write  (lane_cfg_write[7]),
    .cfg_addr   (lane_cfg_addr[7]),
    .cfg_wdata  (lane_cfg_wdata[7]),
    .cfg_rdata  (lane_cfg_rdata[7]),
    .cfg_busy   (lane_cfg_busy[7]),
    .irq_lane   (lane_irq[7]),
    .ovl_waddr  (ovl_waddr[7]),
    .ovl_wen    (ovl_wen[7]),
    .ovl_wdata  (ovl_wdata[7]),
    .ovl_raddr  (ovl_raddr[7]),
    .ovl_ren    (ovl_ren[7]),
    .ovl_rdata  (ovl_rdata[7]),
    .dly_waddr  (dly_waddr[7]),
    .dly_wen    (dly_wen[7]),
    .dly_wdata  (dly_wdata[7]),
    .dly_raddr  (dly_raddr[7]),
    .dly_ren    (dly_ren[7]),
    .dly_rdata  (dly_rdata[7]),
    .spc_waddr  (spc_waddr[7]),
    .spc_wen    (spc_wen[7]),
    .spc_wdata  (spc_wdata[7]),
    .spc_raddr  (spc_raddr[7]),
    .spc_ren    (spc_ren[7]),
    .spc_rdata  (spc_rdata[7]),
    .out_waddr  (out_waddr[7]),
    .out_wen    (out_wen[7]),
    .out_wdata  (out_wdata[7]),
    .out_raddr  (out_raddr[7]),
    .out_ren    (out_ren[7]),
    .out_rdata  (out_rdata[7]),
    .car_valid  (car7_valid),
    .car_sym    (car7_sym),
    .car_i      (car7_i),
    .car_q      (car7_q),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_link[6]),
    .scan_out   (scan_out)
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_ovl7 (
    .clk   (core_clk_root),
    .waddr (ovl_waddr[7]),
    .wen   (ovl_wen[7]),
    .wdata (ovl_wdata[7]),
    .raddr (ovl_raddr[7]),
    .ren   (ovl_ren[7]),
    .rdata (ovl_rdata[7])
  );

  str_ram_64x64 #(
    .WIDTH (24)
  ) u_dly7 (
    .clk   (core_clk_root),
    .waddr (dly_waddr[7]),
    .wen   (dly_wen[7]),
    .wdata (dly_wdata[7]),
    .raddr (dly_raddr[7]),
    .ren   (dly_ren[7]),
    .rdata (dly_rdata[7])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_spc7 (
    .clk   (core_clk_root),
    .waddr (spc_waddr[7]),
    .wen   (spc_wen[7]),
    .wdata (spc_wdata[7]),
    .raddr (spc_raddr[7]),
    .ren   (spc_ren[7]),
    .rdata (spc_rdata[7])
  );

  str_ram_128x64 #(
    .WIDTH (48)
  ) u_out7 (
    .clk   (core_clk_root),
    .waddr (out_waddr[7]),
    .wen   (out_wen[7]),
    .wdata (out_wdata[7]),
    .raddr (out_raddr[7]),
    .ren   (out_ren[7]),
    .rdata (out_rdata[7])
  );

endmodule
