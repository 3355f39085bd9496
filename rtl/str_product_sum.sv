module str_product_sum #(
  parameter int DATA_WIDTH   = 12,
  parameter int FACTOR_WIDTH = 12,
  parameter bit B_TERMS      = 1'b1,
  parameter int KEPT         = 4
) (
  input  logic                                   clk,
  input  logic signed [DATA_WIDTH-1:0]           a,
  input  logic signed [FACTOR_WIDTH-1:0]         a_factor,
  input  logic signed [DATA_WIDTH-1:0]           b,
  input  logic signed [FACTOR_WIDTH-1:0]         b_factor,
  input  logic                                   negate_b,
  output logic signed [DATA_WIDTH+FACTOR_WIDTH:0] sum
);

  // a a_factor + b b_factor, or minus b b_factor, with the factors taken as
  // radix-4 digits. The registered stage selects the terms and reduces them
  // in carry-save form to KEPT rows (2 or 4). sum adds those rows without a
  // register, so the caller puts its own stage after it. Without B_TERMS
  // the b inputs are ignored.
  localparam int DIGITS = FACTOR_WIDTH / 2;
  localparam int WIDTH = DATA_WIDTH + FACTOR_WIDTH + 1;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int USED_ROWS = B_TERMS ? ROWS : DIGITS + 1;

  typedef logic [WIDTH-1:0] row_t;
  typedef row_t [ROWS-1:0]  term_rows_t;
  typedef row_t [KEPT-1:0]  kept_rows_t;

  // digit d is read from factor bits 2d + 1, 2d and 2d - 1
  logic [FACTOR_WIDTH:0] a_bits;
  logic [FACTOR_WIDTH:0] b_bits;
  logic [2:0]            a_window [DIGITS];
  logic [2:0]            b_window [DIGITS];

  assign a_bits = {a_factor, 1'b0};
  assign b_bits = {b_factor, 1'b0};

  for (genvar d = 0; d < DIGITS; d++) begin : g_window
    assign a_window[d] = a_bits[2*d+2:2*d];
    assign b_window[d] = b_bits[2*d+2:2*d];
  end

  // terms of a, their carry row, then the same for b
  term_rows_t terms;

  always_comb begin
    terms = '0;
    for (int d = 0; d < DIGITS; d++) begin
      terms[d] = WIDTH'(term(a, a_window[d], 1'b0)) << (2 * d);
      terms[DIGITS][2*d] = term_negative(a_window[d], 1'b0);
      terms[DIGITS+1+d] = WIDTH'(term(b, b_window[d], negate_b)) << (2 * d);
      terms[2*DIGITS+1][2*d] = term_negative(b_window[d], negate_b);
    end
  end

  kept_rows_t kept;

  always_ff @(posedge clk) begin
    kept <= reduce(terms);
  end

  // last compressor levels and the carry-propagate add
  if (KEPT == 4) begin : g_four_rows
    row_t first_sum;
    row_t first_carry;
    row_t second_sum;
    row_t second_carry;

    assign first_sum = kept[0] ^ kept[1] ^ kept[2];
    assign first_carry = majority(kept[0], kept[1], kept[2]) << 1;
    assign second_sum = first_sum ^ first_carry ^ kept[3];
    assign second_carry = majority(first_sum, first_carry, kept[3]) << 1;
    assign sum = second_sum + second_carry;
  end else begin : g_two_rows
    assign sum = kept[0] + kept[1];
  end

  // x times the digit of a window, negated when asked. A negative term is
  // returned inverted, and its +1 goes in a carry row.
  function automatic logic signed [DATA_WIDTH+1:0] term(input logic signed [DATA_WIDTH-1:0] x, input logic [2:0] window, input logic negate);
    logic signed [DATA_WIDTH+1:0] magnitude;
    case (window)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = (DATA_WIDTH+2)'(x);
      3'b011, 3'b100: magnitude = (DATA_WIDTH+2)'(x) <<< 1;
      default: magnitude = '0;
    endcase
    return term_negative(window, negate) ? ~magnitude : magnitude;
  endfunction

  function automatic logic term_negative(input logic [2:0] window, input logic negate);
    case (window)
      3'b000, 3'b111: return 1'b0;
      3'b100, 3'b101, 3'b110: return !negate;
      default: return negate;
    endcase
  endfunction

  function automatic row_t majority(input row_t x, input row_t y, input row_t z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // Each level passes the rows three at a time through 3:2 compressors
  // until KEPT remain. Every row has the full width, so the rows add up
  // modulo 2^WIDTH and the signs come out right.
  function automatic kept_rows_t reduce(input term_rows_t rows);
    term_rows_t current;
    term_rows_t next;
    int         count;
    int         filled;
    current = rows;
    count = USED_ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > KEPT) begin
        next = '0;
        filled = 0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (3 * g + 2 < count) begin
            next[filled] = current[3*g] ^ current[3*g+1] ^ current[3*g+2];
            next[filled+1] = majority(current[3*g], current[3*g+1], current[3*g+2]) << 1;
            filled = filled + 2;
          end
        end
        for (int r = 0; r < ROWS; r++) begin
          if (r >= 3 * (count / 3) && r < count) begin
            next[filled] = current[r];
            filled = filled + 1;
          end
        end
        current = next;
        count = filled;
      end
    end
    return current[KEPT-1:0];
  endfunction

endmodule
