module str_sine_cosine #(
  parameter bit NEGATE_SINE = 1'b0
) (
  input  logic        clk,
  input  logic [9:0]  index,
  output logic [11:0] cosine,
  output logic [11:0] sine
);

  logic [10:0] table_sine;
  logic [10:0] table_cosine;
  logic [10:0] first_quadrant_sine;
  logic [10:0] first_quadrant_cosine;
  logic [1:0]  quadrant;

  str_sine_table u_table (
    .index  (index[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  always_ff @(posedge clk) begin
    first_quadrant_sine <= table_sine;
    first_quadrant_cosine <= table_cosine;
    quadrant <= index[9:8];
  end

  // quadrant fold and sign
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign sine_magnitude = quadrant[0] ? first_quadrant_cosine : first_quadrant_sine;
  assign cosine_magnitude = quadrant[0] ? first_quadrant_sine : first_quadrant_cosine;
  assign sine_negative = quadrant[1] ^ NEGATE_SINE;
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  always_ff @(posedge clk) begin
    sine <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
  end

endmodule
