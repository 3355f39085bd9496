module str_clock_divider (
  input  logic clk,
  input  logic rst,
  output logic divided_clk,
  output logic ctl_phase
);

  // held high through reset, so the first rising edge after it comes on the second core edge
  always_ff @(posedge clk) begin
    if (rst) begin
      divided_clk <= 1'b1;
    end else begin
      divided_clk <= ~divided_clk;
    end
  end

  // a flop of its own rather than a load on the clock net, kept in step by the common reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_phase <= 1'b0;
    end else begin
      ctl_phase <= ~ctl_phase;
    end
  end

endmodule
