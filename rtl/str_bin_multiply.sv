module str_bin_multiply (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               bank,
  input  logic [17:0]        tau,
  output logic               slope_load,
  output logic [17:0]        block_tau,
  output logic [6:0]         coefficient_address,
  input  logic [15:0]        coefficient,
  output logic [6:0]         spc_raddr,
  output logic               spc_ren,
  input  logic [47:0]        spc_rdata,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  // spectrum read, bins in natural order, bin k and k + 64 share a word
  logic       read_active;
  logic       read_bank;
  logic [6:0] read_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
    end else if (read_bin == 7'd127) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bin <= 7'd0;
      read_bank <= 1'b0;
    end else if (start) begin
      read_bin <= 7'd0;
      read_bank <= bank;
    end else if (read_active) begin
      read_bin <= read_bin + 7'd1;
    end
  end

  assign spc_ren = read_active;
  assign spc_raddr = {read_bank, read_bin[5:0]};

  // coefficient and ramp fetch, while the macro reads
  logic       fetch_active;
  logic [6:0] fetch_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
    end else begin
      fetch_active <= read_active;
    end
    fetch_bin <= read_bin;
  end

  assign coefficient_address = fetch_bin;
  assign slope_load = fetch_active && fetch_bin == 7'd0;

  // The slope 131072 + tau is tau with its sign bit inverted. The
  // accumulator restarts at bin 64, the first negative frequency.
  logic [17:0] slope;
  logic [19:0] phase;

  always_ff @(posedge clk) begin
    if (slope_load) begin
      slope <= {~tau[17], tau[16:0]};
    end
    if (fetch_active) begin
      if (fetch_bin == 7'd0) begin
        phase <= 20'd0;
      end else if (fetch_bin == 7'd64) begin
        phase <= {slope[13:0], 6'd0};
      end else begin
        phase <= phase - 20'(slope);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_tau <= '0;
    end else if (slope_load) begin
      block_tau <= tau;
    end
  end

  // bin data and coefficient registers
  logic               data_active;
  logic [6:0]         data_bin;
  logic [47:0]        spectrum_word;
  logic signed [15:0] coefficient_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_active <= 1'b0;
    end else begin
      data_active <= fetch_active;
    end
    data_bin <= fetch_bin;
    if (fetch_active) begin
      spectrum_word <= spc_rdata;
      coefficient_value <= coefficient;
    end
  end

  // coefficient multiply
  logic signed [11:0] bin_re;
  logic signed [11:0] bin_im;
  logic signed [28:0] re_product;
  logic signed [28:0] im_product;

  assign bin_re = data_bin[6] ? spectrum_word[35:24] : spectrum_word[11:0];
  assign bin_im = data_bin[6] ? spectrum_word[47:36] : spectrum_word[23:12];

  str_product_sum #(
    .DATA_WIDTH   (12),
    .FACTOR_WIDTH (16),
    .B_TERMS      (1'b0),
    .KEPT         (2)
  ) u_re_product (
    .clk      (clk),
    .a        (bin_re),
    .a_factor (coefficient_value),
    .b        (12'sd0),
    .b_factor (16'sd0),
    .negate_b (1'b0),
    .sum      (re_product)
  );

  str_product_sum #(
    .DATA_WIDTH   (12),
    .FACTOR_WIDTH (16),
    .B_TERMS      (1'b0),
    .KEPT         (2)
  ) u_im_product (
    .clk      (clk),
    .a        (bin_im),
    .a_factor (coefficient_value),
    .b        (12'sd0),
    .b_factor (16'sd0),
    .negate_b (1'b0),
    .sum      (im_product)
  );

  logic signed [11:0] scaled_re;
  logic signed [11:0] scaled_im;

  always_ff @(posedge clk) begin
    scaled_re <= saturate(15'(re_product >>> 14));
    scaled_im <= saturate(15'(im_product >>> 14));
  end

  // ramp rotation by c + j s, the twiddle multiply with the sine negated
  logic [11:0] cosine;
  logic [11:0] negated_sine;

  str_sine_cosine #(
    .NEGATE_SINE (1'b1)
  ) u_sine_cosine (
    .clk    (clk),
    .index  (phase[19:10]),
    .cosine (cosine),
    .sine   (negated_sine)
  );

  str_complex_multiply u_rotate (
    .clk    (clk),
    .in_re  (scaled_re),
    .in_im  (scaled_im),
    .cosine (cosine),
    .sine   (negated_sine),
    .out_re (out_re),
    .out_im (out_im)
  );

  // flags alongside the five data stages
  logic [4:0] valid_delay;
  logic [4:0] first_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[3:0], data_active};
      first_delay <= {first_delay[3:0], data_active && data_bin == 7'd0};
    end
  end

  assign out_valid = valid_delay[4];
  assign out_first = first_delay[4];

  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sh7ff;
    end
    if (value < -15'sd2048) begin
      return 12'sh800;
    end
    return value[11:0];
  endfunction

endmodule
