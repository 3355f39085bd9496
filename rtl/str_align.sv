module str_align (
  input  logic       clk,
  input  logic       rst,
  input  logic       sysref,
  input  logic [7:0] lane_enable,
  input  logic [7:0] release_count,
  input  logic [7:0] lane_ready,
  output logic [7:0] release_pulse,
  output logic [7:0] released,
  output logic       sysref_seen
);

  logic       sysref_q;
  logic       sysref_delay_q;
  logic       sysref_rise;
  logic [7:0] count_q;
  logic       release_point;
  logic       all_ready;
  logic       common_done_q;
  logic [7:0] release_next;
  logic [7:0] settle_q;
  logic       settling;

  // sysref input register
  // no reset, so a level held high through reset is not taken for an edge
  always_ff @(posedge clk) begin
    sysref_q <= sysref;
    sysref_delay_q <= sysref_q;
  end

  assign sysref_rise = sysref_q & ~sysref_delay_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sysref_seen <= 1'b0;
    end else if (sysref_rise) begin
      sysref_seen <= 1'b1;
    end
  end

  // local multiblock clock
  always_ff @(posedge clk) begin
    if (rst || sysref_rise) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 8'd1;
    end
  end

  // release decision
  // the count runs from the end of a core reset, so no release point is taken
  // until SYSREF has phased it
  assign release_point = sysref_seen && count_q == release_count;
  assign all_ready = (&(lane_ready | ~lane_enable)) & (|lane_enable);

  always_comb begin
    release_next = '0;
    if (release_point) begin
      if (common_done_q) begin
        release_next = lane_enable & lane_ready & ~released;
      end else if (all_ready) begin
        release_next = lane_enable;
      end
    end
  end

  // a lane may take its release after its lane_ready has fallen, and its
  // lane_ready comes back from the running lane eight cycles after the
  // release point, so a fall in that time does not clear released
  assign settling = |settle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      common_done_q <= 1'b0;
      release_pulse <= '0;
      released <= '0;
      settle_q <= '0;
    end else begin
      if (release_point && all_ready) begin
        common_done_q <= 1'b1;
      end
      release_pulse <= release_next;
      released <= (lane_ready | {8{settling}}) & (released | release_next);
      settle_q <= {settle_q[6:0], |release_next};
    end
  end

endmodule
