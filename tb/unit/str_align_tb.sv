`timescale 1ps/1ps
module str_align_tb;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       sysref = 1'b0;
  logic [7:0] lane_enable = 8'hff;
  logic [7:0] release_count = 8'h40;
  logic [7:0] lane_ready = '0;
  wire  [7:0] release_pulse;
  wire  [7:0] released;
  wire        sysref_seen;

  str_align u_align (
    .clk           (clk),
    .rst           (rst),
    .sysref        (sysref),
    .lane_enable   (lane_enable),
    .release_count (release_count),
    .lane_ready    (lane_ready),
    .release_pulse (release_pulse),
    .released      (released),
    .sysref_seen   (sysref_seen)
  );

  always #500 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // cycle is the number of edges so far, and a pulse is logged against the edge that raised it
  int cycle = 0;
  int pulses [8];
  int pulse_cycle [8];

  always @(posedge clk) begin
    cycle++;
    #1;
    for (int n = 0; n < 8; n++) begin
      if (release_pulse[n] === 1'b1) begin
        pulses[n]++;
        pulse_cycle[n] = cycle;
      end
    end
  end

  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #100;
  endtask

  task automatic clear_log();
    for (int n = 0; n < 8; n++) begin
      pulses[n] = 0;
      pulse_cycle[n] = -1;
    end
  endtask

  // sysref raised after edge s is registered at s+1, so the count reads 0 after s+2, and a
  // release count r gives the pulse after edge s+2+r+1
  int sysref_cycle;
  int expected;

  task automatic sysref_pulse();
    sysref = 1'b1;
    sysref_cycle = cycle;
    step(3);
    sysref = 1'b0;
  endtask

  task automatic reset_block();
    rst = 1'b1;
    step(4);
    rst = 1'b0;
  endtask

  initial begin
    clear_log();

    // sysref held high through reset is not an edge
    sysref = 1'b1;
    step(4);
    rst = 1'b0;
    step(5);
    check(sysref_seen === 1'b0, "level held through reset taken for an edge");
    check(u_align.count_q === 8'd5, "counter does not run from reset");
    sysref = 1'b0;
    step(3);

    // common release waits for every enabled lane
    sysref_pulse();
    check(sysref_seen === 1'b1, "sysref not seen");
    for (int n = 0; n < 8; n++) begin
      if (n != 5) lane_ready[n] = 1'b1;
      step(61);
    end
    step(700);
    for (int n = 0; n < 8; n++) check(pulses[n] == 0, "released before every enabled lane was ready");
    check(released === 8'h00, "released flags without a release");
    lane_ready[5] = 1'b1;
    step(300);
    expected = sysref_cycle + 2 + 64 + 1;
    while (expected < pulse_cycle[0] - 255) expected += 256;
    for (int n = 0; n < 8; n++) begin
      check(pulses[n] == 1 && pulse_cycle[n] == pulse_cycle[0], $sformatf("lane %0d missed the common release", n));
    end
    check(pulse_cycle[0] == expected, $sformatf("common release after edge %0d, expected %0d", pulse_cycle[0], expected));
    check(released === 8'hff, "released flags after the common release");

    // a lane that drops lane_ready rejoins at the first release point after it returns
    clear_log();
    lane_ready[2] = 1'b0;
    step(3);
    check(released[2] === 1'b0, "released flag kept after lane_ready fell");
    step(400);
    check(pulses[2] == 0, "lane released while not ready");
    lane_ready[2] = 1'b1;
    step(300);
    check(pulses[2] == 1 && (pulse_cycle[2] - (sysref_cycle + 2 + 64 + 1)) % 256 == 0, "rejoin not at a release point");
    for (int n = 0; n < 8; n++) begin
      if (n != 2) check(pulses[n] == 0, "other lanes pulsed by a rejoin");
    end

    // sysref moves the release points
    clear_log();
    step(91);
    sysref_pulse();
    lane_ready[6] = 1'b0;
    step(10);
    lane_ready[6] = 1'b1;
    step(300);
    check(pulses[6] == 1 && pulse_cycle[6] == sysref_cycle + 2 + 64 + 1, "rejoin after sysref not at the new phase");

    // release count is taken as it stands
    clear_log();
    release_count = 8'hc0;
    lane_ready[1] = 1'b0;
    step(10);
    lane_ready[1] = 1'b1;
    step(300);
    check(pulses[1] == 1 && (pulse_cycle[1] - (sysref_cycle + 2 + 192 + 1)) % 256 == 0, "new release count not used");
    release_count = 8'h40;

    // core reset starts over: nothing is released until SYSREF has phased the
    // count again, a disabled lane is left out, and joins once enabled
    clear_log();
    lane_enable = 8'hef;
    lane_ready = 8'hef;
    reset_block();
    check(sysref_seen === 1'b0, "sysref_seen kept through reset");
    step(600);
    for (int n = 0; n < 8; n++) check(pulses[n] == 0, "released after a core reset before SYSREF");
    sysref_pulse();
    step(600);
    for (int n = 0; n < 8; n++) begin
      if (n == 4) check(pulses[n] == 0, "disabled lane released");
      else check(pulses[n] == 1 && pulse_cycle[n] == pulse_cycle[0], "common release without the disabled lane");
    end
    lane_ready[4] = 1'b1;
    step(300);
    check(pulses[4] == 0, "disabled lane released once ready");
    lane_enable = 8'hff;
    step(300);
    check(pulses[4] == 1, "late enabled lane did not join");
    check((pulse_cycle[4] - pulse_cycle[0]) % 256 == 0, "late lane off the release points");

    // with no lane enabled nothing is released, and the common release waits for the first
    clear_log();
    lane_enable = 8'h00;
    reset_block();
    sysref_pulse();
    step(600);
    for (int n = 0; n < 8; n++) check(pulses[n] == 0, "release with no lane enabled");
    lane_enable = 8'h0c;
    step(300);
    check(pulses[2] == 1 && pulses[3] == 1 && pulse_cycle[2] == pulse_cycle[3], "first enabled lanes not released together");
    check(pulses[0] == 0 && pulses[7] == 0, "disabled lanes released");

    // a reset in the middle of a pulse train drops every flag
    reset_block();
    #1;
    check(released === 8'h00 && release_pulse === 8'h00, "reset left release state");

    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
