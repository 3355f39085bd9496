`timescale 1ps/1ps
module str_clock_divider_tb;

  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;
  wire  divided_clk;
  wire  ctl_phase;
  wire  ctl_clk;

  str_clock_divider u_clock_divider (
    .clk         (core_clk),
    .rst         (rst),
    .divided_clk (divided_clk),
    .ctl_phase   (ctl_phase)
  );

  str_clock_mux u_ctl_clock_mux (
    .clk_a    (divided_clk),
    .clk_b    (core_clk),
    .select_b (test_mode),
    .clk_out  (ctl_clk)
  );

  always #500 core_clk = ~core_clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // every core edge is labelled with the ctl_phase of the cycle it ends, and every
  // ctl_clk rising edge must fall on an edge so labelled
  int cycle = 0;
  logic phase_before = 1'b0;
  int phase_edges = 0;
  int ctl_edges = 0;
  int first_rise = -1;
  bit watching = 1'b0;

  always @(posedge core_clk) begin
    phase_before = ctl_phase;
    cycle++;
    if (watching && !test_mode && ctl_phase === 1'b1) phase_edges++;
  end

  always @(posedge ctl_clk) begin
    if (watching && !test_mode) begin
      ctl_edges++;
      check(phase_before === 1'b1, $sformatf("ctl_clk rose after a cycle with ctl_phase low, edge %0d", cycle));
      if (first_rise < 0) first_rise = cycle;
    end
  end

  task automatic step(input int count);
    repeat (count) @(posedge core_clk);
    #100;
  endtask

  int release_cycle;

  task automatic leave_reset();
    rst = 1'b0;
    release_cycle = cycle;
    first_rise = -1;
  endtask

  initial begin
    step(3);
    check(divided_clk === 1'b1 && ctl_phase === 1'b0, "reset state");
    watching = 1'b1;
    step(2);
    check(ctl_edges == 0, "ctl_clk edge during reset");

    // out of reset: ctl_clk rises on the second core edge
    leave_reset();
    step(1);
    check(ctl_phase === 1'b1 && divided_clk === 1'b0, "first cycle after reset");
    step(40);
    check(first_rise - release_cycle == 2, $sformatf("first ctl_clk edge %0d core edges after reset", first_rise - release_cycle));
    check(ctl_edges == 20, $sformatf("%0d ctl_clk edges in 41 core cycles", ctl_edges));

    // reset on either phase, then out again
    for (int offset = 0; offset < 2; offset++) begin
      step(offset + 1);
      rst = 1'b1;
      step(1);
      check(divided_clk === 1'b1 && ctl_phase === 1'b0, "reset entry");
      step(5);
      check(ctl_clk === 1'b1, "ctl_clk not held high in reset");
      leave_reset();
      step(10);
      check(first_rise - release_cycle == 2, "ctl_clk phase after a second reset");
    end
    check(phase_edges == ctl_edges, $sformatf("%0d ctl_phase cycles against %0d ctl_clk edges", phase_edges, ctl_edges));

    // test mode passes core_clk through
    test_mode = 1'b1;
    for (int k = 0; k < 8; k++) begin
      #250;
      check(ctl_clk === core_clk, "test mode does not bypass the divider");
    end
    test_mode = 1'b0;

    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
