module str_butterfly_stage #(
  parameter int SPAN_LOG2    = 5,
  parameter bit ROTATE       = 1'b0,
  parameter int TWIDDLE_LOG2 = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_first,
  input  logic               in_inverse,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic [23:0]        line_push,
  input  logic [23:0]        line_tail,
  output logic               out_first,
  output logic               out_inverse,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam int SPAN = 1 << SPAN_LOG2;
  localparam int QUARTER_BIT = ROTATE ? SPAN_LOG2 + 1 : 0;

  // block position, free running between blocks
  logic [6:0] count;
  logic       active;
  logic       block_inverse;
  logic       in_valid;
  logic       inverse;
  logic [6:0] position;

  assign position = in_first ? 7'd0 : count;
  assign in_valid = in_first || active;
  assign inverse = in_first ? in_inverse : block_inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      active <= 1'b0;
    end else begin
      count <= position + 7'd1;
      if (in_first) begin
        active <= 1'b1;
      end else if (position == 7'd127) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      block_inverse <= in_inverse;
    end
  end

  // The second half of each span pairs with the line. Outside a block
  // the stage only passes the line on, which drains the last block.
  logic butterfly;
  logic rotate;

  assign butterfly = in_valid && position[SPAN_LOG2];
  assign rotate = ROTATE && position[QUARTER_BIT];

  logic signed [11:0] tail_re;
  logic signed [11:0] tail_im;
  logic signed [11:0] sum_re;
  logic signed [11:0] sum_im;
  logic signed [11:0] difference_re;
  logic signed [11:0] difference_im;

  assign tail_re = line_tail[11:0];
  assign tail_im = line_tail[23:12];

  str_butterfly u_butterfly (
    .inverse       (inverse),
    .rotate        (rotate),
    .a_re          (tail_re),
    .a_im          (tail_im),
    .b_re          (in_re),
    .b_im          (in_im),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im)
  );

  assign line_push = butterfly ? {difference_im, difference_re} : {in_im, in_re};

  logic               stage_first;
  logic               stage_inverse;
  logic signed [11:0] stage_re;
  logic signed [11:0] stage_im;

  always_ff @(posedge clk) begin
    stage_re <= butterfly ? sum_re : tail_re;
    stage_im <= butterfly ? sum_im : tail_im;
  end

  // position 0 leaves when position SPAN comes in
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= 1'b0;
      stage_inverse <= 1'b0;
    end else begin
      stage_first <= in_valid && position == 7'(SPAN);
      if (in_valid && position == 7'(SPAN)) begin
        stage_inverse <= inverse;
      end
    end
  end

  // The twiddle looks up its coefficient three cycles ahead, for the
  // point two past the current input position, less the span.
  if (TWIDDLE_LOG2 != 0) begin : g_twiddle
    str_twiddle #(
      .GROUP_LOG2 (TWIDDLE_LOG2)
    ) u_twiddle (
      .clk                (clk),
      .rst                (rst),
      .lookahead_position (TWIDDLE_LOG2'(position + 7'd2 - 7'(SPAN))),
      .in_first           (stage_first),
      .in_inverse         (stage_inverse),
      .in_re              (stage_re),
      .in_im              (stage_im),
      .out_first          (out_first),
      .out_inverse        (out_inverse),
      .out_re             (out_re),
      .out_im             (out_im)
    );
  end else begin : g_direct
    assign out_first = stage_first;
    assign out_inverse = stage_inverse;
    assign out_re = stage_re;
    assign out_im = stage_im;
  end

endmodule
