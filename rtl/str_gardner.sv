module str_gardner (
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic               sample_even,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               loop_enable,
  input  logic [4:0]         kp_shift,
  input  logic [4:0]         ki_shift,
  input  logic signed [17:0] tau_init,
  output logic signed [17:0] tau,
  output logic               tau_updated,
  output logic               slip_request,
  output logic               slip_late,
  output logic               slip_applied,
  output logic               slip_applied_late
);

  localparam logic signed [17:0] TAU_MAXIMUM = 18'sd16383;
  localparam logic signed [17:0] TAU_MINIMUM = -18'sd16384;
  localparam logic signed [17:0] SLIP_THRESHOLD = 18'sd4096;

  // y[n-1] and y[n-2], zero before the first block
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [11:0] older_i;
  logic signed [11:0] older_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_i <= '0;
      previous_q <= '0;
      older_i <= '0;
      older_q <= '0;
    end else if (sample_valid) begin
      previous_i <= sample_i;
      previous_q <= sample_q;
      older_i <= previous_i;
      older_q <= previous_q;
    end
  end

  // detector: differences across the symbol
  logic               detect_valid;
  logic               detect_first;
  logic               detect_last;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;
  logic signed [11:0] middle_i;
  logic signed [11:0] middle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      detect_valid <= 1'b0;
      detect_first <= 1'b0;
      detect_last <= 1'b0;
    end else begin
      detect_valid <= sample_valid && sample_even;
      detect_first <= sample_valid && sample_first;
      detect_last <= sample_valid && sample_last;
    end
    difference_i <= 13'(sample_i) - 13'(older_i);
    difference_q <= 13'(sample_q) - 13'(older_q);
    middle_i <= previous_i;
    middle_q <= previous_q;
  end

  // detector: error of one symbol
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [25:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= detect_valid;
      product_first <= detect_first;
      product_last <= detect_last;
    end
  end

  str_product_sum #(
    .DATA_WIDTH   (13),
    .FACTOR_WIDTH (12)
  ) u_product (
    .clk      (clk),
    .a        (difference_i),
    .a_factor (middle_i),
    .b        (difference_q),
    .b_factor (middle_q),
    .negate_b (1'b0),
    .sum      (product)
  );

  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic signed [25:0] term;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_first <= product_first;
      term_last <= product_last;
    end
    term <= product;
  end

  // block error E
  logic signed [31:0] error;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      error <= term_first ? 32'(term) : error + 32'(term);
    end
  end

  // Loop update, one step a cycle after the block's last sample. The
  // shifted errors are limited to 20 bits, which changes no result because
  // a step that large drives the clamped sums to their limits either way.
  logic               shifted;
  logic               integrated;
  logic signed [19:0] integral_step;
  logic signed [19:0] proportional_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted <= 1'b0;
      integrated <= 1'b0;
      tau_updated <= 1'b0;
    end else begin
      shifted <= term_last;
      integrated <= shifted;
      tau_updated <= integrated;
    end
    integral_step <= limit(error >>> ki_shift);
    proportional_step <= limit(error >>> kp_shift);
  end

  // loop_enable is taken once, at the first step, and a clear that arrives
  // later in the update acts after it, so an update runs whole or not at all.
  // A clear seen in either later step is kept until the update ends and then
  // discards tau, the integrator and the pending slip, even if loop_enable is
  // set again by then.
  logic update_tau;
  logic update_slip;
  logic clear_seen;
  logic discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_tau <= 1'b0;
      update_slip <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      update_tau <= shifted && loop_enable;
      update_slip <= update_tau;
      clear_seen <= update_tau ? !loop_enable : update_slip && (clear_seen || !loop_enable);
    end
  end

  assign discard = clear_seen && !update_slip;

  logic signed [17:0] integral;
  logic               started;
  logic               pending;
  logic               pending_late;
  logic               pending_due;
  logic               applying;
  logic signed [21:0] partial;
  logic signed [21:0] slip_correction;

  always_ff @(posedge clk) begin
    if (rst || !loop_enable || discard) begin
      integral <= '0;
    end else if (shifted) begin
      integral <= clamp(22'(integral) + 22'(integral_step));
    end
  end

  // a slip decided two updates ago is due now and takes its 8192 off tau
  assign slip_correction = !(pending && pending_due) ? 22'sd0 : pending_late ? -22'sd8192 : 22'sd8192;

  always_ff @(posedge clk) begin
    if (shifted) begin
      partial <= 22'(tau) + 22'(proportional_step) + slip_correction;
      applying <= pending && pending_due;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (update_tau) begin
      started <= 1'b1;
    end
  end

  // tau follows TAU_INIT while the loop is off and until its first update
  always_ff @(posedge clk) begin
    if (rst) begin
      tau <= tau_init;
    end else if (update_tau) begin
      tau <= clamp(22'(partial + 22'(integral)));
    end else if (!loop_enable || !started || discard) begin
      tau <= tau_init;
    end
  end

  // slip state
  logic decide_late;
  logic decide_early;

  assign decide_late = update_slip && !pending && tau >= SLIP_THRESHOLD;
  assign decide_early = update_slip && !pending && tau < -SLIP_THRESHOLD;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_due <= 1'b0;
    end else if (update_tau && pending) begin
      pending <= !applying;
      pending_due <= 1'b1;
    end else if (decide_late || decide_early) begin
      pending <= 1'b1;
      pending_due <= 1'b0;
    end else if (discard || (!loop_enable && !update_tau && !update_slip)) begin
      pending <= 1'b0;
      pending_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_late || decide_early) begin
      pending_late <= decide_late;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slip_request <= 1'b0;
      slip_late <= 1'b0;
      slip_applied <= 1'b0;
      slip_applied_late <= 1'b0;
    end else begin
      slip_request <= decide_late || decide_early;
      slip_late <= decide_late;
      slip_applied <= update_tau && applying;
      slip_applied_late <= update_tau && applying && pending_late;
    end
  end

  function automatic logic signed [17:0] clamp(input logic signed [21:0] value);
    if (value > 22'(TAU_MAXIMUM)) begin
      return TAU_MAXIMUM;
    end
    if (value < 22'(TAU_MINIMUM)) begin
      return TAU_MINIMUM;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [19:0] limit(input logic signed [31:0] value);
    if (value > 32'sd524287) begin
      return 20'sd524287;
    end
    if (value < -32'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

endmodule
