module str_datapath (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fwd_valid,
  input  logic        fwd_first,
  input  logic [11:0] fwd_i,
  input  logic [11:0] fwd_q,
  input  logic        loop_enable,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic [17:0] tau_init,
  input  logic        coef_write,
  input  logic [6:0]  coef_addr,
  input  logic [15:0] coef_wdata,
  output logic [15:0] coef_rdata,
  output logic [17:0] tau,
  output logic        slip_request,
  output logic        slip_late,
  output logic        slip_applied,
  output logic        slip_applied_late,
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
  output logic [15:0] car_q
);

  // The multiply takes 8 cycles from its start to the engine input, and
  // the forward samples take one. Starting it on forward count 121 puts
  // inverse bin 0 on the engine input the cycle after forward point 127.
  localparam int INVERSE_START = 121;

  // forward input register
  logic        forward_valid;
  logic        forward_first;
  logic [11:0] forward_i;
  logic [11:0] forward_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
      forward_first <= 1'b0;
    end else begin
      forward_valid <= fwd_valid;
      forward_first <= fwd_valid && fwd_first;
    end
    forward_i <= fwd_i;
    forward_q <= fwd_q;
  end

  // frame control: the forward block of frame f goes to bank f mod 2, and
  // the inverse of block f-1 runs from the other bank unless f is the first frame
  logic       frame_parity;
  logic       have_spectrum;
  logic       inverse_armed;
  logic       inverse_bank;
  logic [6:0] forward_count;
  logic       inverse_start;

  assign inverse_start = inverse_armed && forward_count == 7'(INVERSE_START);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_parity <= 1'b0;
      have_spectrum <= 1'b0;
      inverse_armed <= 1'b0;
      inverse_bank <= 1'b0;
      forward_count <= 7'd0;
    end else begin
      if (fwd_valid && fwd_first) begin
        frame_parity <= !frame_parity;
        have_spectrum <= 1'b1;
        forward_count <= 7'd1;
      end else if (forward_count != 7'd0) begin
        forward_count <= forward_count + 7'd1;
      end
      if (fwd_valid && fwd_first) begin
        inverse_armed <= have_spectrum;
      end else if (inverse_start) begin
        inverse_armed <= 1'b0;
      end
      if (inverse_start) begin
        inverse_bank <= !frame_parity;
      end
    end
  end

  // coefficients
  logic [6:0]  coefficient_address;
  logic [15:0] coefficient;

  str_coef_table u_coef_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .write           (coef_write),
    .write_address   (coef_addr),
    .write_data      (coef_wdata),
    .read_address    (coef_addr),
    .read_data       (coef_rdata),
    .bin_address     (coefficient_address),
    .bin_coefficient (coefficient)
  );

  // per-bin multiply
  logic [17:0]        loop_tau;
  logic               slope_load;
  logic               multiply_valid;
  logic               multiply_first;
  logic signed [11:0] multiply_re;
  logic signed [11:0] multiply_im;

  str_bin_multiply u_bin_multiply (
    .clk                 (clk),
    .rst                 (rst),
    .start               (inverse_start),
    .bank                (!frame_parity),
    .tau                 (loop_tau),
    .slope_load          (slope_load),
    .block_tau           (tau),
    .coefficient_address (coefficient_address),
    .coefficient         (coefficient),
    .spc_raddr           (spc_raddr),
    .spc_ren             (spc_ren),
    .spc_rdata           (spc_rdata),
    .out_valid           (multiply_valid),
    .out_first           (multiply_first),
    .out_re              (multiply_re),
    .out_im              (multiply_im)
  );

  // engine input, I and Q swapped for the inverse
  logic               engine_first;
  logic               engine_inverse;
  logic signed [11:0] engine_re;
  logic signed [11:0] engine_im;

  assign engine_first = forward_first || multiply_first;
  assign engine_inverse = multiply_valid;
  assign engine_re = multiply_valid ? multiply_im : forward_i;
  assign engine_im = multiply_valid ? multiply_re : forward_q;

  logic               pair_valid;
  logic               pair_first;
  logic               pair_inverse;
  logic [5:0]         pair_index;
  logic signed [11:0] even_re;
  logic signed [11:0] even_im;
  logic signed [11:0] odd_re;
  logic signed [11:0] odd_im;

  str_transform u_transform (
    .clk          (clk),
    .rst          (rst),
    .in_first     (engine_first),
    .in_inverse   (engine_inverse),
    .in_re        (engine_re),
    .in_im        (engine_im),
    .dly_waddr    (dly_waddr),
    .dly_wen      (dly_wen),
    .dly_wdata    (dly_wdata),
    .dly_raddr    (dly_raddr),
    .dly_ren      (dly_ren),
    .dly_rdata    (dly_rdata),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_inverse (pair_inverse),
    .pair_index   (pair_index),
    .even_re      (even_re),
    .even_im      (even_im),
    .odd_re       (odd_re),
    .odd_im       (odd_im)
  );

  // Pair m holds points 2m and 2m + 1, which are bins (or samples) n and
  // n + 64 with n the bit reverse of m. Word n takes both, n in the low half.
  logic [5:0] word_address;

  assign word_address = {pair_index[0], pair_index[1], pair_index[2], pair_index[3], pair_index[4], pair_index[5]};

  always_ff @(posedge clk) begin
    if (rst) begin
      spc_wen <= 1'b0;
      out_wen <= 1'b0;
    end else begin
      spc_wen <= pair_valid && !pair_inverse;
      out_wen <= pair_valid && pair_inverse;
    end
    spc_waddr <= {frame_parity, word_address};
    out_waddr <= {inverse_bank, word_address};
    spc_wdata <= {odd_im, odd_re, even_im, even_re};
    out_wdata <= {odd_re, odd_im, even_re, even_im};
  end

  // output burst
  logic car_first;
  logic car_last;

  str_burst_reader u_burst_reader (
    .clk           (clk),
    .rst           (rst),
    .block_written (pair_first && pair_inverse),
    .bank          (inverse_bank),
    .out_raddr     (out_raddr),
    .out_ren       (out_ren),
    .out_rdata     (out_rdata),
    .car_valid     (car_valid),
    .car_sym       (car_sym),
    .car_i         (car_i),
    .car_q         (car_q),
    .car_first     (car_first),
    .car_last      (car_last)
  );

  // timing loop
  logic tau_updated;

  str_gardner u_gardner (
    .clk               (clk),
    .rst               (rst),
    .sample_valid      (car_valid),
    .sample_first      (car_first),
    .sample_last       (car_last),
    .sample_even       (car_sym),
    .sample_i          (car_i[11:0]),
    .sample_q          (car_q[11:0]),
    .loop_enable       (loop_enable),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .tau_init          (tau_init),
    .tau               (loop_tau),
    .tau_updated       (tau_updated),
    .slip_request      (slip_request),
    .slip_late         (slip_late),
    .slip_applied      (slip_applied),
    .slip_applied_late (slip_applied_late)
  );

  // checks
  logic       update_owed;
  logic [4:0] update_age;
  logic       forward_ended;
  logic       reset_seen = 1'b0;

  // the checks wait for the first reset, because at the top the lane's reset comes
  // through stage flops without a reset of their own and is random after power-up
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_owed <= 1'b0;
    end else if (car_last) begin
      update_owed <= 1'b1;
    end else if (tau_updated) begin
      update_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || car_last) begin
      update_age <= '0;
    end else if (update_owed && update_age != 5'd31) begin
      update_age <= update_age + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    forward_ended <= forward_valid && !fwd_valid;
  end

  // A read and a write of one address on one edge return X from the macro
  // models. The slope of block b must include the update from the last
  // output of block b-1, and that update must come within 16 cycles of it.
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      a_dly_collision : assert (!(dly_wen && dly_ren && dly_waddr == dly_raddr));
      a_spc_collision : assert (!(spc_wen && spc_ren && spc_waddr == spc_raddr));
      a_out_collision : assert (!(out_wen && out_ren && out_waddr == out_raddr));
      a_engine_overlap : assert (!(forward_valid && multiply_valid));
      a_engine_back_to_back : assert (!multiply_first || forward_ended);
      a_slope_updated : assert (!(slope_load && update_owed));
      a_update_latency : assert (!update_owed || update_age < 5'd16);
    end
  end

endmodule
