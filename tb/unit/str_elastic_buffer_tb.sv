`timescale 1ns / 1ps

module str_elastic_buffer_tb;

  parameter int EB_DEPTH = 20;

  // clocks: core 1 ns, rx 8 ns at a random phase, with stalls and speed-ups on demand
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  real  rx_half = 4.0;
  bit   rx_stall = 1'b0;
  real  rx_phase;

  always #0.5 core_clk = ~core_clk;

  int seed_value = 1;

  function automatic int unsigned pick(input int unsigned limit);
    return $urandom(seed_value) % (limit + 1);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed_value));
    rx_phase = real'(pick(7999)) / 1000.0;
    #(rx_phase);
    forever begin
      #(rx_half);
      if (!rx_stall) rx_clk = ~rx_clk;
    end
  end

  // resets
  logic rx_rst_n = 1'b0;
  logic rx_reset_n;
  logic core_rst = 1'b1;

  str_reset_sync u_rx_reset_sync (
    .clk    (rx_clk),
    .arst_n (rx_rst_n),
    .rst_n  (rx_reset_n)
  );

  // receiver stand-in: block k carries k, multiblock starts every 32 blocks
  logic        block_locked = 1'b0;
  logic        block_start = 1'b0;
  logic [63:0] block_samples = '0;
  logic        header_error_rx = 1'b0;
  logic        crc_error_rx = 1'b0;
  logic        lock_lost_rx = 1'b0;
  int unsigned block_count = 0;
  int          lock_after = -1;
  realtime     block_time [65536];
  int          rx_events_sent [3] = '{0, 0, 0};
  bit          send_events = 1'b0;

  always @(posedge rx_clk) begin
    #0.2;
    header_error_rx = 1'b0;
    crc_error_rx = 1'b0;
    lock_lost_rx = 1'b0;
    block_count++;
    if (!rx_reset_n) begin
      block_locked = 1'b0;
      lock_after = 40 + pick(80);
    end else if (!block_locked && lock_after >= 0) begin
      if (lock_after > 0) lock_after--;
      else if (block_count % 32 == 0) block_locked = 1'b1;
    end
    block_start = block_locked && block_count % 32 == 0;
    block_samples = {~block_count, block_count};
    block_time[block_count % 65536] = $realtime;
    if (send_events && rx_reset_n && pick(9) == 0) begin
      if (pick(1)) begin
        header_error_rx = 1'b1;
        rx_events_sent[0]++;
      end else begin
        crc_error_rx = 1'b1;
        rx_events_sent[1]++;
      end
    end
  end

  logic release_pulse = 1'b0;
  logic lane_reset;
  logic lane_ready;
  logic running;
  logic entry_valid;
  logic [63:0] entry_samples;
  logic sh_lock;
  logic mb_lock;
  logic header_error;
  logic crc_error;
  logic lock_lost;
  logic overflow;
  logic underflow;

  str_elastic_buffer #(.EB_DEPTH(EB_DEPTH)) u_dut (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_reset_n      (rx_reset_n),
    .scan_en         (1'b0),
    .sh_lock_rx      (block_locked),
    .mb_lock_rx      (block_locked),
    .block_locked    (block_locked),
    .block_start     (block_start),
    .block_samples   (block_samples),
    .header_error_rx (header_error_rx),
    .crc_error_rx    (crc_error_rx),
    .lock_lost_rx    (lock_lost_rx),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .release_pulse   (release_pulse),
    .lane_reset      (lane_reset),
    .lane_ready      (lane_ready),
    .running         (running),
    .entry_valid     (entry_valid),
    .entry_samples   (entry_samples),
    .sh_lock         (sh_lock),
    .mb_lock         (mb_lock),
    .header_error    (header_error),
    .crc_error       (crc_error),
    .lock_lost       (lock_lost),
    .overflow        (overflow),
    .underflow       (underflow)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%t FAIL %s", $realtime, message);
  endtask

  // gray pointer: one bit per step, at the source register
  logic [$bits(u_dut.write_gray)-1:0] gray_last;
  int gray_steps = 0;

  function automatic int bits_set(input logic [$bits(u_dut.write_gray)-1:0] value);
    int count;
    count = 0;
    for (int i = 0; i < $bits(value); i++) count += int'(value[i]);
    return count;
  endfunction

  always @(posedge rx_clk) begin
    #0.1;
    if (u_dut.write_gray !== gray_last) begin
      if (bits_set(u_dut.write_gray ^ gray_last) != 1 && u_dut.write_reset_n && !$isunknown(gray_last)) begin
        fail($sformatf("gray step %b to %b", gray_last, u_dut.write_gray));
      end
      gray_steps++;
    end
    gray_last = u_dut.write_gray;
  end

  // read stream: one entry every eight cycles, in order, from a multiblock start
  int unsigned expected_block;
  bit          stream_started = 1'b0;
  int          last_read_cycle;
  int          core_cycle = 0;
  int          entries_read = 0;
  int          release_cycle;
  int          first_read_latency = -1;
  realtime     restart_time = 0;
  int unsigned written_at_release;
  realtime     ready_time;
  bit          check_freshness = 1'b1;
  int          restarts = 0;
  bit          restart_expected = 1'b1;
  int          core_events_seen [3] = '{0, 0, 0};
  int unsigned held_block;
  realtime     rewrite_time;
  int          release_trials = 0;
  int          release_hold;
  int          errors_before;
  string       refused_at = "";
  string       started_at = "";
  int          overflows = 0;
  int          underflows = 0;
  bit          lane_reset_last = 1'b1;
  bit          lock_lost_last = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (lane_reset && !lane_reset_last) begin
      restarts++;
      stream_started = 1'b0;
      if (!restart_expected) fail("unexpected lane restart");
    end
    if ((overflow || underflow) && !(lane_reset && !lane_reset_last)) begin
      fail("overflow or underflow without a restart in the same cycle");
    end
    if (lock_lost_last && !lane_reset_last && !lane_reset) begin
      fail("lock loss without a restart in the next cycle");
    end
    lock_lost_last = lock_lost;
    lane_reset_last = lane_reset;
    core_events_seen[0] += header_error;
    core_events_seen[1] += crc_error;
    overflows += overflow;
    underflows += underflow;
    if (entry_valid && !restart_expected) begin
      entries_read++;
      if (entry_samples[63:32] !== ~entry_samples[31:0]) fail($sformatf("entry corrupted %h", entry_samples));
      if (!stream_started) begin
        stream_started = 1'b1;
        if (first_read_latency < 0) begin
          first_read_latency = core_cycle - release_cycle;
        end else if (core_cycle - release_cycle != first_read_latency) begin
          fail($sformatf("release to first entry %0d cycles, earlier %0d", core_cycle - release_cycle, first_read_latency));
        end
        if (entry_samples[31:0] % 32 != 0) fail($sformatf("first entry is block %0d, not a multiblock start", entry_samples[31:0]));
        if (block_time[entry_samples[15:0]] < restart_time) fail($sformatf("first entry block %0d was written before the restart", entry_samples[31:0]));
        if (check_freshness && written_at_release - entry_samples[31:0] >= 32) begin
          fail($sformatf("first entry block %0d is not the newest multiblock start (%0d written)", entry_samples[31:0], written_at_release));
        end
      end else begin
        if (entry_samples[31:0] != expected_block) fail($sformatf("read block %0d, expected %0d", entry_samples[31:0], expected_block));
        if (core_cycle - last_read_cycle != 8) fail($sformatf("entries %0d cycles apart", core_cycle - last_read_cycle));
      end
      expected_block = entry_samples[31:0] + 1;
      last_read_cycle = core_cycle;
    end
  end

  // a release that meets the overwrite of the held start is ignored, and the
  // lane shows ready again one multiblock later, so try again as the top would
  task automatic release_after(input int delay);
    do begin
      do @(posedge core_clk); while (!(lane_ready && !running && !lane_reset));
      repeat (delay) @(posedge core_clk);
      #0.1;
      release_pulse = 1'b1;
      release_cycle = core_cycle + 1;
      written_at_release = block_count;
      @(posedge core_clk);
      #0.1;
      release_pulse = 1'b0;
      repeat (2) @(posedge core_clk);
    end while (!running);
  endtask

  // A release that the top sends in the last cycle in which it still sees
  // lane_ready reaches the buffer six cycles after lane_ready falls, through
  // two stage registers each way and the top's and the partition's own
  // registers, and takes the held entry two cycles later. The buffer sees
  // the writer four cycles late, through the pointer synchronizer and its
  // decode register.
  localparam real HOLD_MARGIN = 12.0;

  // releases from this many cycles before lane_ready falls must start the lane
  localparam int MUST_START = 4;

  task automatic core_reset_pulse();
    #0.1 core_rst = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
  endtask

  // One release pulse n cycles before lane_ready falls (n = 1 is its last
  // high cycle), after a core reset. The lane must start on the multiblock
  // start that lane_ready announced, or for a release near or after the fall
  // not start at all, and it must never flag overflow or underflow at once.
  task automatic release_before_fall(input int n, input int hold);
    int unsigned announced;
    int          first_block;
    bit          started;
    bit          flagged;

    core_reset_pulse();
    do @(posedge core_clk); while (!lane_ready);
    announced = block_count - block_count % 32;
    repeat (hold - n - 1) @(posedge core_clk);
    #0.1 release_pulse = 1'b1;
    @(posedge core_clk);
    #0.1 release_pulse = 1'b0;

    started = 1'b0;
    flagged = 1'b0;
    first_block = -1;
    repeat (24) begin
      @(posedge core_clk);
      started |= running;
      flagged |= overflow || underflow;
      if (entry_valid && first_block < 0) first_block = int'(entry_samples[31:0]);
    end
    release_trials++;

    if (first_block >= 0 && first_block != int'(announced)) begin
      fail($sformatf("release %0d cycles before lane_ready fell: first entry is block %0d, %0d entries after the announced multiblock start %0d (lane_ready held %0d cycles)",
                     n, first_block, first_block - int'(announced), announced, hold));
    end else if (flagged) begin
      fail($sformatf("release %0d cycles before lane_ready fell: overflow or underflow at once, first entry %0d, announced %0d",
                     n, first_block, announced));
    end else if (started && first_block < 0) begin
      fail($sformatf("release %0d cycles before lane_ready fell: the lane runs but reads no entry", n));
    end else if (!started && n >= MUST_START) begin
      fail($sformatf("release %0d cycles before lane_ready fell was refused (lane_ready held %0d cycles)", n, hold));
    end
    if (!started) begin
      refused_at = {refused_at, $sformatf(" %0d", n)};
    end else if (first_block == int'(announced) && !flagged) begin
      started_at = {started_at, $sformatf(" %0d", n)};
    end
  endtask

  task automatic run_entries(input int count);
    int start;
    start = entries_read;
    wait (entries_read >= start + count);
  endtask

  initial begin
    repeat (5) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    restart_expected = 1'b0;
    $display("rx phase %0.3f ns, depth %0d", rx_phase, EB_DEPTH);

    // normal start, then events crossing
    release_after(10 + pick(50));
    send_events = 1'b1;
    run_entries(200);
    send_events = 1'b0;
    repeat (20) @(posedge core_clk);
    if (core_events_seen[0] != rx_events_sent[0] || core_events_seen[1] != rx_events_sent[1]) begin
      fail($sformatf("events sent %0d/%0d, seen %0d/%0d", rx_events_sent[0], rx_events_sent[1], core_events_seen[0], core_events_seen[1]));
    end
    $display("ok   read %0d entries, events crossed %0d/%0d, release to first entry %0d cycles",
             entries_read, core_events_seen[0], core_events_seen[1], first_read_latency);

    // underflow from a stalled rx clock
    restart_expected = 1'b1;
    rx_stall = 1'b1;
    #(8 * (EB_DEPTH + 2));
    rx_stall = 1'b0;
    wait (lane_reset);
    repeat (3) @(posedge core_clk);
    if (underflows != 1) fail($sformatf("underflows %0d after a stall", underflows));
    restart_time = $realtime;
    restart_expected = 1'b0;
    release_after(5 + pick(40));
    run_entries(100);
    $display("ok   underflow restart, %0d underflows", underflows);

    // overflow from a fast rx clock
    restart_expected = 1'b1;
    rx_half = 3.0;
    wait (lane_reset);
    rx_half = 4.0;
    repeat (3) @(posedge core_clk);
    if (overflows != 1) fail($sformatf("overflows %0d after a fast clock", overflows));
    restart_time = $realtime;
    restart_expected = 1'b0;
    release_after(5 + pick(40));
    run_entries(100);
    $display("ok   overflow restart, %0d overflows", overflows);

    // release held back for several multiblocks: the newest start is read
    restart_expected = 1'b1;
    rx_rst_n = 1'b0;
    #(13 + pick(20));
    rx_rst_n = 1'b1;
    restart_time = $realtime;
    restart_expected = 1'b0;
    repeat (3) @(posedge rx_clk);
    do @(posedge core_clk); while (!lane_ready);
    // the held start is given up before the writer can reach its entry again,
    // and the next one arrives a multiblock after the first
    ready_time = $realtime;
    held_block = block_count - block_count % 32;
    rewrite_time = block_time[held_block % 65536] - 0.2 + 8.0 * (EB_DEPTH + 1);
    do @(posedge core_clk); while (lane_ready && $realtime - ready_time < 400);
    if ($realtime - 1.0 > rewrite_time - HOLD_MARGIN) begin
      fail($sformatf("lane_ready fell %0.1f ns after it rose and %0.1f ns before block %0d rewrites the held entry of block %0d (negative: after), at least %0.1f ns before needed",
                     $realtime - 1.0 - ready_time, rewrite_time - ($realtime - 1.0), held_block + EB_DEPTH, held_block,
                     HOLD_MARGIN));
    end else begin
      $display("ok   lane_ready held %0.1f ns, falls %0.1f ns before the held entry can be rewritten", $realtime - 1.0 - ready_time,
               rewrite_time - ($realtime - 1.0));
    end
    do @(posedge core_clk); while (!lane_ready && $realtime - ready_time < 400);
    if ($realtime - ready_time < 248 || $realtime - ready_time > 264) begin
      fail($sformatf("lane_ready again after %0.1f ns, expected 256", $realtime - ready_time));
    end
    repeat (700 + pick(400)) @(posedge core_clk);
    release_after(0);
    run_entries(60);
    $display("ok   late release read block %0d first", expected_block - 60);

    // rx reset alone, with an odd event count so that a toggle is cleared by it
    send_events = 1'b1;
    run_entries(20);
    send_events = 1'b0;
    repeat (20) @(posedge core_clk);
    restart_expected = 1'b1;
    #(pick(7));
    rx_rst_n = 1'b0;
    #(2 + pick(30));
    rx_rst_n = 1'b1;
    // the core side sees the write side in reset from the rx edge that clears it
    fork
      wait (lane_reset);
      #20;
    join_any
    disable fork;
    if (!lane_reset) fail("rx reset did not restart the core side");
    repeat (3) @(posedge core_clk);
    restart_time = $realtime;
    restart_expected = 1'b0;
    release_after(5 + pick(40));
    run_entries(100);
    if (core_events_seen[0] != rx_events_sent[0] || core_events_seen[1] != rx_events_sent[1]) begin
      fail($sformatf("events after rx reset sent %0d/%0d, seen %0d/%0d", rx_events_sent[0], rx_events_sent[1], core_events_seen[0], core_events_seen[1]));
    end
    $display("ok   rx reset alone, events %0d/%0d", core_events_seen[0], core_events_seen[1]);

    // core reset alone, three cycles long, in mid-traffic
    for (int i = 0; i < 4; i++) begin
      restart_expected = 1'b1;
      repeat (pick(20)) @(posedge core_clk);
      #0.1 core_rst = 1'b1;
      repeat (3) @(posedge core_clk);
      #0.1 core_rst = 1'b0;
      restart_time = $realtime - 3.0;
      restart_expected = 1'b0;
      release_after(5 + pick(40));
      run_entries(60);
    end
    $display("ok   short core resets, %0d restarts in all", restarts);

    // lock lost
    restart_expected = 1'b1;
    @(posedge rx_clk);
    #0.3;
    lock_lost_rx = 1'b1;
    block_locked = 1'b0;
    lock_after = 30;
    wait (lane_reset);
    repeat (3) @(posedge core_clk);
    restart_time = $realtime;
    restart_expected = 1'b0;
    release_after(5 + pick(40));
    run_entries(60);
    $display("ok   lock lost restart");

    // releases against the fall of lane_ready, which is timed without a release first
    restart_expected = 1'b1;
    errors_before = errors;
    core_reset_pulse();
    do @(posedge core_clk); while (!lane_ready);
    release_hold = 0;
    do begin
      @(posedge core_clk);
      release_hold++;
    end while (lane_ready && release_hold < 400);
    for (int n = -10; n <= 14; n++) begin
      release_before_fall(n, release_hold);
    end
    $display("%s releases against lane_ready held %0d cycles: on the announced start at n =%s, refused at n =%s",
             errors == errors_before ? "ok  " : "FAIL", release_hold, started_at, refused_at);

    $display("gray steps %0d, entries %0d, restarts %0d", gray_steps, entries_read, restarts);
    checks = entries_read + gray_steps + release_trials;
    if (errors == 0) $display("PASS str_elastic_buffer_tb depth %0d phase %0.3f", EB_DEPTH, rx_phase);
    else $display("FAIL str_elastic_buffer_tb depth %0d phase %0.3f: %0d errors", EB_DEPTH, rx_phase, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL str_elastic_buffer_tb: timeout");
    $finish;
  end

endmodule
