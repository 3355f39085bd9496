module str_ram_64x64 #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic [5:0]       waddr,
  input  logic             wen,
  input  logic [WIDTH-1:0] wdata,
  input  logic [5:0]       raddr,
  input  logic             ren,
  output logic [WIDTH-1:0] rdata
);

  logic [63:0] macro_wdata;

  // bits above WIDTH are left open on the macro
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_wdata = 64'(wdata);
  assign rdata = macro_rdata[WIDTH-1:0];

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (macro_rdata)
  );

endmodule
