module str_crc12 (
  input  logic [11:0] crc_in,
  input  logic [63:0] data,
  output logic [11:0] crc_out
);

  localparam logic [11:0] POLYNOMIAL = 12'h80F;

  // the serial update run on each unit input gives the taps of every output bit
  function automatic logic [75:0] taps(input logic [3:0] out_bit);
    logic [75:0] mask;
    logic [11:0] crc;
    logic [63:0] bits;
    logic        feedback;
    for (int source = 0; source < 76; source++) begin
      crc = (source >= 64) ? (12'd1 << (source - 64)) : 12'd0;
      bits = (source < 64) ? (64'd1 << source) : 64'd0;
      for (int i = 0; i < 64; i++) begin
        feedback = crc[11] ^ bits[i];
        crc = {crc[10:0], 1'b0} ^ (feedback ? POLYNOMIAL : 12'd0);
      end
      mask[source] = crc[out_bit];
    end
    return mask;
  endfunction

  logic [75:0] state_and_data;

  assign state_and_data = {crc_in, data};

  for (genvar j = 0; j < 12; j++) begin : g_bit
    localparam logic [75:0] TAPS = taps(4'(j));
    assign crc_out[j] = ^(state_and_data & TAPS);
  end

endmodule
