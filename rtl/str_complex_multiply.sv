module str_complex_multiply (
  input  logic               clk,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  // product by (cosine - j sine)
  logic signed [24:0] re_sum;
  logic signed [24:0] im_sum;

  str_product_sum #(
    .DATA_WIDTH   (12),
    .FACTOR_WIDTH (12)
  ) u_re (
    .clk      (clk),
    .a        (in_re),
    .a_factor (cosine),
    .b        (in_im),
    .b_factor (sine),
    .negate_b (1'b0),
    .sum      (re_sum)
  );

  str_product_sum #(
    .DATA_WIDTH   (12),
    .FACTOR_WIDTH (12)
  ) u_im (
    .clk      (clk),
    .a        (in_im),
    .a_factor (cosine),
    .b        (in_re),
    .b_factor (sine),
    .negate_b (1'b1),
    .sum      (im_sum)
  );

  // scale by 2^-11
  logic signed [13:0] re_scaled;
  logic signed [13:0] im_scaled;

  always_ff @(posedge clk) begin
    re_scaled <= 14'(re_sum >>> 11);
    im_scaled <= 14'(im_sum >>> 11);
  end

  // saturation
  always_ff @(posedge clk) begin
    out_re <= saturate(re_scaled);
    out_im <= saturate(im_scaled);
  end

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sh7ff;
    end
    if (value < -14'sd2048) begin
      return 12'sh800;
    end
    return value[11:0];
  endfunction

endmodule
