module str_burst_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        block_written,
  input  logic        bank,
  output logic [6:0]  out_raddr,
  output logic        out_ren,
  input  logic [47:0] out_rdata,
  output logic        car_valid,
  output logic        car_sym,
  output logic [15:0] car_i,
  output logic [15:0] car_q,
  output logic        car_first,
  output logic        car_last
);

  // The words of samples 39 and 47 arrive latest against their read
  // slots (pairs 57 and 61). Starting the burst 107 cycles after the
  // first pair leaves, both are read on the edge after their write.
  localparam int START_WAIT = 107;

  logic       waiting;
  logic [6:0] wait_count;
  logic       start;

  assign start = waiting && wait_count == 7'(START_WAIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (block_written) begin
      waiting <= 1'b1;
    end else if (start) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_written) begin
      wait_count <= 7'd0;
    end else if (waiting) begin
      wait_count <= wait_count + 7'd1;
    end
  end

  // read kept samples 32 to 127, one a cycle
  logic       read_active;
  logic       read_bank;
  logic [6:0] read_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
    end else if (read_sample == 7'd127) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sample <= 7'd32;
      read_bank <= 1'b0;
    end else if (start) begin
      read_sample <= 7'd32;
      read_bank <= bank;
    end else if (read_active) begin
      read_sample <= read_sample + 7'd1;
    end
  end

  assign out_ren = read_active;
  assign out_raddr = {read_bank, read_sample[5:0]};

  // macro read, then the read data register
  logic        pending_valid;
  logic [6:0]  pending_sample;
  logic        word_valid;
  logic [6:0]  word_sample;
  logic [47:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      pending_valid <= read_active;
      word_valid <= pending_valid;
    end
    pending_sample <= read_sample;
    word_sample <= pending_sample;
    if (pending_valid) begin
      word <= out_rdata;
    end
  end

  // carrier output, sample n in the low half of its word and n + 64 in the high half
  always_ff @(posedge clk) begin
    if (rst) begin
      car_valid <= 1'b0;
      car_sym <= 1'b0;
      car_first <= 1'b0;
      car_last <= 1'b0;
      car_i <= '0;
      car_q <= '0;
    end else begin
      car_valid <= word_valid;
      car_sym <= word_valid && !word_sample[0];
      car_first <= word_valid && word_sample == 7'd32;
      car_last <= word_valid && word_sample == 7'd127;
      if (word_valid) begin
        car_i <= 16'(signed'(word_sample[6] ? word[35:24] : word[11:0]));
        car_q <= 16'(signed'(word_sample[6] ? word[47:36] : word[23:12]));
      end
    end
  end

endmodule
