module str_transform (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_first,
  input  logic               in_inverse,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic [5:0]         dly_waddr,
  output logic               dly_wen,
  output logic [23:0]        dly_wdata,
  output logic [5:0]         dly_raddr,
  output logic               dly_ren,
  input  logic [23:0]        dly_rdata,
  output logic               pair_valid,
  output logic               pair_first,
  output logic               pair_inverse,
  output logic [5:0]         pair_index,
  output logic signed [11:0] even_re,
  output logic signed [11:0] even_im,
  output logic signed [11:0] odd_re,
  output logic signed [11:0] odd_im
);

  // span 64, its line in the delay-line RAM
  logic [23:0]        push_64;
  logic [23:0]        tail_64;
  logic               first_64;
  logic               inverse_64;
  logic signed [11:0] re_64;
  logic signed [11:0] im_64;

  str_butterfly_stage #(
    .SPAN_LOG2    (6),
    .ROTATE       (1'b0),
    .TWIDDLE_LOG2 (0)
  ) u_stage_64 (
    .clk         (clk),
    .rst         (rst),
    .in_first    (in_first),
    .in_inverse  (in_inverse),
    .in_re       (in_re),
    .in_im       (in_im),
    .line_push   (push_64),
    .line_tail   (tail_64),
    .out_first   (first_64),
    .out_inverse (inverse_64),
    .out_re      (re_64),
    .out_im      (im_64)
  );

  // Push to tail is 64 cycles through the write data register, the macro
  // and the read data register. Reading 3 words ahead of the write address
  // leaves a word 61 cycles in the macro and keeps the two addresses apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      dly_wen <= 1'b0;
      dly_ren <= 1'b0;
      dly_waddr <= 6'd0;
      dly_raddr <= 6'd3;
    end else begin
      dly_wen <= 1'b1;
      dly_ren <= 1'b1;
      dly_waddr <= dly_waddr + 6'd1;
      dly_raddr <= dly_raddr + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    dly_wdata <= push_64;
    tail_64 <= dly_rdata;
  end

  // span 32, -j rotation and twiddle of group 128
  logic [23:0]        push_32;
  logic [23:0]        tail_32;
  logic               first_w128;
  logic               inverse_w128;
  logic signed [11:0] re_w128;
  logic signed [11:0] im_w128;

  str_butterfly_stage #(
    .SPAN_LOG2    (5),
    .ROTATE       (1'b1),
    .TWIDDLE_LOG2 (7)
  ) u_stage_32 (
    .clk         (clk),
    .rst         (rst),
    .in_first    (first_64),
    .in_inverse  (inverse_64),
    .in_re       (re_64),
    .in_im       (im_64),
    .line_push   (push_32),
    .line_tail   (tail_32),
    .out_first   (first_w128),
    .out_inverse (inverse_w128),
    .out_re      (re_w128),
    .out_im      (im_w128)
  );

  str_delay_line #(
    .DEPTH (32),
    .WIDTH (24)
  ) u_line_32 (
    .clk  (clk),
    .push (push_32),
    .tail (tail_32)
  );

  // span 16
  logic [23:0]        push_16;
  logic [23:0]        tail_16;
  logic               first_16;
  logic               inverse_16;
  logic signed [11:0] re_16;
  logic signed [11:0] im_16;

  str_butterfly_stage #(
    .SPAN_LOG2    (4),
    .ROTATE       (1'b0),
    .TWIDDLE_LOG2 (0)
  ) u_stage_16 (
    .clk         (clk),
    .rst         (rst),
    .in_first    (first_w128),
    .in_inverse  (inverse_w128),
    .in_re       (re_w128),
    .in_im       (im_w128),
    .line_push   (push_16),
    .line_tail   (tail_16),
    .out_first   (first_16),
    .out_inverse (inverse_16),
    .out_re      (re_16),
    .out_im      (im_16)
  );

  str_delay_line #(
    .DEPTH (16),
    .WIDTH (24)
  ) u_line_16 (
    .clk  (clk),
    .push (push_16),
    .tail (tail_16)
  );

  // span 8, -j rotation and twiddle of group 32
  logic [23:0]        push_8;
  logic [23:0]        tail_8;
  logic               first_w32;
  logic               inverse_w32;
  logic signed [11:0] re_w32;
  logic signed [11:0] im_w32;

  str_butterfly_stage #(
    .SPAN_LOG2    (3),
    .ROTATE       (1'b1),
    .TWIDDLE_LOG2 (5)
  ) u_stage_8 (
    .clk         (clk),
    .rst         (rst),
    .in_first    (first_16),
    .in_inverse  (inverse_16),
    .in_re       (re_16),
    .in_im       (im_16),
    .line_push   (push_8),
    .line_tail   (tail_8),
    .out_first   (first_w32),
    .out_inverse (inverse_w32),
    .out_re      (re_w32),
    .out_im      (im_w32)
  );

  str_delay_line #(
    .DEPTH (8),
    .WIDTH (24)
  ) u_line_8 (
    .clk  (clk),
    .push (push_8),
    .tail (tail_8)
  );

  // span 4
  logic [23:0]        push_4;
  logic [23:0]        tail_4;
  logic               first_4;
  logic               inverse_4;
  logic signed [11:0] re_4;
  logic signed [11:0] im_4;

  str_butterfly_stage #(
    .SPAN_LOG2    (2),
    .ROTATE       (1'b0),
    .TWIDDLE_LOG2 (0)
  ) u_stage_4 (
    .clk         (clk),
    .rst         (rst),
    .in_first    (first_w32),
    .in_inverse  (inverse_w32),
    .in_re       (re_w32),
    .in_im       (im_w32),
    .line_push   (push_4),
    .line_tail   (tail_4),
    .out_first   (first_4),
    .out_inverse (inverse_4),
    .out_re      (re_4),
    .out_im      (im_4)
  );

  str_delay_line #(
    .DEPTH (4),
    .WIDTH (24)
  ) u_line_4 (
    .clk  (clk),
    .push (push_4),
    .tail (tail_4)
  );

  // span 2, -j rotation and twiddle of group 8
  logic [23:0]        push_2;
  logic [23:0]        tail_2;
  logic               first_w8;
  logic               inverse_w8;
  logic signed [11:0] re_w8;
  logic signed [11:0] im_w8;

  str_butterfly_stage #(
    .SPAN_LOG2    (1),
    .ROTATE       (1'b1),
    .TWIDDLE_LOG2 (3)
  ) u_stage_2 (
    .clk         (clk),
    .rst         (rst),
    .in_first    (first_4),
    .in_inverse  (inverse_4),
    .in_re       (re_4),
    .in_im       (im_4),
    .line_push   (push_2),
    .line_tail   (tail_2),
    .out_first   (first_w8),
    .out_inverse (inverse_w8),
    .out_re      (re_w8),
    .out_im      (im_w8)
  );

  str_delay_line #(
    .DEPTH (2),
    .WIDTH (24)
  ) u_line_2 (
    .clk  (clk),
    .push (push_2),
    .tail (tail_2)
  );

  // Span 1. Both results of a pair are ready in one cycle, so they leave
  // as one word, and the line is the register holding the even point.
  logic [6:0]         count_1;
  logic               active_1;
  logic               block_inverse_1;
  logic [6:0]         position_1;
  logic               valid_1;
  logic signed [11:0] held_re;
  logic signed [11:0] held_im;

  assign position_1 = first_w8 ? 7'd0 : count_1;
  assign valid_1 = first_w8 || active_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_1 <= '0;
      active_1 <= 1'b0;
    end else begin
      count_1 <= position_1 + 7'd1;
      if (first_w8) begin
        active_1 <= 1'b1;
      end else if (position_1 == 7'd127) begin
        active_1 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_re <= re_w8;
    held_im <= im_w8;
    if (first_w8) begin
      block_inverse_1 <= inverse_w8;
    end
  end

  str_butterfly u_butterfly_1 (
    .inverse       (block_inverse_1),
    .rotate        (1'b0),
    .a_re          (held_re),
    .a_im          (held_im),
    .b_re          (re_w8),
    .b_im          (im_w8),
    .sum_re        (even_re),
    .sum_im        (even_im),
    .difference_re (odd_re),
    .difference_im (odd_im)
  );

  assign pair_valid = valid_1 && position_1[0];
  assign pair_first = valid_1 && position_1 == 7'd1;
  assign pair_inverse = block_inverse_1;
  assign pair_index = position_1[6:1];

endmodule
