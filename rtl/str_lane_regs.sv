module str_lane_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane_reset,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [17:0] cfg_wdata,
  output logic [17:0] cfg_rdata,
  output logic        cfg_busy,
  output logic        irq_lane,
  input  logic        sh_lock,
  input  logic        mb_lock,
  input  logic        lane_ready,
  input  logic        running,
  input  logic        header_error,
  input  logic        crc_error,
  input  logic        lock_lost,
  input  logic        overflow,
  input  logic        underflow,
  input  logic        slip_applied,
  input  logic        slip_applied_late,
  input  logic [17:0] tau,
  output logic        loop_enable,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [17:0] tau_init,
  output logic        coef_write,
  output logic [6:0]  coef_addr,
  output logic [15:0] coef_wdata,
  input  logic [15:0] coef_rdata
);

  localparam logic [7:0] LANE_CTRL = 8'h00;
  localparam logic [7:0] LOOP_GAIN = 8'h01;
  localparam logic [7:0] TAU_INIT = 8'h02;
  localparam logic [7:0] LANE_STATUS = 8'h03;
  localparam logic [7:0] LANE_EVENTS = 8'h04;
  localparam logic [7:0] LANE_IRQ_ENABLE = 8'h05;
  localparam logic [7:0] CRC_ERRORS = 8'h06;
  localparam logic [7:0] TAU = 8'h07;
  localparam logic [7:0] SLIP_COUNT = 8'h08;

  // request capture, every cycle
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [17:0] wdata_q;

  always_ff @(posedge clk) begin
    request_q <= cfg_valid;
    write_q <= cfg_write;
    address_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    cfg_busy <= rst || lane_reset;
  end

  // a request is dropped when cfg_busy is high in the cycle after its strobe,
  // the cycle in which the top samples cfg_busy for the same request
  logic accepted;
  logic write_hit;
  logic read_hit;

  assign accepted = request_q && !cfg_busy;
  assign write_hit = accepted && write_q;
  assign read_hit = accepted && !write_q;

  assign coef_write = write_hit && address_q[7];
  assign coef_addr = address_q[6:0];
  assign coef_wdata = wdata_q[15:0];

  // configuration registers
  logic        loop_gain_clk;
  logic        tau_init_clk;
  logic [5:0]  irq_enable;

  str_clock_gate u_loop_gain_gate (
    .clk         (clk),
    .enable      (rst || (write_hit && address_q == LOOP_GAIN)),
    .test_enable (scan_en),
    .gated_clk   (loop_gain_clk)
  );

  always_ff @(posedge loop_gain_clk) begin
    if (rst) begin
      kp_shift <= 5'd13;
      ki_shift <= 5'd19;
    end else begin
      kp_shift <= wdata_q[4:0];
      ki_shift <= wdata_q[12:8];
    end
  end

  str_clock_gate u_tau_init_gate (
    .clk         (clk),
    .enable      (rst || (write_hit && address_q == TAU_INIT)),
    .test_enable (scan_en),
    .gated_clk   (tau_init_clk)
  );

  always_ff @(posedge tau_init_clk) begin
    if (rst) begin
      tau_init <= '0;
    end else begin
      tau_init <= wdata_q[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_enable <= 1'b0;
      irq_enable <= '0;
    end else begin
      if (write_hit && address_q == LANE_CTRL) begin
        loop_enable <= wdata_q[0];
      end
      if (write_hit && address_q == LANE_IRQ_ENABLE) begin
        irq_enable <= wdata_q[5:0];
      end
    end
  end

  // events and counters
  logic [5:0]  events;
  logic [5:0]  events_new;
  logic [5:0]  events_clear;
  logic [15:0] crc_errors;
  logic [7:0]  slips_early;
  logic [7:0]  slips_late;

  assign events_new = {slip_applied, underflow, overflow, lock_lost, crc_error, header_error};
  assign events_clear = (write_hit && address_q == LANE_EVENTS) ? wdata_q[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
      crc_errors <= '0;
      slips_early <= '0;
      slips_late <= '0;
      irq_lane <= 1'b0;
    end else begin
      events <= (events & ~events_clear) | events_new;
      if (write_hit && address_q == CRC_ERRORS) begin
        crc_errors <= '0;
      end else if (crc_error && crc_errors != 16'hFFFF) begin
        crc_errors <= crc_errors + 16'd1;
      end
      if (slip_applied && slip_applied_late) begin
        slips_late <= slips_late + 8'd1;
      end
      if (slip_applied && !slip_applied_late) begin
        slips_early <= slips_early + 8'd1;
      end
      irq_lane <= |(events & irq_enable);
    end
  end

  // read, then one stage more so that coefficient and register reads line up
  logic        read_pending;
  logic        read_coef;
  logic [17:0] read_data;
  logic [17:0] register_data;
  logic        rdata_clk;

  always_comb begin
    register_data = '0;
    case (address_q)
      LANE_CTRL:       register_data[0] = loop_enable;
      LOOP_GAIN:       register_data[12:0] = {ki_shift, 3'd0, kp_shift};
      TAU_INIT:        register_data[17:0] = tau_init;
      LANE_STATUS:     register_data[3:0] = {running, lane_ready, mb_lock, sh_lock};
      LANE_EVENTS:     register_data[5:0] = events;
      LANE_IRQ_ENABLE: register_data[5:0] = irq_enable;
      CRC_ERRORS:      register_data[15:0] = crc_errors;
      TAU:             register_data[17:0] = tau;
      SLIP_COUNT:      register_data[15:0] = {slips_late, slips_early};
      default:         register_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    read_data <= register_data;
    if (rst) begin
      read_pending <= 1'b0;
      read_coef <= 1'b0;
    end else begin
      read_pending <= read_hit;
      read_coef <= address_q[7];
    end
  end

  str_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rst || read_pending),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else if (read_coef) begin
      cfg_rdata <= {2'd0, coef_rdata};
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
