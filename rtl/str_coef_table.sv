module str_coef_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [6:0]  read_address,
  output logic [15:0] read_data,
  input  logic [6:0]  bin_address,
  output logic [15:0] bin_coefficient
);

  logic [15:0] word [128];

  // one gated clock per word, enabled by a write to that word
  for (genvar k = 0; k < 128; k++) begin : g_word
    logic        word_clk;
    logic [15:0] value;

    str_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_address == 7'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= write_data;
    end

    assign word[k] = value;
  end

  always_ff @(posedge clk) begin
    read_data <= word[read_address];
  end

  assign bin_coefficient = word[bin_address];

endmodule
