module str_delay_line #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] push,
  output logic [WIDTH-1:0] tail
);

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= push;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign tail = line[DEPTH-1];

endmodule
