module str_butterfly (
  input  logic               inverse,
  input  logic               rotate,
  input  logic signed [11:0] a_re,
  input  logic signed [11:0] a_im,
  input  logic signed [11:0] b_re,
  input  logic signed [11:0] b_im,
  output logic signed [11:0] sum_re,
  output logic signed [11:0] sum_im,
  output logic signed [11:0] difference_re,
  output logic signed [11:0] difference_im
);

  // The -j rotation of b is folded into the adders. sat12(-b_re) is
  // ~b_re + 1 except at -2048, where the carry-in is dropped instead.
  logic               b_re_minimum;
  logic signed [12:0] sum_re_operand;
  logic signed [12:0] sum_im_operand;
  logic signed [12:0] difference_re_operand;
  logic signed [12:0] difference_im_operand;
  logic               sum_im_carry;
  logic               difference_re_carry;
  logic               difference_im_carry;

  assign b_re_minimum = b_re == -12'sd2048;

  always_comb begin
    if (rotate) begin
      sum_re_operand = 13'(b_im);
      sum_im_operand = ~13'(b_re);
      sum_im_carry = !b_re_minimum;
      difference_re_operand = ~13'(b_im);
      difference_re_carry = 1'b1;
      difference_im_operand = 13'(b_re);
      difference_im_carry = b_re_minimum;
    end else begin
      sum_re_operand = 13'(b_re);
      sum_im_operand = 13'(b_im);
      sum_im_carry = 1'b0;
      difference_re_operand = ~13'(b_re);
      difference_re_carry = 1'b1;
      difference_im_operand = ~13'(b_im);
      difference_im_carry = 1'b1;
    end
  end

  logic signed [12:0] full_sum_re;
  logic signed [12:0] full_sum_im;
  logic signed [12:0] full_difference_re;
  logic signed [12:0] full_difference_im;

  assign full_sum_re = 13'(a_re) + sum_re_operand;
  assign full_sum_im = 13'(a_im) + sum_im_operand + 13'(sum_im_carry);
  assign full_difference_re = 13'(a_re) + difference_re_operand + 13'(difference_re_carry);
  assign full_difference_im = 13'(a_im) + difference_im_operand + 13'(difference_im_carry);

  assign sum_re = scale(full_sum_re, inverse);
  assign sum_im = scale(full_sum_im, inverse);
  assign difference_re = scale(full_difference_re, inverse);
  assign difference_im = scale(full_difference_im, inverse);

  // halved in the forward direction, saturated in the inverse
  function automatic logic signed [11:0] scale(input logic signed [12:0] value, input logic saturate);
    if (!saturate) begin
      return value[12:1];
    end
    if (value[12] != value[11]) begin
      return value[12] ? 12'sh800 : 12'sh7ff;
    end
    return value[11:0];
  endfunction

endmodule
