module diopside_str_tb;

  import str_tb_pkg::*;

  localparam real SKEW_BASE = 4.0;
  localparam int RELEASE_POINT = 248;
  localparam int RELEASE_TO_OUTPUT = 1290;
  localparam real WATCHDOG_US = 100.0;

  logic core_clk;
  logic core_rst_n;
  logic sysref = 1'b0;
  logic ctl_phase;

  logic        rx_clk [LANES];
  logic        rx_rst_n [LANES];
  logic [65:0] rx_data [LANES];
  logic        car_valid [LANES];
  logic        car_sym [LANES];
  logic [15:0] car_i [LANES];
  logic [15:0] car_q [LANES];

  logic        s_axi_aresetn;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic [7:0]  scan_out;

  diopside_str dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sysref        (sysref),
    .ctl_phase     (ctl_phase),
    .rx0_clk       (rx_clk[0]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx0_data      (rx_data[0]),
    .car0_valid    (car_valid[0]),
    .car0_sym      (car_sym[0]),
    .car0_i        (car_i[0]),
    .car0_q        (car_q[0]),
    .rx1_clk       (rx_clk[1]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx1_data      (rx_data[1]),
    .car1_valid    (car_valid[1]),
    .car1_sym      (car_sym[1]),
    .car1_i        (car_i[1]),
    .car1_q        (car_q[1]),
    .rx2_clk       (rx_clk[2]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx2_data      (rx_data[2]),
    .car2_valid    (car_valid[2]),
    .car2_sym      (car_sym[2]),
    .car2_i        (car_i[2]),
    .car2_q        (car_q[2]),
    .rx3_clk       (rx_clk[3]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx3_data      (rx_data[3]),
    .car3_valid    (car_valid[3]),
    .car3_sym      (car_sym[3]),
    .car3_i        (car_i[3]),
    .car3_q        (car_q[3]),
    .rx4_clk       (rx_clk[4]),
    .rx4_rst_n     (rx_rst_n[4]),
    .rx4_data      (rx_data[4]),
    .car4_valid    (car_valid[4]),
    .car4_sym      (car_sym[4]),
    .car4_i        (car_i[4]),
    .car4_q        (car_q[4]),
    .rx5_clk       (rx_clk[5]),
    .rx5_rst_n     (rx_rst_n[5]),
    .rx5_data      (rx_data[5]),
    .car5_valid    (car_valid[5]),
    .car5_sym      (car_sym[5]),
    .car5_i        (car_i[5]),
    .car5_q        (car_q[5]),
    .rx6_clk       (rx_clk[6]),
    .rx6_rst_n     (rx_rst_n[6]),
    .rx6_data      (rx_data[6]),
    .car6_valid    (car_valid[6]),
    .car6_sym      (car_sym[6]),
    .car6_i        (car_i[6]),
    .car6_q        (car_q[6]),
    .rx7_clk       (rx_clk[7]),
    .rx7_rst_n     (rx_rst_n[7]),
    .rx7_data      (rx_data[7]),
    .car7_valid    (car_valid[7]),
    .car7_sym      (car_sym[7]),
    .car7_i        (car_i[7]),
    .car7_q        (car_q[7]),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  str_tb_axi_master u_axi (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ctl_phase  (ctl_phase),
    .aresetn    (s_axi_aresetn),
    .awaddr     (s_axi_awaddr),
    .awprot     (s_axi_awprot),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arprot     (s_axi_arprot),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    str_tb_lane_driver #(
      .LANE (n)
    ) u_driver (
      .rx_clk  (rx_clk[n]),
      .rx_data (rx_data[n])
    );

    str_tb_carrier_checker #(
      .LANE (n)
    ) u_checker (
      .core_clk  (core_clk),
      .car_valid (car_valid[n]),
      .car_sym   (car_sym[n]),
      .car_i     (car_i[n]),
      .car_q     (car_q[n])
    );
  end

  string test;
  logic [31:0] coefficients [LANES][128];
  logic [31:0] lane_settings [LANES][3];
  logic [31:0] loop_off_block [0:15];
  bit enable_first [LANES];
  int sysref_phase;
  int sysref_period = MULTIBLOCK_CYCLES;
  real sysref_rise_time;
  real valid_rise_time [LANES];
  bit sysref_on;
  int sysref_rises;
  int core_low_cycles;
  int release_low;
  int release_high;
  int release_target;
  int baseline_latency;
  real rewound;
  real reset_end;
  real coefficients_due;
  bit finished;
  real write_ns = 20.0;
  real coefficients_done [LANES];
  int join_order [$];
  bit bus_reserved;
  int reads_done;
  logic [7:0] lanes_enabled;
  int pending_lane [$];
  logic [15:0] pending_offset [$];
  logic [31:0] pending_data [$];

  // clocks

  initial begin
    core_clk = 1'b0;
    forever begin
      #(0.5 * period_ns);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    sysref <= sysref_on && (cycle + sysref_period - sysref_phase) % sysref_period < 4;
    sysref_rises += sysref_on && (cycle + sysref_period - sysref_phase) % sysref_period == 0;
  end

  // edges at the pins, for latencies counted from them
  always @(posedge sysref) begin
    sysref_rise_time = $realtime;
  end

  for (genvar n = 0; n < LANES; n++) begin : gen_valid_rise
    always @(posedge car_valid[n]) begin
      valid_rise_time[n] = $realtime;
    end
  end

  // outputs held while the core is in reset
  always @(posedge core_clk) begin
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    if (core_low_cycles > 12) begin
      if (ctl_phase !== 1'b0) begin
        error("ctl_phase is not low during core reset");
      end
      for (int n = 0; n < LANES; n++) begin
        if (car_valid[n] !== 1'b0) begin
          error($sformatf("car%0d_valid is not low during core reset", n));
        end
      end
    end
  end

  // register access

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF);
    u_axi.post(AXI_WRITE, address, data, '0, 0, strobe);
    response = u_axi.response;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    u_axi.post(AXI_READ, address);
    data = u_axi.read_data;
    response = u_axi.response;
  endtask

  task automatic axi_write_split(input logic [15:0] address, input logic [31:0] data, input int lead,
                                 output logic [1:0] response);
    u_axi.post(AXI_WRITE_SPLIT, address, data, '0, lead);
    response = u_axi.response;
  endtask

  task automatic axi_write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                    input logic [15:0] read_address, output logic [1:0] write_response,
                                    output logic [31:0] read_data, output logic [1:0] read_response);
    u_axi.post(AXI_WRITE_AND_READ, write_address, data, read_address);
    write_response = u_axi.response;
    read_data = u_axi.read_data;
    read_response = u_axi.read_response;
  endtask

  task automatic axi_write_held(input logic [15:0] address, input logic [31:0] data, input int hold,
                                input logic [15:0] read_address, output logic [1:0] response,
                                output logic [31:0] read_data, output logic [1:0] read_response);
    u_axi.post(AXI_WRITE_HELD, address, data, read_address, hold);
    response = u_axi.response;
    read_data = u_axi.read_data;
    read_response = u_axi.read_response;
  endtask

  task automatic axi_read_begin(input logic [15:0] address);
    u_axi.post(AXI_READ_BEGIN, address);
  endtask

  task automatic axi_write_begin(input logic [15:0] address, input logic [31:0] data);
    u_axi.post(AXI_WRITE_BEGIN, address, data);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;

    axi_write(address, data, response);
    if (response !== OKAY) begin
      error($sformatf("write of %08h to %04h: response %b", data, address, response));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;

    axi_read(address, data, response);
    if (response !== OKAY) begin
      error($sformatf("read of %04h: response %b", address, response));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== expected) begin
      error($sformatf("%s (%04h) reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // a lane answers SLVERR while its core side is in reset
  task automatic lane_write(int lane, logic [15:0] offset, logic [31:0] data);
    logic [1:0] response;

    for (int attempt = 0; attempt < 200; attempt++) begin
      axi_write(lane_address(lane, offset), data, response);
      if (response === OKAY) begin
        return;
      end
      if (response !== SLVERR) begin
        break;
      end
    end
    error($sformatf("lane %0d write of %08h to offset %03h: response %b", lane, data, offset, response));
  endtask

  task automatic lane_read(input int lane, input logic [15:0] offset, output logic [31:0] data);
    logic [1:0] response;

    for (int attempt = 0; attempt < 200; attempt++) begin
      axi_read(lane_address(lane, offset), data, response);
      if (response === OKAY) begin
        return;
      end
      if (response !== SLVERR) begin
        break;
      end
    end
    error($sformatf("lane %0d read of offset %03h: response %b", lane, offset, response));
  endtask

  task automatic lane_expect(int lane, logic [15:0] offset, logic [31:0] expected, string what);
    logic [31:0] data;

    lane_read(lane, offset, data);
    if (data !== expected) begin
      error($sformatf("lane %0d %s reads %08h, expected %08h", lane, what, data, expected));
    end
  endtask

  // case files

  task automatic read_case();
    string name;
    string folder;
    int fd;

    if (!$value$plusargs("case=%s", name)) begin
      case (test)
        "impulse", "axi": name = "impulse";
        "timing": name = "timing";
        "link_errors": name = "errors";
        default: name = "workload";
      endcase
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    case_path = {folder, "/", name};

    name = {case_path, "/info.hex"};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      error($sformatf("the case %s is missing", case_path));
      finish_run();
    end
    $fclose(fd);
    $readmemh(name, case_info, 0, 6);
    case_blocks = case_info[0];
    case_first_m = case_info[1];
    case_last_m = case_info[2];
    case_samples = case_info[3];
    case_lanes = case_info[4];
    case_crc_errors = case_info[5];
    if (case_lanes < 1 || case_lanes > LANES || case_blocks < 64 || case_first_m > case_last_m) begin
      error($sformatf("%s does not read as a case", name));
      finish_run();
    end
    note($sformatf("case %s: %0d blocks, multiblocks %0d to %0d, %0d samples, %0d lanes, CRC_ERRORS %0d, info[6] %08h",
                   case_path, case_blocks, case_first_m, case_last_m, case_samples, case_lanes, case_crc_errors, case_info[6]));

    // a fault in a lane partition shows only on its own instance, so some
    // runs also play the slipping carrier on lane 4 and the saturating stream
    // on lanes 0 and 2
    for (int n = 0; n < LANES; n++) begin
      lane_file[n] = n % case_lanes;
    end
    if (test == "align") begin
      join_order = '{5};
    end

    if (test == "timing" && case_lanes == LANES) begin
      join_order = '{6, 4, 0, 1, 5};
      lane_file[4] = 0;
      $readmemh({case_path, "/loop_off_lane6.hex"}, loop_off_block, case_first_m, case_last_m);
    end
    if (test == "axi" && case_lanes == LANES) begin
      lane_file[0] = 7;
      lane_file[2] = 7;
    end

    for (int n = 0; n < LANES; n++) begin
      logic [15:0] words [0:127];
      logic [31:0] settings [0:2];

      $readmemh($sformatf("%s/coef_lane%0d.hex", case_path, file_lane(n)), words);
      foreach (words[k]) begin
        coefficients[n][k] = {16'h0, words[k]};
      end
      $readmemh($sformatf("%s/ctrl_lane%0d.hex", case_path, file_lane(n)), settings);
      foreach (settings[k]) begin
        lane_settings[n][k] = settings[k];
      end
    end
    for (int n = 0; n < LANES; n++) begin
      skew_target[n] = SKEW_BASE;
      skew_now[n] = SKEW_BASE;
      skew_step[n] = 2.0;
    end

    // every lane's coefficients cost 2.4 us of writes, so runs that need
    // fewer lanes use fewer: the slipping and TAU_INIT lanes of the timing
    // case, the extreme delays and the saturating lane of the impulse case,
    // one quiet and one lock-loss lane of the errors case.
    case (test)
      "timing": use_lanes(8'hF3);
      "impulse": use_lanes(8'hE4);
      "reset_core": use_lanes(8'h25);
      "link_errors": use_lanes(8'h03);
      "buffer": use_lanes(8'hE0);
      "reset_axi": use_lanes(8'h81);
      "axi": use_lanes(8'h25);
      "release_sysref": use_lanes(8'h81);
      default: use_lanes(8'hFF);
    endcase
    enable_first[5] = test == "timing";
    case_slot = test == "axi" ? 64'h3fff_ffff_ffff_ffff : BLOCKS_PER_MULTIBLOCK;
    foreach (lane_origin[n]) begin
      lane_origin[n] = case_slot;
    end
    case_ready = 1'b1;
  endtask

  // power-on

  task automatic power_on();
    core_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      rx_rst_n[n] = 1'b0;
    end
    #(40.0 * period_ns + 0.3);
    for (int n = 0; n < LANES; n++) begin
      #(0.7);
      rx_rst_n[n] = 1'b1;
    end
    #(20.0 * period_ns);
    core_rst_n = 1'b1;

    // ctl_clk stops during core reset, so the AXI reset is held until the
    // slave has seen a few edges of it
    u_axi.wait_cycles(8);
    u_axi.drive_point();
    s_axi_aresetn = 1'b1;
  endtask

  // Coefficient writes queued to fill the waits of the release trials. The
  // lanes of the join order come last, and a run writes what is left of
  // theirs while the other lanes run.
  task automatic queue_coefficients();
    int order [$];

    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n] && !(n inside {join_order})) begin
        order.push_back(n);
      end
    end
    foreach (join_order[i]) begin
      order.push_back(join_order[i]);
    end
    foreach (order[i]) begin
      for (int k = 0; k < 128; k++) begin
        pending_lane.push_back(order[i]);
        pending_offset.push_back(COEF_BASE + 16'(4 * k));
        pending_data.push_back(coefficients[order[i]][k]);
      end
    end
  endtask

  function automatic int late_writes();
    return 128 * join_order.size();
  endfunction

  // the write time that plans the bring-up leaves out writes held up by a core reset
  task automatic write_pending_until(real limit, int keep = 0);
    real begun;
    int lane;

    while ($realtime < limit && pending_lane.size() > keep) begin
      if (bus_reserved) begin
        @(posedge core_clk);
        continue;
      end
      begun = $realtime;
      lane = pending_lane.pop_front();
      lane_write(lane, pending_offset.pop_front(), pending_data.pop_front());
      coefficients_done[lane] = $realtime;
      if ($realtime - begun < 2.0 * write_ns) begin
        write_ns = 0.9 * write_ns + 0.1 * ($realtime - begun);
      end
    end
    wait_ns(limit - $realtime);
  endtask

  task automatic write_pending(int keep = 0);
    int lane;

    while (pending_lane.size() > keep) begin
      if (bus_reserved) begin
        @(posedge core_clk);
        continue;
      end
      lane = pending_lane.pop_front();
      lane_write(lane, pending_offset.pop_front(), pending_data.pop_front());
      coefficients_done[lane] = $realtime;
    end
  endtask

  task automatic set_lane_enable(logic [7:0] mask);
    lanes_enabled = mask;
    reg_write(REG_LANE_ENABLE, 32'(mask));
  endtask

  task automatic program_lanes();
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n] && !enable_first[n]) begin
        lane_write(n, TAU_INIT, lane_settings[n][2]);
      end
    end
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n]) begin
        lane_write(n, LOOP_GAIN, lane_settings[n][1]);
        lane_write(n, LANE_CTRL, lane_settings[n][0]);
      end
    end

    // TAU_INIT written after loop_enable still sets the delay up to the first update
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n] && enable_first[n]) begin
        lane_write(n, TAU_INIT, lane_settings[n][2]);
      end
    end
  endtask

  task automatic pulse_core_reset(real width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ns(real duration);
    if (duration > 0.0) begin
      #(duration);
    end
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_valid(int lane);
    while (car_valid[lane] !== 1'b1) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_slot(int lane, longint slot);
    while (lane_slot[lane] < slot) begin
      #(slot_ns());
    end
  endtask

  // every lane in use has been ready at least once
  task automatic wait_locked();
    logic [31:0] status;
    logic [7:0] seen;
    real limit;

    seen = ~used_mask();
    limit = $realtime + 6000.0 * period_ns;
    while (seen != 8'hFF && $realtime < limit) begin
      reg_read(REG_ALIGN_STATUS, status);
      seen |= status[7:0];
      write_pending_until($realtime + 40.0 * period_ns);
    end
    if (seen != 8'hFF) begin
      error($sformatf("lanes %08b never showed lane_ready", ~seen));
    end
  endtask

  // a SYSREF edge after a core reset phases the count again
  task automatic expect_sysref_seen();
    logic [31:0] status;

    reg_read(REG_ALIGN_STATUS, status);
    if (!status[16]) begin
      error("ALIGN_STATUS does not show SYSREF seen after a SYSREF edge");
    end
  endtask

  function automatic longint next_sysref_cycle(longint after);
    int phase;

    phase = int'(after % sysref_period);
    return after + longint'((sysref_phase - phase + sysref_period) % sysref_period);
  endfunction

  function automatic real cycle_time(longint target);
    return (real'(target) - 0.5) * period_ns;
  endfunction

  // One release attempt at a count, the lanes enabled over one release point.
  // Every attempt starts from a core reset, as the releases of the runs do,
  // timed to end shortly before a SYSREF edge that phases the count again.
  // The receivers stay locked through it. A count early in the multiblock is
  // tried one multiblock later, because the writes that enable it come after
  // the edge.
  task automatic release_trial(input int count, output bit released);
    logic [31:0] status;
    longint sysref_edge;
    longint point;

    sysref_edge = next_sysref_cycle(cycle + 80);
    write_pending_until(cycle_time(sysref_edge - 70));
    wait_cycle(sysref_edge - 60);
    pulse_core_reset(10.0 * period_ns);
    write_pending_until(cycle_time(sysref_edge + 8));
    expect_sysref_seen();
    reg_write(REG_RELEASE_COUNT, 32'(count % MULTIBLOCK_CYCLES));
    reg_write(REG_LANE_ENABLE, 32'(used_mask()));
    point = sysref_edge + longint'(count % MULTIBLOCK_CYCLES);
    if (count % MULTIBLOCK_CYCLES < 48) begin
      point += MULTIBLOCK_CYCLES;
    end
    write_pending_until(cycle_time(point + 24));
    reg_write(REG_LANE_ENABLE, 32'h0);
    reg_read(REG_ALIGN_STATUS, status);
    released = (status[15:8] & used_mask()) != 0;
    if (released && status[15:8] != used_mask()) begin
      error($sformatf("release trial at count %0d released lanes %08b apart from the others", count, status[15:8]));
    end
  endtask

  // bring-up measures the release window rather than taking it from the
  // interface, so that a moved edge fails release_window, which checks both
  // edges against the interface, and not every run: with every lane at one
  // skew, the RELEASE_COUNT settings that release form one arc [low, high)
  // of the multiblock.
  task automatic find_release_window(int resolution, bit find_high);
    bit probe [4];
    int rising;
    int falling;
    int low;
    int high;
    int middle;
    bit released;

    for (int p = 0; p < 4; p++) begin
      release_trial(64 * p, probe[p]);
    end
    rising = -1;
    falling = -1;
    for (int p = 0; p < 4; p++) begin
      if (probe[p] && !probe[(p + 3) % 4]) begin
        rising = p;
      end
      if (probe[p] && !probe[(p + 1) % 4]) begin
        falling = p;
      end
    end
    if (rising < 0 || falling < 0) begin
      error($sformatf("no release window: lanes release at counts 0, 64, 128, 192: %b %b %b %b",
                      probe[0], probe[1], probe[2], probe[3]));
      release_low = 64;
      release_high = 64 + 112;
      return;
    end

    low = 64 * rising - 64;
    high = 64 * rising;
    while (high - low > resolution) begin
      middle = (low + high) / 2;
      release_trial(middle + MULTIBLOCK_CYCLES, released);
      if (released) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    release_low = high;

    // with a narrow skew spread the middle of the last probe step will do
    low = 64 * falling;
    high = 64 * falling + 64;
    if (!find_high) begin
      low = high - 32;
      high = low;
    end
    while (high - low > resolution) begin
      middle = (low + high) / 2;
      release_trial(middle, released);
      if (released) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    release_high = high;
    if (release_high < release_low) begin
      release_high += MULTIBLOCK_CYCLES;
    end
    note($sformatf("release window with equal skews: RELEASE_COUNT %0d to %0d, %0d settings", release_low, release_high - 1,
                   release_high - release_low));
  endtask

  // the release lands in the middle of the window left by the skew spread, at
  // a fixed count late in the multiblock, so that a core reset ending at any
  // phase sees a SYSREF edge before its first unphased release point.
  task automatic set_release(real spread);
    int target;
    int spread_cycles;

    spread_cycles = int'(spread / period_ns + 0.5);
    if (release_high - release_low < spread_cycles + 4) begin
      error($sformatf("the release window of %0d cycles cannot take %0d cycles of lane skew",
                      release_high - release_low, spread_cycles));
    end
    target = (release_low + spread_cycles + release_high) / 2;
    release_target = target;
    sysref_phase = (target - RELEASE_POINT + 4 * MULTIBLOCK_CYCLES) % MULTIBLOCK_CYCLES;
    reg_write(REG_RELEASE_COUNT, RELEASE_POINT);
  endtask

  function automatic void choose_skews(real spread);
    int used [$];
    int early;
    int late;

    for (int n = 0; n < LANES; n++) begin
      skew_target[n] = SKEW_BASE + spread * real'($urandom_range(100000)) / 100000.0;
      if (lane_used[n]) begin
        used.push_back(n);
      end
    end
    used.shuffle();
    early = used[0];
    late = used[1];
    skew_target[early] = SKEW_BASE + real'($urandom_range(999)) / 1000.0;
    skew_target[late] = SKEW_BASE + spread - real'($urandom_range(999)) / 1000.0;
  endfunction

  function automatic real skew_settle_ns();
    real longest;

    longest = 0.0;
    for (int n = 0; n < LANES; n++) begin
      real distance;

      distance = skew_target[n] > skew_now[n] ? skew_target[n] - skew_now[n] : skew_now[n] - skew_target[n];
      if (distance / skew_step[n] > longest) begin
        longest = distance / skew_step[n];
      end
    end
    return (longest + 2.0) * slot_ns();
  endfunction

  function automatic longint latest_slot();
    longint latest;

    latest = 0;
    for (int n = 0; n < LANES; n++) begin
      if (lane_slot[n] > latest) begin
        latest = lane_slot[n];
      end
    end
    return latest;
  endfunction

  // Setup shared by every run. The coefficients are written while the
  // release window is measured on the case stream, which loops over its
  // first multiblocks. All streams are then rewound inside a core reset, and
  // the registers that the rewind disturbs are cleared, so that the lanes
  // start as from power-on. The lanes are enabled before that reset, so they
  // can be released in the multiblock after the rewind, or first_release
  // multiblocks after it where a run holds the release. The rewind is placed
  // so that the coefficients of the lanes outside the join order end a margin
  // before their first inverse pass.
  task automatic bring_up(real spread, int first_release = 1, logic [7:0] enable = 8'hFF, int silent = -1);
    longint boundary;
    longint lead;
    real before_reset;
    int lanes;

    if (case_slot > 64'h1000_0000) begin
      case_slot = (latest_slot() / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK;
      foreach (lane_origin[n]) begin
        lane_origin[n] = case_slot;
      end
    end
    set_lane_enable(8'h00);
    sysref_on = 1'b1;
    queue_coefficients();
    wait_locked();
    find_release_window(spread > 80.0 ? 4 : 32, spread > 80.0);
    set_release(spread);

    choose_skews(spread);
    for (int n = 0; n < LANES; n++) begin
      skew_step[n] = 4.0;
    end
    lanes = 0;
    foreach (lane_used[n]) begin
      lanes += lane_used[n];
    end
    coefficients_due = real'(first_release * MULTIBLOCK_CYCLES + release_target + RELEASE_TO_OUTPUT - 262 - 60)
                       * period_ns;
    before_reset = real'((pending_lane.size() > late_writes() ? pending_lane.size() - late_writes() : 0) + 5 * lanes)
                   * write_ns + 100.0 * period_ns
                   - (coefficients_due - used_skew(1'b1) - 40.0 * period_ns);
    lead = longint'(skew_settle_ns() / slot_ns()) + 8;
    if (longint'(before_reset / slot_ns()) + 1 > lead) begin
      lead = longint'(before_reset / slot_ns()) + 1;
    end
    boundary = next_boundary(lead);
    for (int n = 0; n < LANES; n++) begin
      rewind(n, boundary);
    end
    rewound = real'(boundary) * slot_ns();
    coefficients_due += rewound;
    note($sformatf("bring-up: %0d lane writes left, %0.1f ns each, streams rewound at %0.1f ns", pending_lane.size(),
                   write_ns, rewound));
    write_pending_until(rewound - 30.0 * period_ns);
    set_lane_enable(enable & used_mask());
    if (silent >= 0) begin
      lane_silent[silent] = 1'b1;
    end
    core_rst_n = 1'b0;
    reset_end = safe_reset_end(rewound + used_skew(1'b1) + 16.0);
    wait_ns(reset_end - $realtime);
    core_rst_n = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      skew_step[n] = 2.0;
    end
    checking = 1'b1;
  endtask

  // lane registers after the rewind reset, and the CRC error of the rewind cleared
  task automatic program_after_rewind();
    program_lanes();
    write_pending_until(rewound + used_skew(1'b1) + 450.0 * period_ns);
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n]) begin
        lane_write(n, CRC_ERRORS, 32'h0);
        lane_write(n, LANE_EVENTS, 32'h3F);
      end
    end
  endtask

  task automatic finish_coefficients();
    write_pending(late_writes());
    note($sformatf("bring-up: coefficients written %0.1f ns before the planned end", coefficients_due - $realtime));
  endtask

  function automatic logic [7:0] used_mask();
    logic [7:0] mask;

    for (int n = 0; n < LANES; n++) begin
      mask[n] = lane_used[n];
    end
    return mask;
  endfunction

  function automatic void use_lanes(logic [7:0] mask);
    for (int n = 0; n < LANES; n++) begin
      lane_used[n] = mask[n];
    end
  endfunction

  // results

  function automatic int latency(int lane);
    return int'((first_time[lane] - lane_case_time(lane, release_m[lane])) / period_ns + 0.5);
  endfunction

  task automatic wait_starts(int count[LANES], string what);
    real limit;
    bit done;

    limit = $realtime + 8000.0 * period_ns;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        if (lane_used[n] && count[n] > 0
            && (starts[n] < count[n] || bursts[n] < 1 || release_m[n] < 0 && burst_first[n] + 100 > cycle)) begin
          done = 1'b0;
        end
      end
    end while (!done && $realtime < limit);
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n] && starts[n] == 1 && coefficients_done[n] > first_time[n] - 262.0 * period_ns) begin
        error($sformatf("carrier %0d started before its coefficients were written", n));
      end
    end
    if (!done) begin
      for (int n = 0; n < LANES; n++) begin
        if (lane_used[n] && starts[n] < count[n]) begin
          error($sformatf("%s: carrier %0d has not started", what, n));
        end
      end
    end
  endtask

  task automatic wait_all_started(int count, string what);
    int target [LANES];

    foreach (target[n]) begin
      target[n] = count;
    end
    wait_starts(target, what);
  endtask

  task automatic wait_lanes_started(logic [7:0] lanes, string what);
    int target [LANES];

    foreach (target[n]) begin
      target[n] = lanes[n] ? 1 : 0;
    end
    wait_starts(target, what);
  endtask

  task automatic wait_lane_bursts(int lane, int count);
    while (bursts[lane] < count) begin
      @(posedge core_clk);
    end
  endtask

  // A lane of the join order is enabled once its coefficients are written.
  // Its stream is rewound at its next multiblock start, so that it is
  // released inside the case. The descrambler is wrong for the first 58 bits
  // after the rewind, so the lane is enabled after that multiblock's release
  // point and is released alone, one multiblock later. The CRC error of the
  // rewind is cleared before its first output, and the next lane's
  // coefficients are written in the waits.
  task automatic join_late_lanes();
    while (join_order.size() > 0) begin
      int lane;
      longint boundary;
      real rewound_at;

      lane = join_order.pop_front();
      write_pending(late_writes());
      boundary = ((lane_slot[lane] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK;
      rewind(lane, boundary);
      rewound_at = real'(boundary) * slot_ns();
      write_pending_until(rewound_at + real'(release_target + 40) * period_ns);
      set_lane_enable(lanes_enabled | 8'h1 << lane);
      write_pending_until(rewound_at + skew_now[lane] + 450.0 * period_ns);
      lane_write(lane, CRC_ERRORS, 32'h0);
      lane_write(lane, LANE_EVENTS, 32'h3F);
      note($sformatf("lane %0d enabled after the others", lane));
    end
  endtask

  // every lane released from one multiblock, first samples on one cycle
  function automatic void check_common_start(string what, logic [7:0] lanes = 8'hFF);
    int first;

    lanes &= used_mask();
    first = -1;
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n] && release_m[n] < 0) begin
        error($sformatf("%s: carrier %0d has no single release multiblock", what, n));
        return;
      end
      if (lanes[n] && first < 0) begin
        first = n;
      end
    end
    for (int n = first + 1; n < LANES; n++) begin
      if (lanes[n] && (first_cycle[n] != first_cycle[first] || release_m[n] != release_m[first])) begin
        error($sformatf("%s: carrier %0d starts on cycle %0d from multiblock %0d, carrier %0d on cycle %0d from multiblock %0d",
                        what, n, first_cycle[n], release_m[n], first, first_cycle[first], release_m[first]));
      end
    end
    note($sformatf("%s: carriers %08b start on cycle %0d from multiblock %0d, %0d cycles after its boundary", what,
                   lanes, first_cycle[first], release_m[first], latency(first)));
  endfunction

  function automatic int first_used();
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n]) begin
        return n;
      end
    end
    return 0;
  endfunction

  function automatic void check_latency(int lane, string what);
    if (!lane_used[lane]) begin
      return;
    end
    if (release_m[lane] < 0) begin
      error($sformatf("%s: carrier %0d has no single release multiblock", what, lane));
    end else if (latency(lane) != baseline_latency) begin
      error($sformatf("%s: carrier %0d starts %0d cycles after the boundary of multiblock %0d, first start %0d",
                      what, lane, latency(lane), release_m[lane], baseline_latency));
    end
  endfunction

  task automatic wait_bursts(int count, string what, logic [7:0] lanes = 8'hFF);
    int target [LANES];
    real limit;
    bit done;

    foreach (target[n]) begin
      target[n] = allow_restart[n] || !lane_used[n] || !lanes[n] ? 0 : bursts[n] + count;
    end
    limit = $realtime + real'(count + 4) * 400.0 * period_ns;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        if (bursts[n] < target[n]) begin
          done = 1'b0;
        end
      end
    end while (!done && $realtime < limit);
    if (!done) begin
      error($sformatf("%s: carriers stopped before %0d more bursts", what, count));
    end
  endtask

  function automatic int available_bursts();
    return case_samples / SAMPLES_PER_BLOCK;
  endfunction

  task automatic expect_events(int lane, logic [5:0] must_set, logic [5:0] must_clear);
    logic [31:0] events;

    if (!lane_used[lane]) begin
      return;
    end
    lane_read(lane, LANE_EVENTS, events);
    if ((events[5:0] & must_set) != must_set || (events[5:0] & must_clear) != 0) begin
      error($sformatf("lane %0d LANE_EVENTS is %06b: bits %06b must be set and %06b clear", lane, events[5:0], must_set,
                      must_clear));
    end
  endtask

  // a core reset must not end, after its synchronizer, in the few cycles
  // after a SYSREF edge
  function automatic real safe_reset_end(real earliest);
    real position;

    position = ((earliest / period_ns) - real'(sysref_phase)) / real'(MULTIBLOCK_CYCLES);
    position = (position - $floor(position)) * real'(MULTIBLOCK_CYCLES);
    if (position < 16.0) begin
      return earliest + (16.0 - position) * period_ns;
    end
    if (position > real'(MULTIBLOCK_CYCLES) - 6.0) begin
      return earliest + (real'(MULTIBLOCK_CYCLES) + 16.0 - position) * period_ns;
    end
    return earliest;
  endfunction

  function automatic void allow_all_restarts(bit allow);
    for (int n = 0; n < LANES; n++) begin
      allow_restart[n] = allow;
    end
  endfunction

  // a slip moves a frame by four cycles because the samples arrive so, not
  // because the lane is slower, so slipped frames count at 384 cycles.
  function automatic void print_rate();
    real slowest;

    slowest = 1.0e9;
    for (int n = 0; n < LANES; n++) begin
      real span;
      real rate;

      if (!lane_used[n]) begin
        continue;
      end
      rate = 0.0;
      span = real'(burst_last[n] - burst_first[n]);
      if (bursts[n] > 1) begin
        rate = 1000.0 * real'(SAMPLES_PER_BLOCK * (bursts[n] - 1)) / (span * period_ns);
        note($sformatf("carrier %0d: %0.3f MS/s over %0d bursts, with %0d and %0d frames moved by slips", n, rate,
                       bursts[n], slips_95[n], slips_97[n]));
        rate = 1000.0 * real'(SAMPLES_PER_BLOCK * (bursts[n] - 1))
               / ((span + 4.0 * real'(slips_95[n] - slips_97[n])) * period_ns);
      end
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE carrier_msps %0.3f", slowest);
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      $display("carrier %0d: %0d starts, latest from multiblock %0d on cycle %0d, %0d bursts, %0d samples, %0d mismatches, slips %0d/%0d",
               n, starts[n], release_m[n], first_cycle[n], bursts[n], samples_seen[n], mismatches[n], slips_95[n], slips_97[n]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0 * period_ns);
    error($sformatf("watchdog: test %s still running after %0.0f us", test, WATCHDOG_US));
    finish_run();
  end

  always @(posedge core_clk) begin
    if (errors > 20) begin
      finish_run();
    end
  end

  // runs

  // the interrupt check runs while the rate is measured, and clears the
  // sync-header errors it raises before the events are read
  task automatic run_workload();
    wait_all_started(1, "workload");
    check_common_start("workload");
    baseline_latency = latency(first_used());
    fork
      wait_bursts(5, "workload");
      check_every_interrupt();
    join
    for (int n = 0; n < LANES; n++) begin
      expect_events(n, '0, 6'b011111);
    end
    print_rate();
    $display("FIGURE cycles %0d", baseline_latency);
  endtask

  // one sync-header error on an ignored sync bit of every lane, then each
  // lane's interrupt through IRQ_STATUS and irq, cleared lane by lane
  task automatic check_every_interrupt();
    int target;
    logic [31:0] status;

    for (int n = 0; n < LANES; n++) begin
      lane_write(n, LANE_IRQ_ENABLE, 32'h1 << EVENT_SYNC_HEADER);
    end
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    if (irq !== 1'b0) begin
      error("irq is high before any lane event");
    end
    target = lane_multiblock(0) + 2;
    for (int n = 0; n < LANES; n++) begin
      header_override[n][target * BLOCKS_PER_MULTIBLOCK + 20] = 2'b00;
    end
    for (int n = 0; n < LANES; n++) begin
      wait_slot(n, lane_origin[n] + (target + 1) * BLOCKS_PER_MULTIBLOCK);
    end
    wait_ns(100.0 * period_ns);
    reg_expect(REG_IRQ_STATUS, 32'hFF, "IRQ_STATUS after a sync-header error on every lane");
    for (int n = 0; n < LANES; n++) begin
      if (irq !== 1'b1) begin
        error($sformatf("irq is low while lanes %0d to 7 have their interrupt set", n));
      end
      expect_events(n, 6'b000001, 6'b011110);
      lane_write(n, LANE_EVENTS, 32'h1 << EVENT_SYNC_HEADER);
      reg_read(REG_IRQ_STATUS, status);
      if (status[7:0] != 8'hFE << n) begin
        error($sformatf("IRQ_STATUS is %02h after clearing the events of lanes 0 to %0d", status[7:0], n));
      end
    end
    u_axi.wait_cycles(4);
    if (irq !== 1'b0) begin
      error("irq stays high after every lane event was cleared");
    end
  endtask

  // The coefficients of the other lanes are read back while the split is
  // checked on lane 2, whose timed writes hold the reads off.
  task automatic run_impulse();
    int read_back [$];
    int split_lane;

    split_lane = 2;
    wait_all_started(1, "impulse");
    fork
      wait_bursts(4, "impulse");
      rewrite_coefficients();
    join
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n] && n != split_lane) begin
        read_back.push_back(n);
      end
    end
    fork
      check_coefficients_kept(read_back);
    join_none
    check_coefficient_split(split_lane);
    for (int n = 0; n < LANES; n++) begin
      expect_events(n, '0, 6'b011111);
    end
    read_back.delete();
    read_back.push_back(split_lane);
    stop_lanes();
    check_coefficients_kept(read_back);
    while (reads_done < 2) begin
      @(posedge core_clk);
    end
  endtask

  // Two coefficients, a low and a high bin, are written with new values and
  // then back, each pair aimed at a different point after a burst. The
  // offsets are closer than the 93 cycles between bin a and bin b less one
  // write, so one pair lands inside an inverse pass between its reads of the
  // two bins, whatever the pipeline latency. That block must show the old
  // value of bin a with the new value of bin b, and every other block one
  // complete set.
  task automatic check_coefficient_split(int lane);
    logic [31:0] split [0:3];
    int offsets [3] = '{40, 120, 200};
    int bin_a;
    int bin_b;
    int current;
    int target;
    int trial;
    int splits;
    bit after_split;

    $readmemh({case_path, $sformatf("/split_lane%0d.hex", file_lane(lane))}, split);
    bin_a = int'(split[0]);
    bin_b = int'(split[1]);
    wait_burst_end(lane);
    variant_checking[lane] = 1'b1;
    foreach (offsets[t]) begin
      wait_burst_end(lane);
      wait_burst_end(lane);
      bus_reserved = 1'b1;
      wait_ns(real'(offsets[t]) * period_ns);
      lane_write(lane, COEF_BASE + 16'(4 * bin_a), t % 2 == 0 ? split[2] : coefficients[lane][bin_a]);
      lane_write(lane, COEF_BASE + 16'(4 * bin_b), t % 2 == 0 ? split[3] : coefficients[lane][bin_b]);
      bus_reserved = 1'b0;
    end
    coefficients[lane][bin_a] = split[2];
    coefficients[lane][bin_b] = split[3];
    wait_bursts(3, "coefficient split");

    // variant v holds the new bin a when bit 0 is set and the new bin b when bit 1 is
    current = 0;
    trial = 0;
    splits = 0;
    after_split = 1'b0;
    foreach (variant_bursts[lane][i]) begin
      logic [3:0] mask;
      int mixed;

      mask = variant_bursts[lane][i];
      target = trial % 2 == 0 ? 3 : 0;
      mixed = trial % 2 == 0 ? 2 : 1;
      if (!after_split && mask[current]) begin
        continue;
      end
      if (trial < $size(offsets) && mask[target]) begin
        current = target;
        trial++;
        after_split = 1'b0;
      end else if (trial < $size(offsets) && !after_split && mask[mixed]) begin
        splits++;
        after_split = 1'b1;
      end else begin
        error($sformatf("lane %0d burst %0d matches coefficient mixes %04b, expected %0d, %0d or %0d", lane, i, mask,
                        current, mixed, target));
      end
    end
    note($sformatf("lane %0d: %0d bursts over %0d coefficient rewrites, %0d with the old value of bin %0d and the new one of bin %0d",
                   lane, variant_bursts[lane].size(), trial, splits, bin_a, bin_b));
    if (trial != $size(offsets) || splits == 0) begin
      error($sformatf("lane %0d: %0d of %0d coefficient rewrites seen, %0d blocks with a split", lane, trial,
                      $size(offsets), splits));
    end
  endtask

  task automatic wait_burst_end(int lane);
    while (car_valid[lane] !== 1'b1) begin
      @(posedge core_clk);
    end
    while (car_valid[lane] === 1'b1) begin
      @(posedge core_clk);
    end
  endtask

  // coefficients written again with their own values while the lanes filter.
  // About a third of the writes land inside an inverse pass, where a block
  // takes old values for its earlier bins and new ones for its later bins.
  // Old and new are equal here, so every burst must still match the model,
  // whatever bin is read as a write arrives.
  task automatic rewrite_coefficients();
    int used [$];

    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n]) begin
        used.push_back(n);
      end
    end
    for (int k = 0; k < 128; k++) begin
      int lane;

      lane = used[k % used.size()];
      lane_write(lane, COEF_BASE + 16'(4 * k), coefficients[lane][k]);
    end
  endtask

  // the lanes are stopped before reads that outlast the stream
  task automatic stop_lanes();
    allow_all_restarts(1'b1);
    for (int n = 0; n < LANES; n++) begin
      skip_from[n] = cycle;
      skip_until[n] = 64'h7fff_ffff_ffff_ffff;
    end
    set_lane_enable(8'h00);
  endtask

  task automatic check_coefficients_kept(int lanes [$]);
    logic [31:0] data;

    foreach (lanes[i]) begin
      for (int k = 0; k < 128; k++) begin
        while (bus_reserved) begin
          @(posedge core_clk);
        end
        lane_read(lanes[i], COEF_BASE + 16'(4 * k), data);
        if (data !== coefficients[lanes[i]][k]) begin
          error($sformatf("lane %0d COEF[%0d] reads %08h, written %08h", lanes[i], k, data, coefficients[lanes[i]][k]));
        end
      end
    end
    reads_done++;
  endtask

  // A slip shows in the spacing at the start of the burst before the block it
  // moves and counts at the update after that burst, so SLIP_COUNT is read
  // between that update and the next burst.
  task automatic slip_count_after_burst(input int lane, output logic [31:0] count);
    wait_burst_end(lane);
    wait_ns(40.0 * period_ns);
    lane_read(lane, SLIP_COUNT, count);
  endtask

  task automatic run_timing();
    int total_95;
    int total_97;
    int off_lane;
    int off_block;
    logic [31:0] count;

    fork
      join_late_lanes();
    join_none
    wait_lanes_started(8'h80, "timing");
    baseline_latency = latency(7);
    wait_lanes_started(8'h40, "timing lane 6");

    // Loop turned off while the second slip of lane 6 is pending. The slip
    // event of the first is cleared first, since only the first may raise it.
    off_lane = 6;
    if (release_m[off_lane] < case_first_m || release_m[off_lane] > case_last_m) begin
      error($sformatf("lane %0d: no loop-off block for release multiblock %0d", off_lane, release_m[off_lane]));
    end else begin
      off_block = loop_off_block[release_m[off_lane]];
      wait_lane_bursts(off_lane, off_block);
      bus_reserved = 1'b1;
      while (bursts[off_lane] <= off_block) begin
        @(posedge core_clk);
      end
      lane_write(off_lane, LANE_EVENTS, 32'h1 << EVENT_SLIP);
      lane_write(off_lane, LANE_CTRL, 32'h0);
      bus_reserved = 1'b0;
    end

    // Enabled again with gains too small to move it, the loop holds the
    // TAU_INIT of the moment it was enabled, so a TAU_INIT written after that
    // is not taken. The model covers no re-enabled loop, so the carrier is
    // compared up to here.
    wait_bursts(4, "timing with the loop off", 8'h40);
    wait_burst_end(off_lane);
    skip_from[off_lane] = cycle;
    skip_until[off_lane] = 64'h7fff_ffff_ffff_ffff;
    lane_write(off_lane, LOOP_GAIN, 32'h0000_1F1F);
    lane_write(off_lane, LANE_CTRL, 32'h1);
    lane_write(off_lane, TAU_INIT, 32'd5000);
    wait_burst_end(off_lane);
    wait_burst_end(off_lane);
    lane_read(off_lane, TAU, count);
    if ($signed(count[17:0]) < -18'sd8 || $signed(count[17:0]) > 18'sd0) begin
      error($sformatf("lane %0d TAU is %0d two blocks after the loop was enabled again from TAU_INIT 0 and TAU_INIT was written with 5000",
                      off_lane, $signed(count[17:0])));
    end

    // Lane 7 takes 16 slips of 97 samples, so SLIP_COUNT carries into bit 4.
    // Every lane that joined later runs at least 16 blocks, in which a fault
    // of its slip logic had shown within 10 when all lanes ran 40.
    while (slips_97[7] < 16 && bursts[7] < 45) begin
      @(posedge core_clk);
    end
    wait_lanes_started(used_mask(), "timing, lanes joined later");
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n]) begin
        wait_lane_bursts(n, 16);
        check_latency(n, "timing, lanes joined later");
      end
    end

    total_95 = 0;
    total_97 = 0;
    for (int n = 0; n < LANES; n++) begin
      if (!lane_used[n]) begin
        continue;
      end
      slip_count_after_burst(n, count);
      if (n == off_lane) begin
        if (count[15:0] != 16'h1 || slips_97[n] != 2 || slips_95[n] != 0) begin
          error($sformatf("lane %0d SLIP_COUNT is %04h with %0d and %0d slips in the burst spacing, expected 1 with two blocks of 97",
                          n, count[15:0], slips_95[n], slips_97[n]));
        end
        expect_events(n, 6'b000000, 6'b111111);
        continue;
      end
      if (count[15:8] != 8'(slips_95[n]) || count[7:0] != 8'(slips_97[n])) begin
        error($sformatf("lane %0d SLIP_COUNT is %04h, bursts show %0d slips of 95 and %0d of 97", n, count[15:0],
                        slips_95[n], slips_97[n]));
      end
      expect_events(n, slips_95[n] + slips_97[n] > 0 ? 6'b100000 : 6'b000000, 6'b011111);
      total_95 += slips_95[n];
      total_97 += slips_97[n];
    end
    note($sformatf("slips seen in burst spacing: %0d of 95 samples, %0d of 97, %0d of 97 on lane 7", total_95,
                   total_97, slips_97[7]));
    if (total_95 < 2 || total_97 < 2 || slips_97[7] < 16) begin
      error($sformatf("the timing case must force repeated slips both ways and 16 of 97 on lane 7, saw %0d, %0d and %0d",
                      total_95, total_97, slips_97[7]));
    end
  endtask

  // next multiblock boundary that every lane reaches after a number of slots
  function automatic longint next_boundary(longint lead);
    return ((latest_slot() + lead) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK;
  endfunction

  function automatic void rewind(int lane, longint slot);
    rewind_to[lane] = case_first_m;
    rewind_at[lane] = slot;
  endfunction

  function automatic real used_skew(bit latest);
    real found;

    found = latest ? -1.0e9 : 1.0e9;
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n] && (latest ? skew_target[n] > found : skew_target[n] < found)) begin
        found = skew_target[n];
      end
    end
    return found;
  endfunction

  // which multiblock each write side restarts at, taking the 30 ns that the
  // specification gives for leaving reset
  function automatic void note_restart_split(string what, real reset_end, real boundary);
    int later;

    later = 0;
    for (int n = 0; n < LANES; n++) begin
      later += lane_used[n] && reset_end + 30.0 > boundary + skew_target[n];
    end
    note($sformatf("%s ends at %0.1f ns; about %0d lanes restart a multiblock after the others", what, reset_end, later));
  endfunction

  // A core reset in mid-traffic, with the streams rewound at a boundary
  // inside it. The reset ends in the rewound multiblock, before the next
  // multiblock start or, for a split, among the lanes' next starts. The new
  // skews settle before the rewind, or with an early rewind, inside the
  // rewound multiblock, which still puts them in place for the next start.
  task automatic core_reset_round(string what, bit split, real width, bit first_access, bit early_rewind = 1'b0);
    longint boundary;
    real rewound;
    real next_start;
    real reset_end;
    real early;
    real late;
    logic [31:0] data;
    logic [1:0] response;

    allow_all_restarts(1'b1);
    if (width == 0.0) begin
      core_rst_n = 1'b0;
    end
    boundary = next_boundary(early_rewind ? 2 : longint'(skew_settle_ns() / slot_ns()) + 8);
    for (int n = 0; n < LANES; n++) begin
      rewind(n, boundary);
    end
    early = used_skew(1'b0);
    late = used_skew(1'b1);
    rewound = real'(boundary) * slot_ns();
    next_start = rewound + MULTIBLOCK_CYCLES * period_ns;
    if (split) begin
      reset_end = next_start + early + (late - early) * real'($urandom_range(20, 80)) / 100.0 - 30.0;
    end else begin
      reset_end = rewound + late + 16.0 + real'($urandom_range(1000)) / 1000.0 * (next_start - rewound - 56.0 - late + early);
    end
    reset_end = safe_reset_end(reset_end);
    note_restart_split(what, reset_end, next_start);

    if (width == 0.0) begin
      wait_ns(reset_end - $realtime);
      core_rst_n = 1'b1;
    end else begin
      wait_ns(reset_end - width - $realtime);
      pulse_core_reset(width);
    end
    if (first_access) begin
      axi_read(REG_RELEASE_COUNT, data, response);
      if (response !== OKAY || data !== 32'(RELEASE_POINT)) begin
        error($sformatf("first access after core reset: RELEASE_COUNT reads %08h with response %b", data, response));
      end
    end
  endtask

  task automatic run_align();
    align_with_silent_lane(5);

    for (int round = 1; round <= 10; round++) begin
      string what;

      what = $sformatf("align reset %0d", round);
      choose_skews(100.0);
      for (int n = 0; n < LANES; n++) begin
        skew_step[n] = 5.0;
      end
      core_reset_round(what, round % 2 == 0, 0.0, 1'b0, 1'b1);
      program_lanes();
      wait_all_started(round + 1, what);
      check_common_start(what);
      for (int n = 0; n < LANES; n++) begin
        check_latency(n, what);
      end
      allow_all_restarts(1'b0);
    end
    wait_bursts(1, "align end");
    for (int n = 0; n < LANES; n++) begin
      if (starts[n] != 11) begin
        error($sformatf("carrier %0d started %0d times in 10 resets", n, starts[n]));
      end
    end
  endtask

  // The core reset of the bring-up finds one enabled lane silent, its
  // receiver sending nothing. No lane is released at the two release points
  // after the reset, while the coefficients of the others are written.
  // Clearing the lane's LANE_ENABLE bit releases the others together at the
  // next one, and the lane joins alone once it is enabled again and its
  // stream returns.
  task automatic align_with_silent_lane(int lane);
    logic [31:0] status;
    logic [7:0] others;
    logic [7:0] ready;
    logic [7:0] released;
    longint observed;
    real cleared;
    real due;
    int target [LANES];

    others = used_mask() & ~(8'h1 << lane);
    ready = '0;
    released = '0;
    observed = 0;
    due = rewound + real'(3 * MULTIBLOCK_CYCLES + release_target) * period_ns;

    // clear the bit 64 cycles after the release point before the expected
    // one, because the last poll and the write after it take up to 70 cycles
    cleared = due - real'(MULTIBLOCK_CYCLES - 64) * period_ns;
    while ($realtime < cleared) begin
      reg_read(REG_ALIGN_STATUS, status);
      ready |= status[7:0];
      released |= status[15:8];
      observed++;
      write_pending_until($realtime + 24.0 * period_ns);
    end
    if (ready != others || released != 8'h0) begin
      error($sformatf("lanes %08b were ready and %08b released with lane %0d silent, expected %08b ready and none released",
                      ready, released, lane, others));
    end
    note($sformatf("align with lane %0d silent: %0d reads of ALIGN_STATUS over %0.1f ns after the core reset, lanes %08b ready",
                   lane, observed, $realtime - reset_end, ready));
    foreach (target[n]) begin
      if (starts[n] != 0) begin
        error($sformatf("carrier %0d started while enabled lane %0d was silent", n, lane));
      end
      target[n] = n == lane ? 0 : 1;
    end

    set_lane_enable(others);
    note($sformatf("align with lane %0d silent: its bit cleared %0.0f cycles before the release point", lane,
                   (due - $realtime) / period_ns));
    program_after_rewind();
    finish_coefficients();

    // the silent lane's coefficients are written while the others start
    fork
      write_pending();
    join_none
    wait_starts(target, "align without the silent lane");
    check_common_start("align start without the silent lane", others);
    baseline_latency = latency(first_used());

    // the cleared bit takes effect at the first release point after its write
    if (release_m[first_used()] != case_first_m + 3) begin
      error($sformatf("the other lanes were released from multiblock %0d, not %0d after lane %0d's bit was cleared",
                      release_m[first_used()], case_first_m + 3, lane));
    end

    // enabled again while still silent, then its PHY lane starts
    set_lane_enable(used_mask());
    rewind(lane, ((lane_slot[lane] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK);
    wait_slot(lane, rewind_at[lane]);
    lane_silent[lane] = 1'b0;
    target[lane] = 1;
    wait_starts(target, "silent lane joins");
    check_latency(lane, "silent lane joins");
    for (int n = 0; n < LANES; n++) begin
      if (starts[n] != 1) begin
        error($sformatf("carrier %0d started %0d times, once expected after the silent lane joined", n, starts[n]));
      end
    end
  endtask

  task automatic run_reset_core();
    reg_write(REG_IRQ_ENABLE, 32'h0000_00A5);
    wait_all_started(1, "reset_core start");
    check_common_start("reset_core start");
    baseline_latency = latency(first_used());
    wait_bursts(1, "reset_core start");

    // long reset, asserted in the middle of a burst
    wait_valid(first_used());
    wait_ns(40.0 * period_ns + 0.37);
    core_reset_round("reset_core long reset", 1'b0, 0.0, 1'b1);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_00A5, "IRQ_ENABLE after core reset");
    reg_expect(REG_LANE_ENABLE, 32'(used_mask()), "LANE_ENABLE after core reset");
    lane_expect(2, LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN after core reset");
    lane_expect(5, LANE_CTRL, 32'h0, "LANE_CTRL after core reset");
    lane_expect(5, TAU_INIT, 32'h0, "TAU_INIT after core reset");
    program_lanes();
    wait_all_started(2, "reset_core long reset");
    check_common_start("reset_core long reset");
    for (int n = 0; n < LANES; n++) begin
      check_latency(n, "reset_core long reset");
    end
    allow_all_restarts(1'b0);
    wait_bursts(1, "reset_core long reset");

    // 3 ns pulse while the rx side keeps writing
    core_reset_round("reset_core 3 ns pulse", 1'b0, 3.0, 1'b1);
    program_lanes();
    wait_all_started(3, "reset_core 3 ns pulse");
    check_common_start("reset_core 3 ns pulse");
    for (int n = 0; n < LANES; n++) begin
      check_latency(n, "reset_core 3 ns pulse");
    end
    allow_all_restarts(1'b0);
    wait_bursts(1, "reset_core 3 ns pulse");

    core_reset_with_stopped_clock(2);

    // a rewind while running leaves a CRC error
    for (int n = 0; n < LANES; n++) begin
      expect_events(n, '0, 6'b011101);
    end
  endtask

  // Core reset while one lane's rx_clk is stopped for six whole multiblocks.
  // The lane's core side cannot finish the reset handshake, so it answers
  // SLVERR and is never ready, and no lane is released until its clock runs.
  // Its coefficients are kept and the other lanes answer normally.
  task automatic core_reset_with_stopped_clock(int lane);
    int other;
    int start_count [LANES];
    logic [31:0] data;
    logic [1:0] response;
    logic [7:0] ready;
    logic [7:0] released;

    other = lane == first_used() ? 5 : first_used();
    rx_stop_from[lane] = lane_slot[lane] + 2;
    rx_stop_until[lane] = rx_stop_from[lane] + 6 * BLOCKS_PER_MULTIBLOCK;
    wait_slot(lane, rx_stop_from[lane]);
    foreach (start_count[n]) begin
      start_count[n] = starts[n];
    end
    core_reset_round("reset_core with a stopped rx clock", 1'b0, 0.0, 1'b1);
    wait_ns(60.0 * period_ns);

    axi_read(lane_address(lane, LANE_CTRL), data, response);
    if (response !== SLVERR || data !== 32'h0) begin
      error($sformatf("lane %0d with rx_clk stopped: LANE_CTRL reads %08h with response %b", lane, data, response));
    end
    axi_write(lane_address(lane, COEF_BASE + 16'h00C), 32'h0505, response);
    if (response !== SLVERR) begin
      error($sformatf("lane %0d with rx_clk stopped: COEF write gives response %b", lane, response));
    end
    axi_read(lane_address(other, LOOP_GAIN), data, response);
    if (response !== OKAY || data !== LOOP_GAIN_RESET) begin
      error($sformatf("lane %0d while lane %0d has no rx_clk: LOOP_GAIN reads %08h with response %b", other, lane,
                      data, response));
    end
    program_lanes_except(lane);
    wait_ns(real'(MULTIBLOCK_CYCLES) * period_ns);
    align_status_over_multiblock(ready, released);
    if ((ready & used_mask()) != (used_mask() & ~(8'h1 << lane)) || released != 8'h0) begin
      error($sformatf("lanes %08b were ready and %08b released while lane %0d had no rx_clk", ready, released, lane));
    end
    if (lane_slot[lane] >= rx_stop_until[lane]) begin
      error($sformatf("rx%0d_clk ran again before the lane was checked", lane));
    end
    foreach (start_count[n]) begin
      if (starts[n] != start_count[n]) begin
        error($sformatf("carrier %0d started while lane %0d had no rx_clk", n, lane));
      end
    end

    wait_slot(lane, rx_stop_until[lane]);
    wait_ns(60.0 * period_ns);
    lane_expect(lane, LANE_CTRL, 32'h0, "LANE_CTRL once rx_clk runs");
    lane_expect(lane, COEF_BASE + 16'h00C, coefficients[lane][3], "COEF[3] after a write while rx_clk was stopped");
    program_lanes();
    foreach (start_count[n]) begin
      start_count[n]++;
    end
    wait_starts(start_count, "reset_core with a stopped rx clock");
    check_common_start("reset_core with a stopped rx clock");
    for (int n = 0; n < LANES; n++) begin
      check_latency(n, "reset_core with a stopped rx clock");
    end
    allow_all_restarts(1'b0);
    wait_bursts(1, "reset_core with a stopped rx clock");
  endtask

  // a lane waiting for its release shows lane_ready only while its buffer
  // still holds the newest multiblock start, so ready is gathered over a
  // whole multiblock
  task automatic align_status_over_multiblock(output logic [7:0] ready, output logic [7:0] released);
    logic [31:0] status;
    real limit;

    ready = '0;
    released = '0;
    limit = $realtime + real'(MULTIBLOCK_CYCLES) * period_ns;
    while ($realtime < limit) begin
      reg_read(REG_ALIGN_STATUS, status);
      ready |= status[7:0];
      released |= status[15:8];
      wait_ns(16.0 * period_ns);
    end
  endtask

  task automatic program_lanes_except(int lane);
    bit kept;

    kept = lane_used[lane];
    lane_used[lane] = 1'b0;
    program_lanes();
    lane_used[lane] = kept;
  endtask

  task automatic run_reset_rx();
    int order [$];
    int target [LANES];
    logic [31:0] data;
    logic [1:0] response;

    wait_all_started(1, "reset_rx start");
    check_common_start("reset_rx start");
    baseline_latency = latency(first_used());
    wait_bursts(1, "reset_rx start");

    for (int n = 0; n < LANES; n++) begin
      order.push_back(n);
    end
    order.shuffle();
    foreach (order[i]) begin
      int lane;

      lane = order[i];
      if (i == 0) begin
        wait_valid(lane);
        wait_ns(30.0 * period_ns + 0.41);
      end else begin
        wait_ns(real'($urandom_range(60, 160)) * period_ns + real'($urandom_range(999)) / 1000.0);
      end
      allow_restart[lane] = 1'b1;
      rx_rst_n[lane] = 1'b0;
      rewind(lane, ((lane_slot[lane] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK);
      wait_ns(30.0 * period_ns);
      axi_read(lane_address(lane, LANE_CTRL), data, response);
      if (response !== SLVERR || data !== 32'h0) begin
        error($sformatf("lane %0d in rx reset: LANE_CTRL reads %08h with response %b", lane, data, response));
      end
      wait_ns(real'($urandom_range(0, 60)) + real'($urandom_range(999)) / 1000.0);
      rx_rst_n[lane] = 1'b1;

      axi_read(lane_address(lane, TAU_INIT), data, response);
      if (!(response === OKAY && data === lane_settings[lane][2] || response === SLVERR && data === 32'h0)) begin
        error($sformatf("first access after rx%0d reset: TAU_INIT reads %08h with response %b", lane, data, response));
      end
      reg_expect(REG_ID, ID_VALUE, "ID after an rx reset");
    end

    foreach (target[n]) begin
      target[n] = 2;
    end
    wait_starts(target, "reset_rx rejoin");
    for (int n = 0; n < LANES; n++) begin
      check_latency(n, $sformatf("reset_rx rejoin of lane %0d", n));
      lane_expect(n, TAU_INIT, lane_settings[n][2], "TAU_INIT after its rx reset");
      lane_expect(n, LOOP_GAIN, lane_settings[n][1], "LOOP_GAIN after its rx reset");
    end
    allow_all_restarts(1'b0);
    wait_bursts(1, "reset_rx end");
    for (int n = 0; n < LANES; n++) begin
      if (starts[n] != 2) begin
        error($sformatf("carrier %0d started %0d times for one rx reset", n, starts[n]));
      end
    end

    slip_against_rx_reset(0);
  endtask

  // A restart that begins in the cycle of a loop update discards the update,
  // so its slip is neither counted nor an event, and one a cycle later finds
  // the slip counted. TAU_INIT at the positive limit with gains too small to
  // move tau gives one slip of 95 samples at the third update after the loop
  // is enabled again or the lane rejoins. The update's cycle after the burst
  // that shows the slip is not specified, so the rx resets start 0, 1 and 2
  // cycles after that burst and must find the slip discarded first and
  // counted last.
  localparam int SLIP_TRIALS = 3;

  task automatic slip_against_rx_reset(int lane);
    real home_skew;
    logic [31:0] last_count;
    logic [31:0] count;
    logic [31:0] events;
    bit counted [SLIP_TRIALS];
    logic [7:0] taken;
    string outcomes;

    home_skew = skew_target[lane];
    skip_from[lane] = cycle;
    skip_until[lane] = 64'h7fff_ffff_ffff_ffff;
    lane_write(lane, LANE_CTRL, 32'h0);
    lane_write(lane, LOOP_GAIN, 32'h0000_1F1F);
    lane_write(lane, TAU_INIT, 32'h0000_3FFF);
    lane_write(lane, LANE_CTRL, 32'h1);
    lane_read(lane, SLIP_COUNT, last_count);
    lane_write(lane, LANE_EVENTS, 32'h1 << EVENT_SLIP);
    allow_restart[lane] = 1'b1;

    for (int trial = 0; trial < SLIP_TRIALS; trial++) begin
      int seen;
      real limit;
      real burst_end;
      real rise;
      longint slot;

      // burst before the slipped block
      seen = slips_95[lane];
      limit = $realtime + 6000.0 * period_ns;
      while (slips_95[lane] == seen && $realtime < limit) begin
        @(negedge core_clk);
      end
      if (slips_95[lane] == seen) begin
        error($sformatf("lane %0d shows no slip of 95 samples in trial %0d", lane, trial));
        return;
      end
      burst_end = $realtime + real'(SAMPLES_PER_BLOCK) * period_ns;

      // rx edge on the planned cycle
      rise = burst_end + real'(trial) * period_ns;
      slot = longint'((rise - home_skew) / slot_ns());
      skew_target[lane] = rise - real'(slot) * slot_ns();
      while (lane_slot[lane] < slot - 1) begin
        @(negedge rx_clk[lane]);
      end
      rx_rst_n[lane] = 1'b0;
      @(posedge rx_clk[lane]);
      if ($realtime < rise - 0.01 || $realtime > rise + 0.01) begin
        error($sformatf("lane %0d trial %0d: the rx edge planned at %0.3f ns came at %0.3f ns", lane, trial, rise,
                        $realtime));
      end
      rewind(lane, ((lane_slot[lane] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK);
      wait_ns(30.0 * period_ns);
      rx_rst_n[lane] = 1'b1;
      skew_target[lane] = home_skew;

      lane_read(lane, SLIP_COUNT, count);
      lane_read(lane, LANE_EVENTS, events);
      taken = count[15:8] - last_count[15:8];
      note($sformatf("lane %0d trial %0d: rx edge %0d cycles after the burst, SLIP_COUNT %04h, LANE_EVENTS %02h",
                     lane, trial, trial, count[15:0], events[5:0]));
      if (count[7:0] != last_count[7:0]) begin
        error($sformatf("lane %0d trial %0d: SLIP_COUNT went from %04h to %04h, but every slip reads 95 samples", lane,
                        trial, last_count[15:0], count[15:0]));
      end
      if (taken > 1) begin
        error($sformatf("lane %0d trial %0d: SLIP_COUNT went from %04h to %04h for one slip", lane, trial,
                        last_count[15:0], count[15:0]));
      end
      if (events[EVENT_SLIP] != (count[15:0] != last_count[15:0])) begin
        error($sformatf("lane %0d trial %0d: LANE_EVENTS is %06b while SLIP_COUNT went from %04h to %04h", lane, trial,
                        events[5:0], last_count[15:0], count[15:0]));
      end
      counted[trial] = taken == 1;
      outcomes = {outcomes, trial == 0 ? "" : ", ", counted[trial] ? "counted" : "discarded"};
      last_count = count;
      lane_write(lane, LANE_EVENTS, 32'h1 << EVENT_SLIP);
    end

    if (counted[0] || !counted[SLIP_TRIALS - 1]) begin
      error($sformatf("lane %0d: the slip in trials 0 to %0d was %s, expected discarded in the first and counted in the last",
                      lane, SLIP_TRIALS - 1, outcomes));
    end
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] response;

    reg_write(REG_IRQ_ENABLE, 32'h0000_0081);
    wait_all_started(1, "reset_axi start");
    wait_bursts(1, "reset_axi start");

    // an AXI reset enables every lane again, so idle lanes may be released
    for (int n = 0; n < LANES; n++) begin
      allow_restart[n] = !lane_used[n];
    end

    // write response left waiting, then reset
    axi_write_begin(REG_IRQ_ENABLE, 32'h0000_0042);
    u_axi.wait_cycles(3);
    u_axi.drive_point();
    s_axi_aresetn = 1'b0;
    u_axi.drop_all();
    u_axi.wait_cycles(20);
    u_axi.drive_point();
    s_axi_aresetn = 1'b1;
    axi_read(REG_ID, data, response);
    if (response !== OKAY || data !== ID_VALUE) begin
      error($sformatf("first access after AXI reset: ID reads %08h with response %b", data, response));
    end
    reg_expect(REG_RELEASE_COUNT, 32'h40, "RELEASE_COUNT after AXI reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after AXI reset");
    reg_expect(REG_LANE_ENABLE, 32'hFF, "LANE_ENABLE after AXI reset");
    reg_write(REG_LANE_ENABLE, 32'(used_mask()));
    reg_write(REG_RELEASE_COUNT, RELEASE_POINT);

    // lane read in flight, then reset
    axi_read_begin(lane_address(3, LOOP_GAIN));
    u_axi.wait_cycles(1);
    u_axi.drive_point();
    s_axi_aresetn = 1'b0;
    u_axi.drop_all();
    wait_ns(real'($urandom_range(10, 60)) + 0.29);
    u_axi.drive_point();
    s_axi_aresetn = 1'b1;
    axi_write(REG_IRQ_ENABLE, 32'h0000_0003, response);
    if (response !== OKAY) begin
      error($sformatf("first access after AXI reset: write response %b", response));
    end
    reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written after AXI reset");

    // requests held valid through a reset are not taken
    u_axi.drive_point();
    s_axi_aresetn = 1'b0;
    u_axi.offer_all(REG_IRQ_ENABLE, 32'h0000_005A, REG_ID);
    u_axi.wait_cycles(10);
    u_axi.drive_point();
    u_axi.drop_all();
    u_axi.drive_point();
    s_axi_aresetn = 1'b1;
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write held through AXI reset");
    reg_write(REG_LANE_ENABLE, 32'(used_mask()));
    reg_write(REG_RELEASE_COUNT, RELEASE_POINT);
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n]) begin
        lane_expect(n, LOOP_GAIN, lane_settings[n][1], "LOOP_GAIN after AXI reset");
        lane_expect(n, TAU_INIT, lane_settings[n][2], "TAU_INIT after AXI reset");
      end
    end
    if (irq !== 1'b0) begin
      error("irq is high with no lane event");
    end
    check_first_write_after_reset();
    wait_bursts(1, "reset_axi end");
    for (int n = 0; n < LANES; n++) begin
      expect_events(n, '0, 6'b011111);
      if (lane_used[n] && starts[n] != 1) begin
        error($sformatf("carrier %0d started %0d times across AXI resets", n, starts[n]));
      end
    end
  endtask

  // A write offered in the first or the second ctl cycle after
  // s_axi_aresetn rises is taken on the same edge, the first one after the
  // synchronizer has released the slave. The slave holds no handshake state
  // from the cycles in which its reset was still being synchronized.
  task automatic check_first_write_after_reset();
    int edges [2];
    logic [1:0] response;

    for (int lead = 0; lead < 2; lead++) begin
      u_axi.drive_point();
      s_axi_aresetn = 1'b0;
      u_axi.wait_cycles(4);
      u_axi.drive_point();
      s_axi_aresetn = 1'b1;
      u_axi.post(AXI_WRITE_COUNTED, REG_IRQ_ENABLE, 32'h0000_0030 + 32'(lead), '0, lead);
      edges[lead] = u_axi.accept_edges;
      response = u_axi.response;
      if (response !== OKAY) begin
        error($sformatf("write offered %0d ctl cycles after an AXI reset: response %b", lead, response));
      end
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0030 + 32'(lead), "IRQ_ENABLE written just after an AXI reset");
    end
    if (edges[0] != edges[1]) begin
      error($sformatf("writes offered 0 and 1 ctl cycles after an AXI reset are taken %0d and %0d edges after it",
                      edges[0], edges[1]));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_LANE_ENABLE, 32'(used_mask()));
    reg_write(REG_RELEASE_COUNT, RELEASE_POINT);
  endtask

  function automatic int lane_multiblock(int lane);
    return int'((lane_slot[lane] - lane_origin[lane]) / BLOCKS_PER_MULTIBLOCK);
  endfunction

  // CRC failures that a lane must have counted by a read: those checked from
  // the receiver's first multiblock on, outside a lock gap, and not too close
  // to the read
  function automatic void crc_expectation(int lane, int gap_start, real read_time, output int sure, output int maybe);
    sure = 0;
    maybe = 0;
    foreach (crc_fail_time[lane][m]) begin
      if (m >= case_info[6] && !(m >= gap_start && m <= gap_start + 2)) begin
        if (crc_fail_time[lane][m] < read_time - 300.0 * period_ns) begin
          sure++;
        end else if (crc_fail_time[lane][m] <= read_time) begin
          maybe++;
        end
      end
    end
  endfunction

  function automatic bit crc_failed_since(int lane, real since);
    foreach (crc_fail_time[lane][m]) begin
      if (crc_fail_time[lane][m] >= since) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int first_broken_pattern(int lane);
    foreach (broken_pattern[lane][m]) begin
      if (m >= case_info[6]) begin
        return m;
      end
    end
    return -10;
  endfunction

  function automatic bit header_errors_while_locked(int lane);
    foreach (invalid_header_blocks[lane][k]) begin
      if (invalid_header_blocks[lane][k] >= case_info[6] * BLOCKS_PER_MULTIBLOCK) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the errors case carries its own faults: invalid headers below the unlock
  // threshold, flipped payload bits, and a broken end-of-multiblock pattern
  // on some lanes, which then lose lock and rejoin. The bench adds two CRC
  // errors on a quiet lane, by inverting the sync bit of CRC bit 11, to
  // drive the interrupt.
  task automatic run_link_errors();
    int crc_lane;
    int gap [LANES];
    int first_m;
    int sure;
    int maybe;
    int header_lanes;
    int gap_lanes;
    int target [LANES];
    logic [31:0] data;
    logic [31:0] status;
    real cleared;
    real limit;
    bit rejoined;

    crc_lane = -1;
    header_lanes = 0;
    gap_lanes = 0;
    for (int n = 0; n < LANES; n++) begin
      gap[n] = first_broken_pattern(n);
      allow_restart[n] = lane_used[n] && gap[n] >= 0;
      gap_lanes += lane_used[n] && gap[n] >= 0;
      header_lanes += lane_used[n] && header_errors_while_locked(n);
      if (lane_used[n] && gap[n] < 0 && crc_lane < 0) begin
        crc_lane = n;
      end
    end
    if (gap_lanes == 0 || header_lanes == 0 || crc_lane < 0) begin
      error($sformatf("the case must break lock on some lanes and not others, and hold sync-header errors (%0d, %0d)",
                      gap_lanes, header_lanes));
      return;
    end

    foreach (target[n]) begin
      target[n] = 1;
    end
    wait_starts(target, "link_errors start");
    baseline_latency = latency(crc_lane);

    // lanes that lose lock rejoin after it
    limit = $realtime + 8000.0 * period_ns;
    do begin
      @(posedge core_clk);
      rejoined = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        rejoined &= !allow_restart[n] || release_m[n] > gap[n] && burst_first[n] + 100 < cycle;
      end
    end while (!rejoined && $realtime < limit);
    for (int n = 0; n < LANES; n++) begin
      if (allow_restart[n] && release_m[n] <= gap[n]) begin
        error($sformatf("carrier %0d has not rejoined after losing lock in multiblock %0d", n, gap[n]));
      end
      if (lane_used[n]) begin
        check_latency(n, $sformatf("link_errors lane %0d", n));
        allow_restart[n] = 1'b0;
      end
    end

    first_m = lane_multiblock(crc_lane) + 2;
    lane_write(crc_lane, LANE_EVENTS, 32'h3F);
    lane_write(crc_lane, LANE_IRQ_ENABLE, 32'h1 << EVENT_CRC);
    reg_write(REG_IRQ_ENABLE, 32'h1 << crc_lane);
    cleared = $realtime;
    u_axi.wait_cycles(4);
    if (irq !== 1'b0 && !crc_failed_since(crc_lane, cleared - 300.0 * period_ns)) begin
      error("irq is high before any CRC error");
    end
    for (int e = 0; e < 2; e++) begin
      sync_flip[crc_lane][(first_m + 2 * e) * BLOCKS_PER_MULTIBLOCK] = 1'b1;
    end

    wait_slot(crc_lane, lane_origin[crc_lane] + (first_m + 3) * BLOCKS_PER_MULTIBLOCK);
    wait_ns(300.0 * period_ns);
    if (irq !== 1'b1) begin
      error("irq is low after a CRC error with its interrupts enabled");
    end
    reg_read(REG_IRQ_STATUS, status);
    if (!status[crc_lane]) begin
      error($sformatf("IRQ_STATUS %02h lacks lane %0d after its CRC error", status[7:0], crc_lane));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    u_axi.wait_cycles(4);
    if (irq !== 1'b0) begin
      error("irq stays high with IRQ_ENABLE cleared");
    end
    reg_write(REG_IRQ_ENABLE, 32'h1 << crc_lane);
    u_axi.wait_cycles(4);
    if (irq !== 1'b1) begin
      error("irq stays low with IRQ_ENABLE set again");
    end
    lane_write(crc_lane, LANE_EVENTS, 32'h1 << EVENT_CRC);
    cleared = $realtime;
    u_axi.wait_cycles(8);
    if (irq !== 1'b0 && !crc_failed_since(crc_lane, cleared - 300.0 * period_ns)) begin
      error("irq stays high after its LANE_EVENTS bit was cleared");
    end
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after LANE_EVENTS was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_bursts(1, "link_errors end");

    for (int n = 0; n < LANES; n++) begin
      logic [5:0] must_set;
      logic [5:0] must_clear;

      if (!lane_used[n]) begin
        continue;
      end
      lane_read(n, CRC_ERRORS, data);
      crc_expectation(n, gap[n], $realtime, sure, maybe);
      if (data[15:0] < 16'(sure) || data[15:0] > 16'(sure + maybe)) begin
        error($sformatf("lane %0d CRC_ERRORS is %0d, expected %0d to %0d", n, data[15:0], sure, sure + maybe));
      end
      if (n != crc_lane && sure + maybe < case_crc_errors) begin
        error($sformatf("lane %0d: the bench finds %0d CRC errors in the case, info.hex gives %0d", n, sure + maybe,
                        case_crc_errors));
      end

      must_set = '0;
      must_clear = 6'b011111;
      must_set[EVENT_SYNC_HEADER] = n != crc_lane && header_errors_while_locked(n);
      must_clear[EVENT_SYNC_HEADER] = n != crc_lane && !header_errors_while_locked(n);
      must_set[EVENT_CRC] = n != crc_lane && sure > 0;
      must_clear[EVENT_CRC] = n != crc_lane && sure + maybe == 0;
      if (gap[n] >= 0) begin
        must_set[EVENT_LOCK_LOST] = 1'b1;
        must_clear[EVENT_OVERFLOW] = 1'b0;
        must_clear[EVENT_UNDERFLOW] = 1'b0;
      end
      expect_events(n, must_set, must_clear & ~must_set);

      lane_read(n, LANE_STATUS, status);
      if (status[1:0] != 2'b11 || !status[3]) begin
        error($sformatf("lane %0d LANE_STATUS is %04b while running", n, status[3:0]));
      end
    end

    // CRC_ERRORS clears on any write
    lane_write(crc_lane, CRC_ERRORS, 32'h1234);
    lane_read(crc_lane, CRC_ERRORS, data);
    if (data[15:0] > 1) begin
      error($sformatf("lane %0d CRC_ERRORS reads %0d after a write", crc_lane, data[15:0]));
    end

    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n] && gap[n] >= 0) begin
        check_header_unlock(crc_lane, n, gap[n] + 1);
        break;
      end
    end
  endtask

  // block lock lost to invalid headers. Eight in every multiblock put exactly
  // 16 in any 64 consecutive blocks, so a window reaches 16 whatever its
  // phase. They go on the command positions and CRC bit 11 of the first four
  // multiblocks of the case, which the lane replays, so that it locks again
  // before the invalid headers of the case itself and rejoins within the
  // expected files. The other lane replays its stream from after its broken
  // pattern.
  //
  // One more invalid header at position 28 of multiblock 3 makes block lock
  // return at position 29, inside the end-of-multiblock pattern. Sync bits
  // from before the lock must not complete it, so the first pattern counts a
  // multiblock later and the lane rejoins from multiblock 8, not 7.
  task automatic check_header_unlock(int lane, int other, int other_from);
    int positions [8] = '{0, 16, 17, 18, 20, 21, 22, 24};
    longint boundary;
    longint other_boundary;
    longint settled;
    logic [31:0] status;
    logic [1:0] response;
    bit unlocked;
    int other_starts;
    int last_invalid;
    int first_locked;
    int pattern_end;
    int rejoin_m;

    // the other lane runs on unchecked
    other_starts = starts[other];
    skip_from[other] = cycle;
    skip_until[other] = 64'h7fff_ffff_ffff_ffff;
    other_boundary = ((lane_slot[other] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK;
    rewind_to[other] = other_from;
    rewind_at[other] = other_boundary;

    lane_read(lane, LANE_STATUS, status);
    if (status[1:0] != 2'b11) begin
      error($sformatf("lane %0d LANE_STATUS is %04b before the invalid headers", lane, status[3:0]));
    end
    lane_write(lane, LANE_EVENTS, 32'h3F);

    for (int m = 0; m < 4; m++) begin
      foreach (positions[p]) begin
        header_invalid[lane][m * BLOCKS_PER_MULTIBLOCK + positions[p]] = 1'b1;
      end
    end
    last_invalid = 3 * BLOCKS_PER_MULTIBLOCK + 28;
    header_invalid[lane][last_invalid] = 1'b1;
    first_locked = last_invalid + 65;
    pattern_end = (first_locked + 4) / BLOCKS_PER_MULTIBLOCK * BLOCKS_PER_MULTIBLOCK + BLOCKS_PER_MULTIBLOCK - 1;
    rejoin_m = (pattern_end + BLOCKS_PER_MULTIBLOCK + 1) / BLOCKS_PER_MULTIBLOCK;
    allow_restart[lane] = 1'b1;
    boundary = ((lane_slot[lane] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK;
    rewind_to[lane] = 0;
    rewind_at[lane] = boundary;
    wait_slot(lane, boundary);

    // the 16th invalid header is block 56, and the 64 valid headers that
    // bring block lock back end just before the first locked block
    unlocked = 1'b0;
    while (lane_slot[lane] < boundary + first_locked - 1) begin
      axi_read(lane_address(lane, LANE_STATUS), status, response);
      if (response === OKAY && !status[0]) begin
        if (!unlocked && lane_slot[lane] < boundary + 56) begin
          error($sformatf("lane %0d lost block lock after fewer than 16 invalid headers", lane));
        end
        unlocked = 1'b1;
      end
      if (response === OKAY && status[0] && unlocked && lane_slot[lane] < boundary + first_locked - 1) begin
        error($sformatf("lane %0d regained block lock %0d blocks after its last invalid header", lane,
                        lane_slot[lane] - boundary - last_invalid));
        break;
      end
    end
    if (!unlocked) begin
      error($sformatf("lane %0d kept block lock through 16 invalid headers in every 64 blocks", lane));
    end
    wait_slot(lane, boundary + 6 * BLOCKS_PER_MULTIBLOCK);
    settled = cycle;

    await_rejoin(lane, settled, "rejoin after invalid headers");
    if (starts[lane] >= 2) begin
      note($sformatf("lane %0d rejoined from multiblock %0d after losing block lock", lane, release_m[lane]));
    end
    if (release_m[lane] != rejoin_m) begin
      error($sformatf("lane %0d rejoined from multiblock %0d after block lock returned at block %0d, expected %0d",
                      lane, release_m[lane], first_locked, rejoin_m));
    end
    expect_events(lane, 6'b000001, 6'b000000);
    lane_read(lane, LANE_STATUS, status);
    if (status[1:0] != 2'b11 || !status[3]) begin
      error($sformatf("lane %0d LANE_STATUS is %04b after it rejoined", lane, status[3:0]));
    end
    check_event_aliases(lane);
    if (starts[other] != other_starts) begin
      error($sformatf("carrier %0d started again while lane %0d lost block lock", other, lane));
    end
  endtask

  // unmapped words one address bit away from LANE_EVENTS read 0 while it
  // holds an event
  task automatic check_event_aliases(int lane);
    logic [15:0] offsets [4] = '{16'h030, 16'h050, 16'h090, 16'h110};
    logic [31:0] data;
    logic [1:0] response;

    foreach (offsets[i]) begin
      axi_read(lane_address(lane, offsets[i]), data, response);
      if (response !== OKAY || data !== 32'h0) begin
        error($sformatf("lane %0d unmapped offset %03h reads %08h with response %b", lane, offsets[i], data, response));
      end
    end
  endtask

  // fault on one lane: its stream is rewound at the next boundary, so that
  // it rejoins within the case, then the fault is forced.
  task automatic disturb(int lane);
    longint boundary;

    allow_restart[lane] = 1'b1;
    boundary = ((lane_slot[lane] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK;
    rewind(lane, boundary);
    wait_slot(lane, boundary);
  endtask

  // the lane runs again after its fault, with the latency of the first start
  task automatic await_rejoin(int lane, longint settled, string what);
    real limit;

    limit = $realtime + 8000.0 * period_ns;
    while (!(starts[lane] >= 2 && burst_last[lane] > settled + 100 && burst_first[lane] + 100 < cycle)
           && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (!(starts[lane] >= 2 && burst_last[lane] > settled + 100)) begin
      error($sformatf("%s: carrier %0d has not rejoined", what, lane));
    end
    check_latency(lane, what);
    allow_restart[lane] = 1'b0;
  endtask

  task automatic run_buffer();
    int early;
    int late;
    longint overflow_settled;
    longint underflow_settled;

    wait_all_started(1, "buffer start");
    check_common_start("buffer start");
    baseline_latency = latency(first_used());
    wait_bursts(1, "buffer start");
    for (int n = 0; n < LANES; n++) begin
      expect_events(n, '0, 6'b011111);
    end

    early = first_used();
    late = first_used();
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n] && skew_now[n] < skew_now[early]) begin
        early = n;
      end
      if (lane_used[n] && skew_now[n] > skew_now[late]) begin
        late = n;
      end
    end

    // the earliest lane runs fast until its writer laps the reader, then
    // slows back to its own skew
    disturb(early);
    skew_step[early] = 2.0;
    skew_target[early] = skew_now[early] - 120.0;
    while (skew_now[early] != skew_target[early]) begin
      #(slot_ns());
    end
    skew_target[early] = skew_now[early] + 120.0;
    while (skew_now[early] != skew_target[early]) begin
      #(slot_ns());
    end
    overflow_settled = cycle;

    // the latest lane's clock stops for 150 ns, then catches up
    disturb(late);
    skew_step[late] = 3.0;
    hold_ns[late] = 150.0;
    while (hold_ns[late] != 0.0) begin
      #(1.0);
    end
    while (skew_now[late] != skew_target[late]) begin
      #(slot_ns());
    end
    underflow_settled = cycle;

    await_rejoin(early, overflow_settled, "buffer rejoin after overflow");
    await_rejoin(late, underflow_settled, "buffer rejoin after underflow");
    wait_bursts(1, "buffer end");

    for (int n = 0; n < LANES; n++) begin
      if (n == early) begin
        expect_events(n, 6'b001000, 6'b000001);
      end else if (n == late) begin
        expect_events(n, 6'b010000, 6'b000001);
      end else begin
        expect_events(n, '0, 6'b011111);
        if (lane_used[n] && starts[n] != 1) begin
          error($sformatf("carrier %0d restarted while lanes %0d and %0d were disturbed", n, early, late));
        end
      end
    end
  endtask

  task automatic check_register_resets();
    int probed [3] = '{0, 5, 7};

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_LANE_ENABLE, 32'hFF, "LANE_ENABLE");
    reg_expect(REG_RELEASE_COUNT, 32'h40, "RELEASE_COUNT");
    reg_expect(REG_ALIGN_STATUS, 32'h0, "ALIGN_STATUS");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    for (int n = 0; n < LANES; n++) begin
      lane_expect(n, LANE_CTRL, 32'h0, "LANE_CTRL");
      lane_expect(n, LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN");
      lane_expect(n, TAU_INIT, 32'h0, "TAU_INIT");
      lane_expect(n, LANE_STATUS, 32'h0, "LANE_STATUS");
      lane_expect(n, LANE_EVENTS, 32'h0, "LANE_EVENTS");
      lane_expect(n, LANE_IRQ_ENABLE, 32'h0, "LANE_IRQ_ENABLE");
      lane_expect(n, CRC_ERRORS, 32'h0, "CRC_ERRORS");
      lane_expect(n, TAU, 32'h0, "TAU");
      lane_expect(n, SLIP_COUNT, 32'h0, "SLIP_COUNT");
    end
    if (irq !== 1'b0) begin
      error("irq is not low after reset");
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_ALIGN_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_ALIGN_STATUS, 32'h0, "ALIGN_STATUS after a write");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write");
    for (int n = 0; n < LANES; n += 3) begin
      lane_write(n, LANE_STATUS, 32'hFFFF_FFFF);
      lane_write(n, TAU, 32'hFFFF_FFFF);
      lane_write(n, SLIP_COUNT, 32'hFFFF_FFFF);
      lane_write(n, LANE_EVENTS, 32'hFFFF_FFFF);
      lane_write(n, CRC_ERRORS, 32'hFFFF_FFFF);
      lane_expect(n, LANE_STATUS, 32'h0, "LANE_STATUS after a write");
      lane_expect(n, TAU, 32'h0, "TAU after a write");
      lane_expect(n, SLIP_COUNT, 32'h0, "SLIP_COUNT after a write");
      lane_expect(n, LANE_EVENTS, 32'h0, "LANE_EVENTS after writing ones");
      lane_expect(n, CRC_ERRORS, 32'h0, "CRC_ERRORS after a write");
    end

    // unused bits read as zero
    reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
    reg_write(REG_RELEASE_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_LANE_ENABLE, 32'hFF, "LANE_ENABLE written with ones");
    reg_expect(REG_RELEASE_COUNT, 32'hFF, "RELEASE_COUNT written with ones");
    reg_expect(REG_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE written with ones");
    if (irq !== 1'b0) begin
      error("irq is high with every interrupt enabled and no event");
    end
    foreach (probed[i]) begin
      int n;

      n = probed[i];
      lane_write(n, LANE_CTRL, 32'hFFFF_FFFF);
      lane_write(n, LOOP_GAIN, 32'hFFFF_FFFF);
      lane_write(n, TAU_INIT, 32'hFFFF_FFFF);
      lane_write(n, LANE_IRQ_ENABLE, 32'hFFFF_FFFF);
      lane_write(n, COEF_BASE + 16'(4 * n), 32'hFFFF_FFFF);
      lane_expect(n, LANE_CTRL, 32'h1, "LANE_CTRL written with ones");
      lane_expect(n, LOOP_GAIN, 32'h1F1F, "LOOP_GAIN written with ones");
      lane_expect(n, TAU_INIT, 32'h3FFFF, "TAU_INIT written with ones");
      lane_expect(n, LANE_IRQ_ENABLE, 32'h3F, "LANE_IRQ_ENABLE written with ones");
      lane_expect(n, COEF_BASE + 16'(4 * n), 32'hFFFF, "COEF written with ones");
      lane_write(n, LANE_CTRL, 32'h0);
      lane_write(n, LOOP_GAIN, LOOP_GAIN_RESET);
      lane_write(n, TAU_INIT, 32'h0);
      lane_write(n, LANE_IRQ_ENABLE, 32'h0);
      lane_expect(n, LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN");
    end

    // every write updates the whole register
    begin
      logic [1:0] response;

      axi_write(REG_LANE_ENABLE, 32'h0000_00A5, response, 4'h0);
      reg_expect(REG_LANE_ENABLE, 32'hA5, "LANE_ENABLE written with no strobes");
      axi_write(REG_RELEASE_COUNT, 32'h0000_0040, response, 4'h2);
      reg_expect(REG_RELEASE_COUNT, 32'h40, "RELEASE_COUNT written with one strobe");
    end
    reg_write(REG_LANE_ENABLE, 32'hFF);
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // writes outside the map must not reach a register that a partial
  // address decode would alias them to
  task automatic check_unmapped();
    logic [15:0] unmapped [] = '{16'h0018, 16'h00FC, 16'h0100, 16'h0104, 16'h0108, 16'h0114, 16'h0FFC, 16'h1024,
                                 16'h10FC, 16'h1100, 16'h1104, 16'h11FC, 16'h1600, 16'h1FFC, 16'h9000, 16'hA004,
                                 16'hFFFC};
    logic [31:0] data;
    logic [1:0] response;

    lane_write(0, COEF_BASE, 32'h1234);
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response !== OKAY || data !== 32'h0) begin
        error($sformatf("read of unmapped %04h: %08h with response %b", unmapped[i], data, response));
      end
      axi_write(unmapped[i], 32'h0000_0011, response);
      if (response !== OKAY) begin
        error($sformatf("write to unmapped %04h: response %b", unmapped[i], response));
      end
    end
    reg_expect(REG_ID, ID_VALUE, "ID after writes outside the map");
    reg_expect(REG_LANE_ENABLE, 32'hFF, "LANE_ENABLE after writes outside the map");
    reg_expect(REG_RELEASE_COUNT, 32'h40, "RELEASE_COUNT after writes outside the map");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes outside the map");
    lane_expect(0, LANE_CTRL, 32'h0, "LANE_CTRL after writes outside the map");
    lane_expect(0, LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN after writes outside the map");
    lane_expect(0, COEF_BASE, 32'h1234, "COEF[0] after writes outside the map");
    lane_expect(1, LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN after writes outside the map");
    lane_expect(7, LANE_CTRL, 32'h0, "LANE_CTRL after writes outside the map");
  endtask

  task automatic check_handshakes();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;

    axi_write_split(REG_IRQ_ENABLE, 32'h11, 3, response);
    reg_expect(REG_IRQ_ENABLE, 32'h11, "IRQ_ENABLE after address-first write");
    axi_write_split(REG_IRQ_ENABLE, 32'h22, -3, response);
    reg_expect(REG_IRQ_ENABLE, 32'h22, "IRQ_ENABLE after data-first write");
    axi_write_held(REG_IRQ_ENABLE, 32'h33, 5, REG_IRQ_ENABLE, response, data, read_response);
    if (response !== OKAY || read_response !== OKAY || data !== 32'h33) begin
      error($sformatf("held write response: %b, then read %08h with %b", response, data, read_response));
    end

    // read and write of one register offered together
    axi_write_and_read(REG_IRQ_ENABLE, 32'h44, REG_IRQ_ENABLE, response, data, read_response);
    if (response !== OKAY || read_response !== OKAY || data !== 32'h44) begin
      error($sformatf("write and read of IRQ_ENABLE together: read %08h, responses %b %b", data, response, read_response));
    end
    axi_write_and_read(lane_address(6, LANE_IRQ_ENABLE), 32'h15, lane_address(6, LANE_IRQ_ENABLE), response, data,
                         read_response);
    if (response !== OKAY || read_response !== OKAY || data !== 32'h15) begin
      error($sformatf("write and read of lane 6 LANE_IRQ_ENABLE together: read %08h, responses %b %b", data, response,
                      read_response));
    end
    axi_write_and_read(REG_IRQ_ENABLE, 32'h0, lane_address(6, LANE_IRQ_ENABLE), response, data, read_response);
    lane_write(6, LANE_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
  endtask

  // coefficients written while running. Blocks whose inverse pass starts
  // after the last write response, at most 262 cycles before their burst,
  // use only the new values, so all-zero coefficients give zero samples.
  task automatic check_coefficient_update(int lane);
    longint written;

    skip_from[lane] = cycle;
    skip_until[lane] = 64'h7fff_ffff_ffff_ffff;
    for (int k = 0; k < 128; k++) begin
      lane_write(lane, COEF_BASE + 16'(4 * k), 32'h0);
    end
    written = cycle;
    skip_until[lane] = written + 263;
    zero_from[lane] = written + 263;
    zero_until[lane] = 64'h7fff_ffff_ffff_ffff;

    // the input no longer matters, so the stream is rewound to last the run
    rewind(lane, ((lane_slot[lane] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK);
    wait_cycle(written + 263 + 2 * 384 + 100);
    if (zero_bursts[lane] < 2) begin
      error($sformatf("lane %0d: %0d bursts checked with zero coefficients", lane, zero_bursts[lane]));
    end
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] response;
    int lane;
    int target [LANES];

    wait_all_started(1, "axi start");
    baseline_latency = latency(first_used());
    reg_read(REG_ALIGN_STATUS, data);
    if (data[31:8] != {16'h0001, used_mask()}) begin
      error($sformatf("ALIGN_STATUS reads %08h while lanes %08b run", data, used_mask()));
    end

    // lane in reset answers SLVERR and keeps its registers
    lane = 5;
    allow_restart[lane] = 1'b1;
    rx_rst_n[lane] = 1'b0;
    wait_ns(100.0 * period_ns);
    axi_read(lane_address(lane, LOOP_GAIN), data, response);
    if (response !== SLVERR || data !== 32'h0) begin
      error($sformatf("lane %0d in reset: LOOP_GAIN reads %08h with response %b", lane, data, response));
    end
    axi_write(lane_address(lane, LOOP_GAIN), 32'h0505, response);
    if (response !== SLVERR) begin
      error($sformatf("lane %0d in reset: LOOP_GAIN write gives response %b", lane, response));
    end
    axi_write(lane_address(lane, COEF_BASE + 16'h00C), 32'h0505, response);
    if (response !== SLVERR) begin
      error($sformatf("lane %0d in reset: COEF write gives response %b", lane, response));
    end
    axi_read(lane_address(lane, COEF_BASE + 16'h00C), data, response);
    if (response !== SLVERR || data !== 32'h0) begin
      error($sformatf("lane %0d in reset: COEF[3] reads %08h with response %b", lane, data, response));
    end
    reg_expect(REG_ID, ID_VALUE, "ID while a lane is in reset");
    rewind(lane, ((lane_slot[lane] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK);
    rx_rst_n[lane] = 1'b1;
    lane_expect(lane, LOOP_GAIN, lane_settings[lane][1], "LOOP_GAIN after writes in reset");
    lane_expect(lane, COEF_BASE + 16'h00C, coefficients[lane][3], "COEF[3] after writes in reset");
    for (int n = 0; n < LANES; n++) begin
      target[n] = n == lane ? 2 : 0;
    end
    wait_starts(target, "axi rejoin");
    check_latency(lane, "axi rejoin after rx reset");
    allow_restart[lane] = 1'b0;
    wait_bursts(1, "axi rejoin");
    expect_events(lane, '0, 6'b011101);

    // lane 2 is there for the saturating stream, and its case ends before the run does
    skip_from[2] = cycle;
    skip_until[2] = 64'h7fff_ffff_ffff_ffff;
    check_coefficient_update(0);
  endtask

  // Core resets that end a few cycles after a SYSREF edge, with SYSREF every
  // four multiblocks, so that the count restarted by the reset reaches its
  // release points well before the next edge phases it. The carriers must
  // come back at the latency they had before, and a lane reset alone two
  // SYSREF edges later must rejoin at that latency too.
  task automatic run_release_sysref();
    int offsets [3] = '{7, 13, 19};
    int rises;
    int lane;
    int target [LANES];

    wait_all_started(1, "release_sysref start");
    check_common_start("release_sysref start");
    baseline_latency = latency(first_used());
    sysref_period = 4 * MULTIBLOCK_CYCLES;

    foreach (offsets[i]) begin
      string what;

      what = $sformatf("release_sysref reset ending %0d cycles after SYSREF", offsets[i]);
      core_reset_after_sysref(offsets[i]);
      rises = sysref_rises;
      program_lanes();
      wait_all_started(i + 2, what);
      check_common_start(what);
      for (int n = 0; n < LANES; n++) begin
        check_latency(n, what);
      end
      allow_all_restarts(1'b0);
    end

    while (sysref_rises < rises + 2) begin
      @(posedge core_clk);
    end
    lane = LANES - 1;
    allow_restart[lane] = 1'b1;
    rewind(lane, ((lane_slot[lane] + 4) / BLOCKS_PER_MULTIBLOCK + 1) * BLOCKS_PER_MULTIBLOCK);
    rx_rst_n[lane] = 1'b0;
    wait_ns(20.0 * period_ns);
    rx_rst_n[lane] = 1'b1;
    foreach (target[n]) begin
      target[n] = n == lane ? starts[n] + 1 : 0;
    end
    wait_starts(target, "release_sysref rejoin");
    check_latency(lane, "release_sysref rejoin after an rx reset");
    for (int n = 0; n < LANES; n++) begin
      if (lane_used[n] && n != lane && release_m[n] >= 0 && release_m[lane] >= 0 && latency(n) != latency(lane)) begin
        error($sformatf("release_sysref: carrier %0d rejoins %0d cycles after the boundary of its multiblock, carrier %0d runs %0d cycles after its own",
                        lane, latency(lane), n, latency(n)));
      end
    end
    note($sformatf("release_sysref: carrier %0d rejoined %0d cycles after the boundary of multiblock %0d, first start %0d",
                   lane, latency(lane), release_m[lane], baseline_latency));
    allow_restart[lane] = 1'b0;
  endtask

  // core_rst_n low for 30 cycles, rising d cycles after a SYSREF edge at the
  // pin. The streams are rewound at the last multiblock start before the
  // reset that is still ahead, so that the lanes release inside the case.
  task automatic core_reset_after_sysref(int d);
    longint sysref_edge;
    longint boundary;
    real reset_start;

    allow_all_restarts(1'b1);
    sysref_edge = next_sysref_cycle(cycle + 300);
    reset_start = cycle_time(sysref_edge + d - 30) + 0.3 * period_ns;
    boundary = longint'($floor((reset_start - used_skew(1'b1) - 10.0 * period_ns) / slot_ns())) / BLOCKS_PER_MULTIBLOCK
               * BLOCKS_PER_MULTIBLOCK;
    if (boundary <= latest_slot() + 2) begin
      boundary += BLOCKS_PER_MULTIBLOCK;
    end
    for (int n = 0; n < LANES; n++) begin
      rewind(n, boundary);
    end
    wait_ns(reset_start - $realtime);
    core_rst_n = 1'b0;
    wait_ns(30.0 * period_ns);
    core_rst_n = 1'b1;
    note($sformatf("release_sysref: core_rst_n rises %0.1f cycles after the SYSREF edge", ($realtime - sysref_rise_time) / period_ns));
  endtask

  // Release window. The lanes' multiblock starts reach their pins spread over
  // exactly WINDOW_SPREAD, the skew of the specification's window and one
  // rx_clk period of phase, and SYSREF marks the transmit boundaries, so a
  // count puts the release point a fixed time after the earliest lane's start.
  // While the coefficients are written, each count is probed through
  // ALIGN_STATUS after a core reset, coarsely and then one count at a time at
  // both edges. Every lane is moved to the skew that sets an edge before that
  // edge is probed, because with the lanes spread only the earliest and the
  // latest lane would reach one. Each edge must lie within one cycle of 24 and
  // 159 cycles after the multiblock starts reach the lanes' rx_clk edges. The
  // edge counts are then released for real, after a core
  // reset with every rx reset and new lane delays, and every carrier must
  // start on one cycle from one multiblock start. A count that fails this is
  // an error, and the next count inward is tried. After each common release,
  // of a probe or a trial, ALIGN_STATUS must show every lane that runs.
  localparam real WINDOW_SPREAD = 108.0;
  localparam int WINDOW_FIRST = 100;
  localparam int WINDOW_LAST = 228;
  localparam int WINDOW_NEEDED = 16;
  localparam int TAKEN_FIRST = 24;
  localparam int TAKEN_LAST = 159;
  localparam real RELOCK_NS = 1200.0;

  // a read can wait for a lane write in flight (up to 21 cycles) and takes up
  // to 18 itself, so only an answer more than 39 cycles after a release point
  // is sure to have been asked for after it
  localparam int STATUS_BOUND = 40;

  function automatic void spread_skews();
    int order [$];

    for (int n = 0; n < LANES; n++) begin
      order.push_back(n);
    end
    order.shuffle();
    foreach (order[i]) begin
      if (i == 0) begin
        skew_target[order[i]] = SKEW_BASE;
      end else if (i == 1) begin
        skew_target[order[i]] = SKEW_BASE + WINDOW_SPREAD;
      end else begin
        skew_target[order[i]] = SKEW_BASE + WINDOW_SPREAD * real'($urandom_range(1, 999)) / 1000.0;
      end
      skew_step[order[i]] = 4.0;
    end
  endfunction

  // first multiblock boundary whose earliest start reaches its pin after a time
  function automatic longint boundary_after(real earliest);
    longint slot;

    slot = longint'($ceil((earliest - SKEW_BASE) / slot_ns()));
    return (slot + BLOCKS_PER_MULTIBLOCK - 1) / BLOCKS_PER_MULTIBLOCK * BLOCKS_PER_MULTIBLOCK;
  endfunction

  // the rx_clk edge that takes the earliest lane's multiblock start
  function automatic real start_at_pin(longint boundary);
    return real'(boundary) * slot_ns() + SKEW_BASE;
  endfunction

  function automatic real sysref_at_pin(longint boundary);
    return cycle_time(boundary * 8);
  endfunction

  function automatic real window_latency(int count);
    return (sysref_at_pin(0) + real'(count) * period_ns - start_at_pin(0)) / period_ns;
  endfunction

  // cycles from a multiblock start at a skew to the release point of a count
  function automatic real release_after_start(int count, real skew);
    return (sysref_at_pin(0) + real'(count + 3) * period_ns - skew) / period_ns;
  endfunction

  task automatic settle_skews(real skew);
    foreach (skew_target[n]) begin
      skew_target[n] = skew;
    end
    write_pending_until($realtime + skew_settle_ns());
  endtask

  task automatic window_probe(int count, output logic [7:0] released);
    longint boundary;
    real start;
    real point;
    logic [31:0] status;

    boundary = boundary_after($realtime + 160.0 * period_ns);
    start = start_at_pin(boundary);
    point = sysref_at_pin(boundary) + real'(count) * period_ns;
    reg_write(REG_RELEASE_COUNT, 32'(count));
    write_pending_until(start - 140.0 * period_ns);
    wait_ns(start - 120.0 * period_ns - $realtime);
    pulse_core_reset(20.0 * period_ns);
    write_pending_until(point + real'(STATUS_BOUND) * period_ns);
    reg_read(REG_ALIGN_STATUS, status);
    released = status[15:8];

    // any lane shown means that the common release took place, and it starts
    // every enabled lane, so the count is taken as releasing and a lane
    // missing here is an error
    if (released != 8'h00 && released != lanes_enabled) begin
      error($sformatf("release_window: probe at RELEASE_COUNT %0d (%0.1f cycles): ALIGN_STATUS read %0.1f cycles after the common release shows lanes %08b released, and lanes %08b are missing",
                      count, window_latency(count), ($realtime - point) / period_ns, released, lanes_enabled & ~released));
      released = lanes_enabled;
    end
  endtask

  task automatic window_trial(int count, output bit released, output bit good);
    longint boundary;
    real point;
    real limit;
    int starts_before [LANES];
    int errors_before;
    int first;
    bit done;
    logic [7:0] started;
    logic [7:0] shown;
    logic [7:0] readings [$];
    real read_after [$];
    logic [31:0] status;

    allow_all_restarts(1'b1);
    spread_skews();
    reg_write(REG_RELEASE_COUNT, 32'(count));
    foreach (starts_before[n]) begin
      starts_before[n] = starts[n];
    end
    errors_before = errors;
    core_rst_n = 1'b0;
    foreach (rx_rst_n[n]) begin
      rx_rst_n[n] = 1'b0;
    end
    wait_ns(skew_settle_ns() > 30.0 * period_ns ? skew_settle_ns() : 30.0 * period_ns);
    checking = 1'b1;
    foreach (rx_rst_n[n]) begin
      rx_rst_n[n] = 1'b1;
    end
    boundary = boundary_after($realtime + RELOCK_NS * period_ns);
    for (int n = 0; n < LANES; n++) begin
      rewind(n, boundary - BLOCKS_PER_MULTIBLOCK);
    end
    wait_ns(start_at_pin(boundary) - 100.0 * period_ns - $realtime);
    core_rst_n = 1'b1;

    // the lanes may release at a later multiblock, if one relocked late, so
    // ALIGN_STATUS is read after each release point until it shows a lane
    point = sysref_at_pin(boundary) + real'(count) * period_ns;
    limit = point + real'(2 * MULTIBLOCK_CYCLES + RELEASE_TO_OUTPUT + 200) * period_ns;
    shown = 8'h00;
    fork
      begin
        program_lanes();
        do begin
          @(posedge core_clk);
          done = 1'b1;
          for (int n = 0; n < LANES; n++) begin
            started[n] = starts[n] > starts_before[n];
            if (!started[n] || bursts[n] < 1 || release_m[n] < 0 && !lost[n] && burst_first[n] + 100 > cycle) begin
              done = 1'b0;
            end
          end
        end while (!done && $realtime < limit);
      end
      for (int k = 0; k <= 2 && shown == 8'h00; k++) begin
        wait_ns(point + real'(k * MULTIBLOCK_CYCLES + STATUS_BOUND) * period_ns - $realtime);
        reg_read(REG_ALIGN_STATUS, status);
        shown = status[15:8];
        readings.push_back(shown);
        read_after.push_back(($realtime - point) / period_ns - real'(k * MULTIBLOCK_CYCLES));
      end
    join

    released = started != 8'h00;
    good = 1'b0;
    if (!released) begin
      note($sformatf("release_window: RELEASE_COUNT %0d released no carrier after the rx resets", count));
      return;
    end
    if (started != 8'hFF) begin
      error($sformatf("release_window: RELEASE_COUNT %0d (%0.1f cycles) started carriers %08b apart from the others", count,
                      window_latency(count), started));
      check_status_shown(count, point, started, readings, read_after);
      return;
    end
    good = errors == errors_before;
    first = release_m[0];
    for (int n = 0; n < LANES; n++) begin
      if (release_m[n] < 0 || release_m[n] != first || first_cycle[n] != first_cycle[0]) begin
        good = 1'b0;
      end
    end
    if (!good) begin
      string lanes;

      lanes = "";
      for (int n = 0; n < LANES; n++) begin
        lanes = {lanes, $sformatf(" %0d:%0d@%0d(%0.0f ns)", n, release_m[n], first_cycle[n], skew_target[n])};
      end
      error($sformatf("release_window: RELEASE_COUNT %0d (%0.1f cycles) does not start every carrier from one multiblock start on one cycle; lane:multiblock@cycle(skew), -1 where no multiblock start matches:%s",
                      count, window_latency(count), lanes));
    end
    check_status_shown(count, point, started, readings, read_after);
  endtask

  // each running carrier's lane in the status read after its own release point
  function automatic void check_status_shown(int count, real point, logic [7:0] started, logic [7:0] readings [$],
                                             real read_after [$]);
    logic [7:0] unshown [$];
    int k;

    foreach (readings[i]) begin
      unshown.push_back(8'h00);
    end
    for (int n = 0; n < LANES; n++) begin
      k = int'(((first_time[n] - point) / period_ns - real'(RELEASE_TO_OUTPUT)) / real'(MULTIBLOCK_CYCLES));
      if (lanes_enabled[n] && started[n] && k >= 0 && k < readings.size() && !readings[k][n]) begin
        unshown[k][n] = 1'b1;
      end
    end
    foreach (unshown[i]) begin
      if (unshown[i] != 8'h00) begin
        error($sformatf("release_window: release at RELEASE_COUNT %0d (%0.1f cycles): ALIGN_STATUS read %0.1f cycles after the release point shows lanes %08b released, and lanes %08b, whose carriers run from it, are missing",
                        count, window_latency(count), read_after[i], readings[i], unshown[i]));
      end
    end
  endfunction

  task automatic run_release_window();
    logic [7:0] released;
    int first;
    int last;
    int low;
    int high;
    int good_low;
    int good_high;
    real edge_low;
    real edge_high;
    bit trial_released;
    bit good;
    longint boundary;

    // coefficients are written in the waits of the probes
    sysref_phase = 0;
    spread_skews();
    set_lane_enable(8'h00);
    sysref_on = 1'b1;
    queue_coefficients();
    wait_locked();
    set_lane_enable(8'hFF);

    first = -1;
    last = -1;
    for (int count = WINDOW_FIRST; count <= WINDOW_LAST; count += 8) begin
      window_probe(count, released);
      if (released == 8'hFF) begin
        if (last >= 0 && last != count - 8) begin
          error($sformatf("release_window: the counts that release all lanes are not one range, %0d releases and %0d does not",
                          count, count - 8));
        end
        if (first < 0) begin
          first = count;
        end
        last = count;
      end
    end
    if (first < 0) begin
      error($sformatf("release_window: no count from %0d to %0d releases every lane", WINDOW_FIRST, WINDOW_LAST));
      return;
    end
    settle_skews(SKEW_BASE + WINDOW_SPREAD);
    low = first;
    for (int count = first - 1; count > first - 8; count--) begin
      window_probe(count, released);
      if (released != 8'hFF) begin
        break;
      end
      low = count;
    end
    settle_skews(SKEW_BASE);
    high = last;
    for (int count = last + 1; count < last + 8; count++) begin
      window_probe(count, released);
      if (released != 8'hFF) begin
        break;
      end
      high = count;
    end
    note($sformatf("release_window: the common release takes place at counts %0d to %0d", low, high));

    edge_low = release_after_start(low, SKEW_BASE + WINDOW_SPREAD);
    edge_high = release_after_start(high, SKEW_BASE);
    if (edge_low < real'(TAKEN_FIRST - 1) || edge_low > real'(TAKEN_FIRST + 1)) begin
      error($sformatf("release_window: with every lane at %0.0f ns of skew the first count that releases them is %0d, whose release point is %0.1f cycles after their multiblock starts at their rx_clk edges, and it must be %0d within one cycle",
                      SKEW_BASE + WINDOW_SPREAD, low, edge_low, TAKEN_FIRST));
    end
    if (edge_high < real'(TAKEN_LAST - 1) || edge_high > real'(TAKEN_LAST + 1)) begin
      error($sformatf("release_window: with every lane at %0.0f ns of skew the last count that releases them is %0d, whose release point is %0.1f cycles after their multiblock starts at their rx_clk edges, and it must be %0d within one cycle",
                      SKEW_BASE, high, edge_high, TAKEN_LAST));
    end

    write_pending();
    good_low = -1;
    for (int count = low; count <= high && good_low < 0; count++) begin
      window_trial(count, trial_released, good);
      if (good) begin
        good_low = count;
      end
    end
    good_high = -1;
    for (int count = high; count >= good_low && good_low >= 0 && good_high < 0; count--) begin
      window_trial(count, trial_released, good);
      if (good) begin
        good_high = count;
      end
    end
    if (good_high < 0) begin
      error($sformatf("release_window: no count from %0d to %0d starts every carrier from one multiblock start", low, high));
      return;
    end

    // latencies of the last good release, from the SYSREF edge of its multiblock
    boundary = lane_origin[0] + longint'(release_m[0]) * BLOCKS_PER_MULTIBLOCK;
    for (int n = 0; n < LANES; n++) begin
      note($sformatf("release_window: RELEASE_COUNT %0d, carrier %0d: first car_valid %0.0f cycles after the SYSREF edge at its pin",
                     good_high, n, (valid_rise_time[n] - sysref_at_pin(boundary)) / period_ns));
    end
    note($sformatf("release_window: %0d counts release every lane from one multiblock start, RELEASE_COUNT %0d to %0d; release point (SYSREF edge at its pin plus RELEASE_COUNT) %0.1f to %0.1f cycles after the earliest lane's multiblock start at its rx_clk edge, lanes spread over %0.0f ns",
                   good_high - good_low + 1, good_low, good_high, window_latency(good_low), window_latency(good_high),
                   WINDOW_SPREAD));
    if (good_high - good_low + 1 < WINDOW_NEEDED) begin
      error($sformatf("release_window: only %0d counts (%0d to %0d, %0.1f to %0.1f cycles after the earliest multiblock start) release every lane from one multiblock start with %0.0f ns of spread, at least %0d needed",
                      good_high - good_low + 1, good_low, good_high, window_latency(good_low), window_latency(good_high),
                      WINDOW_SPREAD, WINDOW_NEEDED));
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    sysref = 1'b0;
    foreach (rx_rst_n[n]) begin
      rx_rst_n[n] = 1'b0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    read_case();
    power_on();
    if (test == "axi") begin
      check_register_resets();
      check_unmapped();
      check_handshakes();
    end
    case (test)
      "align": bring_up(100.0, 3, 8'hFF, 5);
      "buffer": bring_up(100.0);
      "timing": bring_up(60.0, 1, 8'h80);
      "release_sysref": bring_up(50.0);
      "release_window": ;
      default: bring_up(60.0);
    endcase
    if (test != "align" && test != "release_window") begin
      program_after_rewind();
      finish_coefficients();
    end

    case (test)
      "workload": run_workload();
      "impulse": run_impulse();
      "timing": run_timing();
      "align": run_align();
      "reset_core": run_reset_core();
      "reset_rx": run_reset_rx();
      "reset_axi": run_reset_axi();
      "link_errors": run_link_errors();
      "buffer": run_buffer();
      "axi": run_axi();
      "release_sysref": run_release_sysref();
      "release_window": run_release_window();
      default: error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
