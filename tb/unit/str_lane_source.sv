`timescale 1ns / 1ps

module str_lane_source (
  input  logic        clk,
  output logic [65:0] data
);

  localparam logic [11:0] POLYNOMIAL = 12'h80F;

  // bench controls
  int unsigned invalid_headers = 0;
  bit          corrupt_payload = 1'b0;
  bit          break_pattern = 1'b0;
  bit          frozen = 1'b0;

  // state
  longint unsigned block_number = 0;
  logic [63:0]     scrambled_previous = '0;
  logic [11:0]     crc_running = '0;
  logic [11:0]     crc_last = '0;
  logic [31:0]     sync_word;
  logic [31:0]     sync_word_next;
  bit              pattern_broken = 1'b0;
  int unsigned     corrupted_blocks = 0;

  function automatic logic [15:0] sample_i(input longint unsigned n);
    return {n[11:0], n[15:12] ^ 4'h9};
  endfunction

  function automatic logic [15:0] sample_q(input longint unsigned n);
    return {~n[11:0] ^ 12'h5A5, n[3:0]};
  endfunction

  function automatic logic [63:0] payload(input longint unsigned block);
    return {sample_q(2 * block + 1), sample_i(2 * block + 1), sample_q(2 * block), sample_i(2 * block)};
  endfunction

  function automatic logic [31:0] make_sync_word(input logic [11:0] crc);
    logic [31:0] word;
    word = '0;
    {word[0], word[1], word[2], word[4], word[5], word[6]} = crc[11:6];
    {word[8], word[9], word[10], word[12], word[13], word[14]} = crc[5:0];
    {word[3], word[7], word[11], word[15], word[19], word[23], word[31]} = 7'h7F;
    {word[16], word[17], word[18], word[20], word[21], word[22], word[24], word[25]} = 8'($urandom);
    return word;
  endfunction

  initial begin
    sync_word = make_sync_word(12'd0);
    data = '0;
  end

  task automatic next_block();
    logic [63:0] plain;
    logic [63:0] scrambled;
    logic        previous_bit;
    logic        feedback;
    int          position;
    logic        sync_bit;
    logic [1:0]  header;
    position = int'(block_number % 32);
    if (position == 0) begin
      pattern_broken = break_pattern;
      break_pattern = 1'b0;
    end
    plain = payload(block_number);
    for (int i = 0; i < 64; i++) begin
      scrambled[i] = plain[i]
                   ^ ((i >= 39) ? scrambled[i - 39] : scrambled_previous[i + 25])
                   ^ ((i >= 58) ? scrambled[i - 58] : scrambled_previous[i + 6]);
    end
    scrambled_previous = scrambled;
    for (int i = 0; i < 64; i++) begin
      feedback = crc_running[11] ^ scrambled[i];
      crc_running = {crc_running[10:0], 1'b0} ^ (feedback ? POLYNOMIAL : 12'd0);
    end
    sync_bit = sync_word[position];
    if (pattern_broken && position == 27) begin
      sync_bit = 1'b1;
    end
    header = sync_bit ? 2'b10 : 2'b01;
    if (invalid_headers != 0) begin
      header = $urandom_range(1) ? 2'b00 : 2'b11;
      invalid_headers--;
    end
    if (corrupt_payload) begin
      scrambled[$urandom_range(63)] ^= 1'b1;
      corrupt_payload = 1'b0;
      corrupted_blocks++;
    end
    data = {header, scrambled};
    if (position == 31) begin
      crc_last = crc_running;
      crc_running = '0;
      sync_word = make_sync_word(crc_last);
    end
    block_number++;
  endtask

  always @(posedge clk) begin
    if (!frozen) begin
      #0.3;
      next_block();
    end
  end

endmodule
