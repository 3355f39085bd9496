module str_descrambler (
  input  logic        clk,
  input  logic [63:0] scrambled,
  output logic [63:0] descrambled
);

  // self-synchronous, so it needs no reset and is right from the second block
  logic [63:0]  previous;
  logic [127:0] stream;

  assign stream = {scrambled, previous};

  always_ff @(posedge clk) begin
    previous <= scrambled;
    for (int i = 0; i < 64; i++) begin
      descrambled[i] <= stream[64 + i] ^ stream[25 + i] ^ stream[6 + i];
    end
  end

endmodule
