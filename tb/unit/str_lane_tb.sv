`timescale 1ns / 1ps

module str_lane_tb;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  real  rx_phase;
  int   seed_value = 1;

  function automatic int unsigned pick(input int unsigned limit);
    return $urandom(seed_value) % (limit + 1);
  endfunction

  always #0.5 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("seed=%d", seed_value));
    rx_phase = real'(pick(7999)) / 1000.0;
    #(rx_phase);
    forever #4 rx_clk = ~rx_clk;
  end

  logic        core_rst = 1'b1;
  logic        rx_rst_n = 1'b0;
  logic [65:0] rx_data;
  logic        release_pulse = 1'b0;
  logic        lane_ready;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [17:0] cfg_wdata = '0;
  logic [17:0] cfg_rdata;
  logic        cfg_busy;
  logic        irq_lane;
  logic [6:0]  ovl_waddr;
  logic        ovl_wen;
  logic [47:0] ovl_wdata;
  logic [6:0]  ovl_raddr;
  logic        ovl_ren;
  logic [63:0] ovl_rdata;
  logic [5:0]  dly_waddr;
  logic        dly_wen;
  logic [23:0] dly_wdata;
  logic [5:0]  dly_raddr;
  logic        dly_ren;
  logic [6:0]  spc_waddr;
  logic        spc_wen;
  logic [47:0] spc_wdata;
  logic [6:0]  spc_raddr;
  logic        spc_ren;
  logic [6:0]  out_waddr;
  logic        out_wen;
  logic [47:0] out_wdata;
  logic [6:0]  out_raddr;
  logic        out_ren;
  logic        car_valid;
  logic        car_sym;
  logic [15:0] car_i;
  logic [15:0] car_q;
  logic [7:0]  scan_out;
  logic [63:0] dly_rdata;
  logic [63:0] spc_rdata;
  logic [63:0] out_rdata;
  logic        test_mode = 1'b0;

  str_lane_source u_source (
    .clk  (rx_clk),
    .data (rx_data)
  );

  str_lane u_lane (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .\release   (release_pulse),
    .lane_ready (lane_ready),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_busy   (cfg_busy),
    .irq_lane   (irq_lane),
    .ovl_waddr  (ovl_waddr),
    .ovl_wen    (ovl_wen),
    .ovl_wdata  (ovl_wdata),
    .ovl_raddr  (ovl_raddr),
    .ovl_ren    (ovl_ren),
    .ovl_rdata  (ovl_rdata[47:0]),
    .dly_waddr  (dly_waddr),
    .dly_wen    (dly_wen),
    .dly_wdata  (dly_wdata),
    .dly_raddr  (dly_raddr),
    .dly_ren    (dly_ren),
    .dly_rdata  (dly_rdata[23:0]),
    .spc_waddr  (spc_waddr),
    .spc_wen    (spc_wen),
    .spc_wdata  (spc_wdata),
    .spc_raddr  (spc_raddr),
    .spc_ren    (spc_ren),
    .spc_rdata  (spc_rdata[47:0]),
    .out_waddr  (out_waddr),
    .out_wen    (out_wen),
    .out_wdata  (out_wdata),
    .out_raddr  (out_raddr),
    .out_ren    (out_ren),
    .out_rdata  (out_rdata[47:0]),
    .car_valid  (car_valid),
    .car_sym    (car_sym),
    .car_i      (car_i),
    .car_q      (car_q),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  fakeregfile_128x64 u_ovl_ram (
    .wclk      (core_clk),
    .rclk      (core_clk),
    .waddr_in  (ovl_waddr),
    .wen_in    (ovl_wen),
    .wdata_in  ({16'd0, ovl_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (ovl_raddr),
    .ren_in    (ovl_ren),
    .rdata_out (ovl_rdata)
  );

  fakeregfile_64x64 u_dly_ram (
    .wclk      (core_clk),
    .rclk      (core_clk),
    .waddr_in  (dly_waddr),
    .wen_in    (dly_wen),
    .wdata_in  ({40'd0, dly_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (dly_raddr),
    .ren_in    (dly_ren),
    .rdata_out (dly_rdata)
  );

  fakeregfile_128x64 u_spc_ram (
    .wclk      (core_clk),
    .rclk      (core_clk),
    .waddr_in  (spc_waddr),
    .wen_in    (spc_wen),
    .wdata_in  ({16'd0, spc_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (spc_raddr),
    .ren_in    (spc_ren),
    .rdata_out (spc_rdata)
  );

  fakeregfile_128x64 u_out_ram (
    .wclk      (core_clk),
    .rclk      (core_clk),
    .waddr_in  (out_waddr),
    .wen_in    (out_wen),
    .wdata_in  ({16'd0, out_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (out_raddr),
    .ren_in    (out_ren),
    .rdata_out (out_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%t FAIL %s", $realtime, message);
  endtask

  // engine input stream: block b holds released samples 96 b to 96 b + 127
  int      cycle = 0;
  int      release_cycle = -1;
  int      latency = -1;
  int      block = -1;
  int      position = 0;
  int      first_sample = 0;
  int      blocks_checked = 0;
  bit      restart_expected = 1'b1;
  int      samples_checked = 0;
  int      loop_trials = 0;
  int      errors_before;
  string   loop_outcomes = "";
  string   slip_outcomes = "";
  string   pair_outcomes = "";
  string   pair_slip_outcomes = "";

  wire        fwd_valid = u_lane.fwd_valid;
  wire        fwd_first = u_lane.fwd_first;
  wire [11:0] fwd_i = u_lane.fwd_i;
  wire [11:0] fwd_q = u_lane.fwd_q;

  always @(posedge core_clk) begin
    cycle++;
    if (u_lane.lane_reset) begin
      block = -1;
    end else if (fwd_valid) begin
      if (fwd_first) begin
        block++;
        position = 0;
        if (block == 0) begin
          if (latency < 0) latency = cycle - release_cycle;
          else if (cycle - release_cycle != latency) fail($sformatf("release to first sample %0d cycles, earlier %0d", cycle - release_cycle, latency));
          first_sample = fwd_i;
          if (first_sample % 64 != 0) fail($sformatf("stream starts at sample %0d, not a multiblock start", first_sample));
        end else begin
          blocks_checked++;
        end
      end
      if (restart_expected) begin
      end else if (block < 0) begin
        fail("sample outside a block");
      end else if (fwd_i !== 12'(first_sample + 96 * block + position) || fwd_q !== (~12'(first_sample + 96 * block + position) ^ 12'h5A5)) begin
        fail($sformatf("block %0d position %0d: %h %h", block, position, fwd_i, fwd_q));
      end
      position++;
      samples_checked++;
    end
  end

  // release: a fixed count after each local multiblock boundary, once ready
  int local_count = 0;
  bit auto_release = 1'b1;

  always @(posedge core_clk) begin
    local_count = (local_count + 1) % 256;
    #0.1;
    release_pulse = 1'b0;
    if (auto_release && local_count == 64 && lane_ready && !u_lane.running) begin
      release_pulse = 1'b1;
      release_cycle = cycle + 1;
    end
  end

  // configuration bus
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    @(posedge core_clk);
    #0.1;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data[17:0];
    @(posedge core_clk);
    #0.1 cfg_valid = 1'b0;
    repeat (3) @(posedge core_clk);
    result = cfg_rdata;
  endtask

  logic [31:0] value;
  logic [31:0] coefficient_value;

  // carrier bursts at the port, each with its Gardner error from the kept outputs
  int  burst_samples = 0;
  int  burst_error;
  bit  burst_known;
  int  previous_i = 0;
  int  previous_q = 0;
  int  older_i = 0;
  int  older_q = 0;
  int  completed_error;
  bit  completed_known;
  int  completed_samples;

  always @(posedge core_clk) begin
    if (cfg_busy === 1'b1) begin
      previous_i = 0;
      previous_q = 0;
      older_i = 0;
      older_q = 0;
    end
    if (car_valid === 1'b1) begin
      int sample_i;
      int sample_q;

      if (burst_samples == 0) begin
        burst_error = 0;
        burst_known = 1'b1;
      end
      burst_known &= (^{car_sym, car_i, car_q}) !== 1'bx;
      sample_i = int'($signed(car_i[11:0]));
      sample_q = int'($signed(car_q[11:0]));
      if (car_sym) begin
        burst_error += (sample_i - older_i) * previous_i + (sample_q - older_q) * previous_q;
      end
      older_i = previous_i;
      older_q = previous_q;
      previous_i = sample_i;
      previous_q = sample_q;
      burst_samples++;
    end else if (burst_samples > 0) begin
      completed_error = burst_error;
      completed_known = burst_known;
      completed_samples = burst_samples;
      burst_samples = 0;
    end
  end

  // one strobe on the configuration bus, issued just after a clock edge; the
  // lane takes it in the cycle after the next edge
  task automatic cfg_strobe(input bit write, input logic [7:0] address, input logic [31:0] data);
    #0.1;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data[17:0];
    @(posedge core_clk);
    #0.1 cfg_valid = 1'b0;
  endtask

  // returns on the edge that sees the first sample of the next burst
  task automatic wait_burst_start(output realtime start);
    do @(posedge core_clk); while (car_valid === 1'b1);
    do @(posedge core_clk); while (car_valid !== 1'b1);
    start = $realtime;
  endtask

  function automatic string outcome_name(input bit whole, input bit none);
    if (whole) return "whole";
    if (none) return "none";
    return "torn";
  endfunction

  function automatic int clamp18(input longint x);
    return x > 16383 ? 16383 : x < -16384 ? -16384 : int'(x);
  endfunction

  function automatic int signed18(input logic [31:0] x);
    return int'($signed(x[17:0]));
  endfunction

  // Write the lane takes k cycles after the cycle of a burst's last sample. Called
  // on the edge that sees the burst's first sample, after spent more edges.
  task automatic strobe_after_burst(input int k, input int spent, input logic [7:0] address, input logic [31:0] data);
    repeat (93 + k - spent) @(posedge core_clk);
    cfg_strobe(1'b1, address, data);
  endtask

  localparam logic [7:0] LANE_CTRL = 8'h00;
  localparam logic [7:0] LOOP_GAIN = 8'h01;
  localparam logic [7:0] TAU_INIT = 8'h02;
  localparam logic [7:0] LANE_EVENTS = 8'h04;
  localparam logic [7:0] TAU = 8'h07;
  localparam logic [7:0] SLIP_COUNT = 8'h08;
  localparam int         HELD_TAU = 167;
  localparam int         KP_SHIFT = 13;
  localparam int         KI_SHIFT = 8;
  localparam int         RESTART_TAU = -352;

  // LANE_CTRL written 1 as a loop update comes, k cycles after the last sample
  // of a burst, with TAU_INIT at HELD_TAU and the loop off until then. The next
  // block must take HELD_TAU (no update) or the whole update, never the
  // proportional step alone. The loop is turned off again during that block,
  // so every burst serves one write. A burst whose error cannot tell the torn
  // update from the others is not counted, and its write is repeated.
  task automatic loop_enable_against_update(input int first_k, input int last_k);
    realtime start;
    int      k;
    int      spent;
    int      error_value;
    int      whole;
    int      torn;
    int      tau_read;
    int      untold;

    wait_burst_start(start);
    cfg_access(1'b1, LANE_CTRL, 32'h0, value);
    spent = 5;
    k = first_k;
    untold = 0;
    while (k <= last_k) begin
      strobe_after_burst(k, spent, LANE_CTRL, 32'h1);
      wait_burst_start(start);
      error_value = completed_error;
      cfg_access(1'b0, TAU, 32'h0, value);
      tau_read = signed18(value);
      cfg_access(1'b1, LANE_CTRL, 32'h0, value);
      spent = 10;
      if (!completed_known || completed_samples != 96) begin
        fail($sformatf("LANE_CTRL against a loop update, k = %0d: the burst had %0d samples, known %b", k,
                       completed_samples, completed_known));
        return;
      end
      whole = clamp18(longint'(HELD_TAU) + longint'(error_value >>> KP_SHIFT)
                      + longint'(clamp18(longint'(error_value >>> KI_SHIFT))));
      torn = clamp18(longint'(HELD_TAU) + longint'(error_value >>> KP_SHIFT));
      if (torn == HELD_TAU || torn == whole) begin
        untold++;
        if (untold == 4) begin
          fail($sformatf("LANE_CTRL against a loop update, k = %0d: four bursts in a row cannot tell the outcomes apart", k));
          return;
        end
        continue;
      end
      untold = 0;
      loop_trials++;
      if (tau_read != HELD_TAU && tau_read != whole) begin
        fail($sformatf("LANE_CTRL written 1, taken %0d cycles after the last sample of a burst with E = %0d: the next block uses tau %0d, expected %0d (no update) or %0d (whole update)%s",
                       k, error_value, tau_read, HELD_TAU, whole, tau_read == torn ? ", which is the proportional step alone" : ""));
      end
      loop_outcomes = {loop_outcomes, $sformatf(" %0d:", k), outcome_name(tau_read == whole, tau_read == HELD_TAU)};
      k++;
    end
  endtask

  // LANE_CTRL written 0 as an update that applies a slip comes, k cycles after
  // the last sample of its burst, at LOOP_GAIN 0. The loop is enabled from
  // TAU_INIT 0 two bursts earlier and followed from the burst errors: its
  // first update decides a slip, which shows in the spacing of the next burst
  // start and is applied at the update that the write meets. That update must
  // run whole, counting the slip and deciding the next one, whose moved read
  // shows two burst starts later, or not run and count nothing. A trial whose
  // errors decide no slip at either update is not counted and is repeated.
  task automatic loop_disable_against_slip(input int first_k, input int last_k);
    realtime     enabled_start;
    realtime     first_start;
    realtime     applying_start;
    realtime     after_start;
    realtime     moved_start;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          k;
    int          counted;
    int          tau_model;
    int          integral_model;
    int          first_slip;
    int          second_slip;
    int          pending_slip;
    int          spacing;
    int          first_spacing;
    int          void_trials;
    bit          known;

    wait_burst_start(enabled_start);
    cfg_access(1'b1, LANE_CTRL, 32'h1, value);
    wait_burst_start(first_start);
    k = first_k;
    void_trials = 0;
    while (k <= last_k) begin
      tau_model = 0;
      integral_model = 0;
      known = completed_known;
      loop_update(completed_error, 0, tau_model, integral_model, first_slip);
      wait_burst_start(applying_start);
      first_spacing = int'(applying_start - first_start);
      known &= completed_known;
      loop_update(completed_error, 0, tau_model, integral_model, pending_slip);
      cfg_access(1'b0, SLIP_COUNT, 32'h0, count_before);
      strobe_after_burst(k, 5, LANE_CTRL, 32'h0);
      repeat (30) @(posedge core_clk);
      cfg_access(1'b0, SLIP_COUNT, 32'h0, count_after);
      counted = int'(count_after[7:0] - count_before[7:0]) + int'(count_after[15:8] - count_before[15:8]);

      // the next trial's loop is enabled during the burst after the write
      wait_burst_start(after_start);
      known &= completed_known;
      loop_update(completed_error, first_slip, tau_model, integral_model, second_slip);
      if (k < last_k || first_slip == 0 || second_slip == 0) begin
        cfg_access(1'b1, LANE_CTRL, 32'h1, value);
      end
      wait_burst_start(moved_start);
      spacing = int'(moved_start - after_start);
      first_start = moved_start;

      if (!known) begin
        fail($sformatf("LANE_CTRL against a slip, k = %0d: unknown carrier samples", k));
        return;
      end
      if (first_slip == 0 || second_slip == 0) begin
        void_trials++;
        if (void_trials == 4) begin
          fail($sformatf("LANE_CTRL against a slip, k = %0d: four trials in a row decide no slip", k));
          return;
        end
        continue;
      end
      void_trials = 0;
      loop_trials++;
      if (first_spacing != 384 - 4 * first_slip) begin
        fail($sformatf("LANE_CTRL against a slip, k = %0d: the slip decided at the loop's first update shows as bursts %0d cycles apart, expected %0d",
                       k, first_spacing, 384 - 4 * first_slip));
      end
      if (!(counted == 0 && spacing == 384 || counted == 1 && spacing == 384 - 4 * second_slip)) begin
        fail($sformatf("LANE_CTRL written 0, taken %0d cycles after the last sample of a burst whose update applies a slip: SLIP_COUNT moved by %0d and the slip it decides shows as bursts %0d cycles apart, expected no count and 384, or one count and %0d",
                       k, counted, spacing, 384 - 4 * second_slip));
      end
      slip_outcomes = {slip_outcomes, $sformatf(" %0d:", k), outcome_name(counted == 1 && spacing != 384, counted == 0 && spacing == 384)};
      k++;
    end
  endtask

  // one loop update of the Gardner loop rules, gains 0, from a block's error;
  // slip is the slip decided, 0 for none
  task automatic loop_update(input int error_value, input int due, inout int tau_model, inout int integral_model,
                             output int slip);
    integral_model = clamp18(longint'(integral_model) + longint'(error_value));
    tau_model = clamp18(longint'(tau_model) + longint'(error_value) + longint'(integral_model) - 8192 * longint'(due));
    slip = tau_model >= 4096 ? 1 : tau_model < -4096 ? -1 : 0;
  endtask

  // one loop update at KP_SHIFT and KI_SHIFT with no slip due
  task automatic shifted_update(input int error_value, inout int tau_model, inout int integral_model);
    integral_model = clamp18(longint'(integral_model) + longint'(error_value >>> KI_SHIFT));
    tau_model = clamp18(longint'(tau_model) + longint'(error_value >>> KP_SHIFT) + longint'(integral_model));
  endtask

  // LANE_CTRL written 0 and then 1 on consecutive cycles, the first taken k
  // cycles after the last sample of a burst. The loop is restarted from
  // RESTART_TAU one burst earlier, so its first update has moved tau and integ.
  // The next block must take RESTART_TAU, or, while both writes still come
  // before the update's first step, the update run from the cleared state.
  // That case can only hold for the lowest k, so once RESTART_TAU has been
  // seen it is the only outcome left. A burst whose errors make two of the
  // outcomes equal is not counted, and its writes are repeated.
  task automatic loop_pair_against_update(input int first_k, input int last_k);
    realtime start;
    int      k;
    int      untold;
    int      first_error;
    int      tau_model;
    int      integral_model;
    int      kept;
    int      restarted;
    int      tau_read;
    bit      known;
    bit      cleared_seen;
    string   expected;
    string   note;

    wait_burst_start(start);
    k = first_k;
    untold = 0;
    cleared_seen = 1'b0;
    while (k <= last_k) begin
      cfg_access(1'b1, LANE_CTRL, 32'h0, value);
      cfg_access(1'b1, LANE_CTRL, 32'h1, value);
      wait_burst_start(start);
      first_error = completed_error;
      known = completed_known && completed_samples == 96;
      strobe_after_burst(k, 0, LANE_CTRL, 32'h0);
      cfg_strobe(1'b1, LANE_CTRL, 32'h1);

      wait_burst_start(start);
      cfg_access(1'b0, TAU, 32'h0, value);
      tau_read = signed18(value);
      known &= completed_known && completed_samples == 96;
      if (!known) begin
        fail($sformatf("LANE_CTRL 0 and 1 against a loop update, k = %0d: unknown or short bursts", k));
        return;
      end

      // the update keeping its state, and the update from the cleared state
      tau_model = RESTART_TAU;
      integral_model = 0;
      shifted_update(first_error, tau_model, integral_model);
      shifted_update(completed_error, tau_model, integral_model);
      kept = tau_model;
      tau_model = RESTART_TAU;
      integral_model = 0;
      shifted_update(completed_error, tau_model, integral_model);
      restarted = tau_model;
      if (kept == RESTART_TAU || restarted == RESTART_TAU || kept == restarted) begin
        untold++;
        if (untold == 4) begin
          fail($sformatf("LANE_CTRL 0 and 1 against a loop update, k = %0d: four bursts in a row cannot tell the outcomes apart", k));
          return;
        end
        continue;
      end
      untold = 0;
      loop_trials++;

      if (tau_read == RESTART_TAU) begin
        cleared_seen = 1'b1;
        pair_outcomes = {pair_outcomes, $sformatf(" %0d:cleared", k)};
      end else if (tau_read == restarted && !cleared_seen) begin
        pair_outcomes = {pair_outcomes, $sformatf(" %0d:restarted", k)};
      end else begin
        expected = $sformatf("TAU_INIT %0d", RESTART_TAU);
        if (!cleared_seen) expected = {expected, $sformatf(" or the update from TAU_INIT, %0d", restarted)};
        note = "";
        if (tau_read == kept) note = ", the update from the state before the clear";
        fail($sformatf("LANE_CTRL written 0 and 1, taken %0d and %0d cycles after the last sample of a burst: the next block uses tau %0d%s, expected %s",
                       k, k + 1, tau_read, note, expected));
        if (tau_read == kept) pair_outcomes = {pair_outcomes, $sformatf(" %0d:kept", k)};
        else pair_outcomes = {pair_outcomes, $sformatf(" %0d:other", k)};
      end
      k++;
    end
  endtask

  // LANE_CTRL written 0 and then 1 on consecutive cycles, the first taken k
  // cycles after the last sample of a burst, at LOOP_GAIN 0 while the slip
  // decided at the loop's first update is pending. That slip keeps its moved
  // read but must be dropped by the clear, so nothing is counted up to the
  // update that would have applied it. The restarted loop decides its first
  // slip at the update after the pair, or at the pair's own update when both
  // writes come before its first step, and each shows in the burst spacing.
  task automatic loop_pair_against_slip(input int first_k, input int last_k);
    realtime     start;
    realtime     pair_start;
    realtime     after_start;
    realtime     late_start;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] events;
    int          k;
    int          counted;
    int          void_trials;
    int          tau_model;
    int          integral_model;
    int          pending_slip;
    int          pair_error;
    int          early_slip;
    int          early_next_slip;
    int          late_slip;
    int          first_spacing;
    int          early_spacing;
    int          late_spacing;
    bit          known;
    bit          late_restart;
    bit          early_restart;

    wait_burst_start(start);
    k = first_k;
    void_trials = 0;
    while (k <= last_k) begin
      cfg_access(1'b1, LANE_CTRL, 32'h0, value);
      cfg_access(1'b1, LANE_CTRL, 32'h1, value);
      wait_burst_start(pair_start);
      known = completed_known;
      tau_model = 0;
      integral_model = 0;
      loop_update(completed_error, 0, tau_model, integral_model, pending_slip);
      cfg_access(1'b0, SLIP_COUNT, 32'h0, count_before);
      cfg_access(1'b1, LANE_EVENTS, 32'h20, value);
      strobe_after_burst(k, 10, LANE_CTRL, 32'h0);
      cfg_strobe(1'b1, LANE_CTRL, 32'h1);

      wait_burst_start(after_start);
      first_spacing = int'(after_start - pair_start);
      known &= completed_known;
      pair_error = completed_error;

      // counts after the update that the kept slip would be due at
      wait_burst_start(late_start);
      early_spacing = int'(late_start - after_start);
      known &= completed_known;
      cfg_access(1'b0, SLIP_COUNT, 32'h0, count_after);
      cfg_access(1'b0, LANE_EVENTS, 32'h0, events);
      counted = int'(count_after[7:0] - count_before[7:0]) + int'(count_after[15:8] - count_before[15:8]);

      // restarted at the update after the pair
      tau_model = 0;
      integral_model = 0;
      loop_update(completed_error, 0, tau_model, integral_model, late_slip);

      // restarted before the pair's own update
      tau_model = 0;
      integral_model = 0;
      loop_update(pair_error, 0, tau_model, integral_model, early_slip);
      loop_update(completed_error, 0, tau_model, integral_model, early_next_slip);
      if (early_slip != 0) early_next_slip = 0;

      wait_burst_start(start);
      late_spacing = int'(start - late_start);
      known &= completed_known;

      if (!known) begin
        fail($sformatf("LANE_CTRL 0 and 1 against a slip, k = %0d: unknown carrier samples", k));
        return;
      end
      if (pending_slip == 0) begin
        void_trials++;
        if (void_trials == 4) begin
          fail($sformatf("LANE_CTRL 0 and 1 against a slip, k = %0d: four trials in a row decide no slip", k));
          return;
        end
        continue;
      end
      void_trials = 0;
      loop_trials++;

      if (first_spacing != 384 - 4 * pending_slip) begin
        fail($sformatf("LANE_CTRL 0 and 1 against a slip, k = %0d: the slip pending at the pair shows as bursts %0d cycles apart, expected %0d",
                       k, first_spacing, 384 - 4 * pending_slip));
      end
      if (counted != 0 || events[5]) begin
        fail($sformatf("LANE_CTRL written 0 and 1, taken %0d and %0d cycles after the last sample of a burst with a slip pending: SLIP_COUNT moved by %0d and LANE_EVENTS bit 5 reads %b by the update after, expected no count and no event",
                       k, k + 1, counted, events[5]));
      end
      late_restart = early_spacing == 384 && late_spacing == 384 - 4 * late_slip;
      early_restart = early_spacing == 384 - 4 * early_slip && late_spacing == 384 - 4 * early_next_slip;
      if (!late_restart && !early_restart) begin
        fail($sformatf("LANE_CTRL written 0 and 1, taken %0d and %0d cycles after the last sample of a burst with a slip pending: the restarted loop's bursts are %0d and %0d cycles apart, expected 384 and %0d, or %0d and %0d",
                       k, k + 1, early_spacing, late_spacing, 384 - 4 * late_slip, 384 - 4 * early_slip, 384 - 4 * early_next_slip));
      end
      if (counted == 0 && !events[5]) pair_slip_outcomes = {pair_slip_outcomes, $sformatf(" %0d:dropped", k)};
      else pair_slip_outcomes = {pair_slip_outcomes, $sformatf(" %0d:applied", k)};
      k++;
    end
  endtask

  task automatic wait_running(input int blocks);
    int target;
    wait (u_lane.running);
    target = blocks_checked + blocks;
    wait (blocks_checked >= target);
  endtask

  // control outputs known after reset
  task automatic check_known(input string when);
    if ((^{lane_ready, cfg_busy, irq_lane, ovl_wen, ovl_ren, car_valid, scan_out, cfg_rdata}) === 1'bx) begin
      fail($sformatf("unknown control output %s: ready %b busy %b irq %b wen %b ren %b car %b scan %b rdata %h",
                     when, lane_ready, cfg_busy, irq_lane, ovl_wen, ovl_ren, car_valid, scan_out, cfg_rdata));
    end
  endtask

  initial begin
    repeat (4) @(posedge rx_clk);
    #1 rx_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    repeat (5) @(posedge core_clk);
    check_known("after reset");
    restart_expected = 1'b0;
    $display("rx phase %0.3f ns", rx_phase);

    // unity coefficients, kept through the resets, so that the carrier shows
    // the samples that the Gardner loop sees
    fork
      wait_running(20);
      for (int k = 0; k < 128; k++) begin
        wait (cfg_busy === 1'b0);
        cfg_access(1'b1, 8'h80 + 8'(k), 32'h4000, coefficient_value);
      end
    join
    $display("ok   running, release to first engine sample %0d cycles", latency);

    // crc errors counted through the registers, data checks off from here to the next reset
    restart_expected = 1'b1;
    cfg_access(1'b1, 8'h06, 32'h0, value);
    for (int i = 0; i < 3; i++) begin
      u_source.corrupt_payload = 1;
      repeat (40) @(posedge rx_clk);
    end
    repeat (80) @(posedge rx_clk);
    cfg_access(1'b0, 8'h06, 32'h0, value);
    if (value != 3) fail($sformatf("CRC_ERRORS %0d, expected 3", value));
    cfg_access(1'b0, 8'h04, 32'h0, value);
    if (value != 32'h2) fail($sformatf("LANE_EVENTS %h, expected 2", value));
    cfg_access(1'b1, 8'h04, 32'hFF, value);
    cfg_access(1'b0, 8'h03, 32'h0, value);
    if (value != 32'hF) fail($sformatf("LANE_STATUS %h, expected f", value));
    $display("ok   crc errors counted, status %h", value);

    #0.1 core_rst = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    repeat (5) @(posedge core_clk);
    check_known("after a core reset");
    if (!cfg_busy) fail("cfg_busy low during the restart");
    restart_expected = 1'b0;
    wait_running(10);
    $display("ok   3 ns core reset, latency %0d", latency);

    // rx reset alone in mid-traffic
    cfg_access(1'b1, 8'h05, 32'h2A, value);
    repeat (pick(300)) @(posedge core_clk);
    restart_expected = 1'b1;
    #(pick(5000) / 1000.0);
    rx_rst_n = 1'b0;
    #(5 + pick(40));
    rx_rst_n = 1'b1;
    wait (u_lane.lane_reset);
    if (!cfg_busy) begin
      @(posedge core_clk);
      @(posedge core_clk);
      if (!cfg_busy) fail("cfg_busy low during the rx restart");
    end
    if (car_valid) fail("car_valid during the restart");
    wait (!u_lane.lane_reset);
    check_known("after an rx reset");
    restart_expected = 1'b0;
    cfg_access(1'b0, 8'h04, 32'h0, value);
    if (value != 32'h0) fail($sformatf("LANE_EVENTS %h after an rx reset", value));
    cfg_access(1'b0, 8'h05, 32'h0, value);
    if (value != 32'h2A) fail($sformatf("LANE_IRQ_ENABLE %h after an rx reset, registers must be kept", value));
    wait_running(10);
    $display("ok   rx reset alone, latency %0d", latency);

    // a short core reset again, then a slip of each direction
    restart_expected = 1'b1;
    #0.1 core_rst = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    restart_expected = 1'b0;
    wait_running(4);
    $display("ok   second 3 ns core reset, latency %0d", latency);

    // LANE_CTRL writes against loop updates; slips end the input checks
    restart_expected = 1'b1;
    errors_before = errors;
    cfg_access(1'b1, LOOP_GAIN, 32'(KI_SHIFT << 8 | KP_SHIFT), value);
    cfg_access(1'b1, TAU_INIT, 32'(HELD_TAU), value);
    cfg_access(1'b1, LANE_CTRL, 32'h1, value);
    loop_enable_against_update(2, 6);
    $display("%s LANE_CTRL written 1 against an update, next block's tau by k:%s", errors == errors_before ? "ok  " : "FAIL",
             loop_outcomes);
    errors_before = errors;

    cfg_access(1'b1, LOOP_GAIN, 32'h0000, value);
    cfg_access(1'b1, TAU_INIT, 32'h0, value);
    loop_disable_against_slip(3, 7);
    $display("%s LANE_CTRL written 0 against an update that applies a slip, by k:%s", errors == errors_before ? "ok  " : "FAIL",
             slip_outcomes);
    errors_before = errors;

    cfg_access(1'b1, LOOP_GAIN, 32'(KI_SHIFT << 8 | KP_SHIFT), value);
    cfg_access(1'b1, TAU_INIT, 32'(RESTART_TAU), value);
    loop_pair_against_update(2, 7);
    $display("%s LANE_CTRL written 0 then 1 against an update, next block's tau by k:%s", errors == errors_before ? "ok  " : "FAIL",
             pair_outcomes);
    errors_before = errors;

    cfg_access(1'b1, LOOP_GAIN, 32'h0000, value);
    cfg_access(1'b1, TAU_INIT, 32'h0, value);
    loop_pair_against_slip(2, 7);
    $display("%s LANE_CTRL written 0 then 1 against an update with a slip pending, by k:%s", errors == errors_before ? "ok  " : "FAIL",
             pair_slip_outcomes);

    if (errors == 0) $display("PASS str_lane_tb phase %0.3f latency %0d", rx_phase, latency);
    else $display("FAIL str_lane_tb phase %0.3f: %0d errors", rx_phase, errors);
    $display("%0d passed, %0d failed", samples_checked + loop_trials - errors, errors);
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL str_lane_tb: timeout");
    $finish;
  end

endmodule
