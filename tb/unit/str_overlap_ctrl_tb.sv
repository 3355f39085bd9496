`timescale 1ns / 1ps

module str_overlap_ctrl_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        entry_valid = 1'b0;
  logic [63:0] entry_samples = '0;
  logic        slip_request = 1'b0;
  logic        slip_late = 1'b0;
  logic [6:0]  ovl_waddr;
  logic        ovl_wen;
  logic [47:0] ovl_wdata;
  logic [6:0]  ovl_raddr;
  logic        ovl_ren;
  logic [63:0] ovl_rdata;
  logic        fwd_valid;
  logic        fwd_first;
  logic [11:0] fwd_i;
  logic [11:0] fwd_q;

  always #0.5 clk = ~clk;

  int seed_value = 1;

  function automatic int unsigned pick(input int unsigned limit);
    return $urandom(seed_value) % (limit + 1);
  endfunction

  str_overlap_ctrl u_dut (
    .clk           (clk),
    .rst           (rst),
    .entry_valid   (entry_valid),
    .entry_samples (entry_samples),
    .slip_request  (slip_request),
    .slip_late     (slip_late),
    .ovl_waddr     (ovl_waddr),
    .ovl_wen       (ovl_wen),
    .ovl_wdata     (ovl_wdata),
    .ovl_raddr     (ovl_raddr),
    .ovl_ren       (ovl_ren),
    .ovl_rdata     (ovl_rdata[47:0]),
    .fwd_valid     (fwd_valid),
    .fwd_first     (fwd_first),
    .fwd_i         (fwd_i),
    .fwd_q         (fwd_q)
  );

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (ovl_waddr),
    .wen_in    (ovl_wen),
    .wdata_in  ({16'd0, ovl_wdata}),
    .wmask_in  ({64{1'b1}}),
    .raddr_in  (ovl_raddr),
    .ren_in    (ovl_ren),
    .rdata_out (ovl_rdata)
  );

  function automatic logic [31:0] sample(input int n);
    return {~n[11:0], 4'(n * 7), n[11:0], 4'(n * 3)};
  endfunction

  // the word keeps x = s >>> 4 of each I and Q
  function automatic logic [23:0] stored(input int n);
    logic [31:0] s;
    s = sample(n);
    return {s[31:20], s[15:4]};
  endfunction

  // entries every eight cycles, numbered from each reset
  int entry_number = 0;
  int phase = 0;

  always @(posedge clk) begin
    #0.1;
    entry_valid = 1'b0;
    if (rst) begin
      entry_number = 0;
      phase = pick(7);
    end else begin
      phase = (phase + 1) % 8;
      if (phase == 0) begin
        entry_valid = 1'b1;
        entry_samples = {sample(2 * entry_number + 1), sample(2 * entry_number)};
        entry_number++;
      end
    end
  end

  // reference: samples counted from the macro write edges, blocks ready on counts
  int errors = 0;
  int samples_checked = 0;
  int cycle = 0;
  int counted = 0;
  int second_at [$];
  int block_start [$];
  int current = 0;
  int ready_cycle [$];
  int frame_latency = -1;
  int reading_block = -1;
  int read_position = 0;
  int last_first_cycle = -1;
  int frames = 0;
  int spacing_count [3] = '{0, 0, 0};
  int slips_applied = 0;
  bit off_grid [4096];
  bit ticked;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%t FAIL %s", $realtime, message);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      counted = 0;
      second_at.delete();
      block_start.delete();
      block_start.push_back(0);
      ready_cycle.delete();
      current = 0;
      for (int b = 0; b < 4096; b++) off_grid[b] = 1'b0;
      reading_block = -1;
      last_first_cycle = -1;
    end else begin
      ticked = ovl_wen || (second_at.size() != 0 && second_at[0] == cycle);
      if (ovl_wen) begin
        if (ovl_waddr != 7'(counted / 2)) fail($sformatf("write address %0d for sample %0d", ovl_waddr, counted));
        if (ovl_wdata !== {stored(counted + 1), stored(counted)}) fail("write data");
        counted++;
        second_at.push_back(cycle + 4);
      end
      if (second_at.size() != 0 && second_at[0] == cycle) begin
        void'(second_at.pop_front());
        counted++;
      end
      if (slip_request) begin
        block_start[current] += slip_late ? -1 : 1;
        slips_applied++;
      end
      if (counted >= block_start[current] + 128) begin
        off_grid[current % 4096] = !ticked;
        ready_cycle.push_back(cycle);
        block_start.push_back(block_start[current] + 96);
        current++;
      end
    end

    // the read stream
    if (rst) begin
      read_position = 0;
    end else if (fwd_valid) begin
      if (fwd_first) begin
        if (reading_block >= 0 && read_position != 128) fail($sformatf("block %0d had %0d samples", reading_block, read_position));
        reading_block++;
        read_position = 0;
        if (reading_block >= ready_cycle.size()) begin
          fail($sformatf("block %0d read before it was ready", reading_block));
        end else if (frame_latency < 0) begin
          frame_latency = cycle - ready_cycle[reading_block];
        end else if (cycle - ready_cycle[reading_block] != frame_latency) begin
          fail($sformatf("block %0d starts %0d cycles after ready, earlier %0d", reading_block, cycle - ready_cycle[reading_block], frame_latency));
        end
        if (last_first_cycle >= 0 && (off_grid[reading_block % 4096] || off_grid[(reading_block + 4095) % 4096])) begin
          spacing_count[1]++;
        end else if (last_first_cycle >= 0) begin
          case (cycle - last_first_cycle)
            380: spacing_count[0]++;
            384: spacing_count[1]++;
            388: spacing_count[2]++;
            default: fail($sformatf("frames %0d cycles apart", cycle - last_first_cycle));
          endcase
        end
        last_first_cycle = cycle;
        frames++;
      end
      if (reading_block < 0) begin
        fail("sample without a first");
      end else begin
        if ({fwd_q, fwd_i} !== {~12'(block_start[reading_block] + read_position), 12'(block_start[reading_block] + read_position)}) begin
          fail($sformatf("block %0d position %0d: %h %h", reading_block, read_position, fwd_i, fwd_q));
        end
        read_position++;
        samples_checked++;
      end
    end else if (reading_block >= 0 && read_position != 0 && read_position != 128) begin
      fail($sformatf("gap in block %0d at %0d", reading_block, read_position));
      read_position = 128;
    end
  end

  // slips, at most one per block, at a random point in the block interval
  task automatic slips(input int count, input bit near_ready);
    int target;
    for (int i = 0; i < count; i++) begin
      target = current;
      wait (current == target + 1);
      repeat (near_ready ? 380 + pick(10) : 20 + pick(340)) @(posedge clk);
      #0.1;
      slip_request = 1'b1;
      slip_late = pick(1);
      @(posedge clk);
      #0.1;
      slip_request = 1'b0;
    end
  endtask

  int target_block;

  initial begin
    void'($value$plusargs("seed=%d", seed_value));
    repeat (5) @(posedge clk);
    #0.1 rst = 1'b0;

    // plain blocks
    wait (frames == 12);
    $display("ok   12 blocks without slips, ready to first sample %0d cycles", frame_latency);

    // random slips, then slips close to the ready point
    slips(30, 0);
    slips(30, 1);
    wait (frames == current);
    $display("ok   %0d frames, %0d slips, spacings 380/384/388: %0d/%0d/%0d",
             frames, slips_applied, spacing_count[0], spacing_count[1], spacing_count[2]);

    // one direction only, well past the ring size
    spacing_count = '{0, 0, 0};
    for (int i = 0; i < 40; i++) begin
      target_block = current;
      wait (current == target_block + 1);
      repeat (50) @(posedge clk);
      #0.1 slip_request = 1'b1;
      slip_late = 1'b1;
      @(posedge clk);
      #0.1 slip_request = 1'b0;
    end
    wait (frames == current);
    if (spacing_count[0] < 39) fail($sformatf("only %0d frames 380 cycles apart", spacing_count[0]));
    $display("ok   40 slips of 95 samples in a row, spacings 380/384/388: %0d/%0d/%0d",
             spacing_count[0], spacing_count[1], spacing_count[2]);

    // reset in mid-block
    repeat (200 + pick(300)) @(posedge clk);
    #0.1 rst = 1'b1;
    repeat (3) @(posedge clk);
    #0.1 rst = 1'b0;
    frames = 0;
    wait (frames == 6);
    $display("ok   restart after reset, %0d slips in all", slips_applied);

    if (errors == 0) $display("PASS str_overlap_ctrl_tb");
    else $display("FAIL str_overlap_ctrl_tb: %0d errors", errors);
    $display("%0d passed, %0d failed", samples_checked - errors, errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL str_overlap_ctrl_tb: timeout");
    $finish;
  end

endmodule
