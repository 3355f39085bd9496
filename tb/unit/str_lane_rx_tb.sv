`timescale 1ns / 1ps

module str_lane_rx_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [65:0] rx_data;
  logic        sh_lock;
  logic        mb_lock;
  logic        block_locked;
  logic        block_start;
  logic [63:0] block_samples;
  logic        header_error;
  logic        crc_error;
  logic        lock_lost;

  always #4 clk = ~clk;

  str_lane_source u_source (
    .clk  (clk),
    .data (rx_data)
  );

  str_lane_rx u_dut (
    .clk           (clk),
    .rst           (rst),
    .rx_data       (rx_data),
    .sh_lock       (sh_lock),
    .mb_lock       (mb_lock),
    .block_locked  (block_locked),
    .block_start   (block_start),
    .block_samples (block_samples),
    .header_error  (header_error),
    .crc_error     (crc_error),
    .lock_lost     (lock_lost)
  );

  // reference receiver, one block per call
  bit          ref_sh = 0;
  bit          ref_mb = 0;
  int          valid_run = 0;
  int          window = 0;
  int          invalid = 0;
  bit          sync_bits [$];
  longint      last_pattern = -1;
  longint      search_index = 0;
  int          position = 0;
  logic [11:0] crc_acc;
  logic [11:0] crc_prev;
  bit          crc_prev_valid = 0;
  logic [11:0] crc_rx;
  int          crc_bit_count;

  typedef struct packed {
    logic        sh_lock;
    logic        mb_lock;
    logic        block_locked;
    logic        block_start;
    logic        header_error;
    logic        crc_error;
    logic        lock_lost;
    longint      block;
  } expect_t;

  function automatic expect_t reference(input logic [65:0] d, input longint block);
    expect_t e;
    bit valid;
    bit sync;
    bit drop;
    bit pattern;
    int last;
    logic fb;
    valid = d[65] ^ d[64];
    sync = d[65];
    drop = 0;
    e = '0;
    e.block = block;
    e.block_locked = ref_mb;
    e.block_start = ref_mb && position == 0;
    if (!ref_sh) begin
      if (valid) begin
        valid_run++;
        if (valid_run == 64) begin
          ref_sh = 1;
          valid_run = 0;
          window = 0;
          invalid = 0;
        end
      end else begin
        valid_run = 0;
      end
      sync_bits.delete();
      last_pattern = -1;
      ref_mb = 0;
      crc_prev_valid = 0;
    end else begin
      e.header_error = !valid;
      window++;
      if (!valid) invalid++;
      if (invalid == 16) begin
        drop = 1;
        ref_sh = 0;
        valid_run = 0;
      end else if (window == 64) begin
        window = 0;
        invalid = 0;
      end
      if (drop) begin
        if (ref_mb) e.lock_lost = 1;
        ref_mb = 0;
        sync_bits.delete();
        last_pattern = -1;
        crc_prev_valid = 0;
      end else begin
        sync_bits.push_back(sync);
        search_index++;
        last = sync_bits.size() - 1;
        pattern = last >= 4
               && sync_bits[last - 4] == 0 && sync_bits[last - 3] == 0 && sync_bits[last - 2] == 0
               && sync_bits[last - 1] == 0 && sync_bits[last] == 1;
        if (ref_mb) begin
          if (position == 0) begin
            crc_acc = 0;
            crc_bit_count = 0;
          end
          for (int i = 0; i < 64; i++) begin
            fb = crc_acc[11] ^ d[i];
            crc_acc = {crc_acc[10:0], 1'b0} ^ (fb ? 12'h80F : 12'h000);
          end
          if (position < 15 && position % 4 != 3) begin
            crc_rx[11 - crc_bit_count] = sync;
            crc_bit_count++;
          end
          if (position == 31) begin
            if (!pattern) begin
              ref_mb = 0;
              e.lock_lost = 1;
              last_pattern = -1;
              crc_prev_valid = 0;
            end else begin
              e.crc_error = crc_prev_valid && crc_rx != crc_prev;
              crc_prev = crc_acc;
              crc_prev_valid = 1;
            end
          end
          position = (position + 1) % 32;
        end else if (pattern) begin
          if (last_pattern >= 0 && search_index - last_pattern == 32) begin
            ref_mb = 1;
            position = 0;
          end
          last_pattern = search_index;
        end
      end
    end
    e.sh_lock = ref_sh;
    e.mb_lock = ref_mb;
    return e;
  endfunction

  // compare, two edges after the block is sampled
  logic [65:0] data_sampled;
  longint      block_sampled;
  expect_t     pipe_1;
  int          errors = 0;
  int          compared = 0;
  int          samples_checked = 0;
  int          count_header_error = 0;
  int          count_crc_error = 0;
  int          count_lock_lost = 0;
  int          count_sh_rise = 0;
  bit          sh_lock_last = 0;
  bit          checking = 0;
  bit          samples_valid_after = 0;

  always @(posedge clk) begin
    if (checking) begin
      compared++;
      if ({sh_lock, mb_lock, block_locked, block_start, header_error, crc_error, lock_lost}
          !== {pipe_1.sh_lock, pipe_1.mb_lock, pipe_1.block_locked, pipe_1.block_start,
               pipe_1.header_error, pipe_1.crc_error, pipe_1.lock_lost}) begin
        errors++;
        if (errors < 10) begin
          $display("%t block %0d: dut sh %b mb %b locked %b start %b herr %b crc %b lost %b, expected %b %b %b %b %b %b %b",
                   $time, pipe_1.block, sh_lock, mb_lock, block_locked, block_start, header_error, crc_error, lock_lost,
                   pipe_1.sh_lock, pipe_1.mb_lock, pipe_1.block_locked, pipe_1.block_start,
                   pipe_1.header_error, pipe_1.crc_error, pipe_1.lock_lost);
        end
      end
      if (block_locked && samples_valid_after) begin
        samples_checked++;
        if (block_samples !== u_source.payload(pipe_1.block) && u_source.corrupted_blocks == 0) begin
          errors++;
          if (errors < 10) $display("%t block %0d: samples %h expected %h", $time, pipe_1.block, block_samples, u_source.payload(pipe_1.block));
        end
      end
      count_header_error += header_error;
      count_crc_error += crc_error;
      count_lock_lost += lock_lost;
      count_sh_rise += sh_lock && !sh_lock_last;
      sh_lock_last = sh_lock;
    end
    // the dut works on the block its input register took one edge earlier
    if (rst) begin
      pipe_1 <= '0;
    end else begin
      pipe_1 <= reference(data_sampled, block_sampled);
    end
    data_sampled <= rx_data;
    block_sampled <= longint'(u_source.block_number) - 1;
  end

  task automatic reset_receiver();
    rst = 1'b1;
    ref_sh = 0;
    ref_mb = 0;
    valid_run = 0;
    sync_bits.delete();
    last_pattern = -1;
    crc_prev_valid = 0;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
  endtask

  task automatic expect_equal(input string what, input int got, input int want);
    if (got != want) begin
      errors++;
      $display("FAIL %s: %0d, expected %0d", what, got, want);
    end else begin
      $display("ok   %s: %0d", what, got);
    end
  endtask

  int sh_rise_time;
  int mb_rise_time;

  initial begin
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    checking = 1;

    // clean lock
    sh_rise_time = 0;
    for (int i = 0; i < 200 && !mb_lock; i++) begin
      @(posedge clk);
      if (sh_lock && sh_rise_time == 0) sh_rise_time = i;
    end
    $display("sh_lock after %0d blocks, mb_lock after the following multiblocks", sh_rise_time);
    samples_valid_after = 1;
    repeat (400) @(posedge clk);
    expect_equal("errors on a clean stream", count_header_error + count_crc_error + count_lock_lost, 0);

    // crc errors: corrupt one block in each of five multiblocks
    for (int m = 0; m < 5; m++) begin
      repeat (10 + $urandom_range(15)) @(posedge clk);
      u_source.corrupt_payload = 1;
      repeat (32) @(posedge clk);
      wait (u_source.block_number % 32 == 0);
    end
    repeat (80) @(posedge clk);
    samples_valid_after = 0;
    expect_equal("crc error events", count_crc_error, 5);
    u_source.corrupted_blocks = 0;
    repeat (4) @(posedge clk);
    samples_valid_after = 1;

    // a few invalid headers keep lock
    count_header_error = 0;
    u_source.invalid_headers = 5;
    repeat (100) @(posedge clk);
    expect_equal("header error events", count_header_error, 5);
    expect_equal("lock lost after 5 invalid headers", count_lock_lost, 0);

    // sixteen in a row drop both locks
    samples_valid_after = 0;
    u_source.invalid_headers = 16;
    repeat (30) @(posedge clk);
    expect_equal("sh_lock after 16 invalid headers", sh_lock, 0);
    expect_equal("lock lost events", count_lock_lost, 1);
    wait (mb_lock);
    repeat (40) @(posedge clk);
    samples_valid_after = 1;

    // broken end-of-multiblock pattern
    u_source.break_pattern = 1;
    repeat (70) @(posedge clk);
    expect_equal("lock lost events after a broken pattern", count_lock_lost, 2);
    wait (mb_lock);

    // random invalid headers around the window limit
    samples_valid_after = 0;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if ($urandom_range(99) < 22) u_source.invalid_headers = 1;
    end
    u_source.invalid_headers = 0;
    $display("random headers: %0d header errors, %0d lock losses, %0d sh_lock rises", count_header_error, count_lock_lost, count_sh_rise);

    // receiver reset in mid-stream
    wait (mb_lock);
    repeat (20) @(posedge clk);
    reset_receiver();
    repeat (2) @(posedge clk);
    expect_equal("sh_lock after reset", sh_lock, 0);
    wait (mb_lock);
    repeat (40) @(posedge clk);
    samples_valid_after = 1;
    repeat (100) @(posedge clk);

    $display("compared %0d cycles, %0d sample blocks", compared, samples_checked);
    if (errors == 0) $display("PASS str_lane_rx_tb");
    else $display("FAIL str_lane_rx_tb: %0d errors", errors);
    $display("%0d passed, %0d failed", compared + samples_checked - errors, errors);
    $finish;
  end

endmodule
