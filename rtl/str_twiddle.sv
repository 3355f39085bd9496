module str_twiddle #(
  parameter int GROUP_LOG2 = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [GROUP_LOG2-1:0] lookahead_position,
  input  logic                  in_first,
  input  logic                  in_inverse,
  input  logic signed [11:0]    in_re,
  input  logic signed [11:0]    in_im,
  output logic                  out_first,
  output logic                  out_inverse,
  output logic signed [11:0]    out_re,
  output logic signed [11:0]    out_im
);

  // exponent n3 (k1 + 2 k2) of the position in the group
  logic                  k1;
  logic                  k2;
  logic [GROUP_LOG2-3:0] n3;

  assign k1 = lookahead_position[GROUP_LOG2-1];
  assign k2 = lookahead_position[GROUP_LOG2-2];
  assign n3 = lookahead_position[GROUP_LOG2-3:0];

  // Group 8 needs only 2047 and 1447, so it takes a constant multiplier
  // fed with the exponent. The others look up cosine and sine.
  if (GROUP_LOG2 == 3) begin : g_eighth
    logic [1:0] exponent;
    logic [5:0] exponent_delay;

    assign exponent = n3[0] ? {k2, k1} : 2'd0;

    always_ff @(posedge clk) begin
      exponent_delay <= {exponent_delay[3:0], exponent};
    end

    str_eighth_multiply u_multiply (
      .clk      (clk),
      .exponent (exponent_delay[5:4]),
      .in_re    (in_re),
      .in_im    (in_im),
      .out_re   (out_re),
      .out_im   (out_im)
    );
  end else begin : g_general
    logic [GROUP_LOG2-1:0] exponent;
    logic [9:0]            index;
    logic [11:0]           cosine;
    logic [11:0]           sine;

    assign exponent = (k1 ? GROUP_LOG2'(n3) : '0) + (k2 ? GROUP_LOG2'({n3, 1'b0}) : '0);

    always_ff @(posedge clk) begin
      index <= 10'(exponent) << (10 - GROUP_LOG2);
    end

    str_sine_cosine u_sine_cosine (
      .clk    (clk),
      .index  (index),
      .cosine (cosine),
      .sine   (sine)
    );

    str_complex_multiply u_multiply (
      .clk    (clk),
      .in_re  (in_re),
      .in_im  (in_im),
      .cosine (cosine),
      .sine   (sine),
      .out_re (out_re),
      .out_im (out_im)
    );
  end

  logic [2:0] first_delay;
  logic [2:0] inverse_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
    end else begin
      first_delay <= {first_delay[1:0], in_first};
    end
    inverse_delay <= {inverse_delay[1:0], in_inverse};
  end

  assign out_first = first_delay[2];
  assign out_inverse = inverse_delay[2];

endmodule
