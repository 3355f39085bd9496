module str_eighth_multiply (
  input  logic               clk,
  input  logic [1:0]         exponent,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  // Product by W8^exponent, scaled by 2^-11 and saturated. The factors are
  // S[256] = 2047 on the axes and S[128] = 1447 on the diagonals, so each
  // output is one operand times 2048 - 1 or 2048 - 601.

  // operand
  logic signed [13:0] re_operand;
  logic signed [13:0] im_operand;
  logic signed [13:0] re_diagonal;
  logic signed [13:0] im_diagonal;
  logic signed [13:0] re_next;
  logic signed [13:0] im_next;

  always_comb begin
    case (exponent)
      2'd0: begin
        re_next = 14'(in_re);
        im_next = 14'(in_im);
      end
      2'd1: begin
        re_next = 14'(in_re) + 14'(in_im);
        im_next = 14'(in_im) - 14'(in_re);
      end
      2'd2: begin
        re_next = 14'(in_im);
        im_next = -14'(in_re);
      end
      default: begin
        re_next = 14'(in_im) - 14'(in_re);
        im_next = -14'(in_re) - 14'(in_im);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    re_operand <= re_next;
    im_operand <= im_next;
    re_diagonal <= exponent[0] ? re_next : '0;
    im_diagonal <= exponent[0] ? im_next : '0;
  end

  // constant product, 601 = 512 + 64 + 16 + 8 + 1
  logic signed [13:0] re_scaled;
  logic signed [13:0] im_scaled;

  always_ff @(posedge clk) begin
    re_scaled <= 14'(((26'(re_operand) <<< 11) - 26'(re_operand) - (26'(re_diagonal) <<< 9) - (26'(re_diagonal) <<< 6)
                      - (26'(re_diagonal) <<< 4) - (26'(re_diagonal) <<< 3)) >>> 11);
    im_scaled <= 14'(((26'(im_operand) <<< 11) - 26'(im_operand) - (26'(im_diagonal) <<< 9) - (26'(im_diagonal) <<< 6)
                      - (26'(im_diagonal) <<< 4) - (26'(im_diagonal) <<< 3)) >>> 11);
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
