module str_overlap_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        entry_valid,
  // only x = s >>> 4 of each I and Q is stored, so the low four bits of each are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] entry_samples,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        slip_request,
  input  logic        slip_late,
  output logic [6:0]  ovl_waddr,
  output logic        ovl_wen,
  output logic [47:0] ovl_wdata,
  output logic [6:0]  ovl_raddr,
  output logic        ovl_ren,
  input  logic [47:0] ovl_rdata,
  output logic        fwd_valid,
  output logic        fwd_first,
  output logic [11:0] fwd_i,
  output logic [11:0] fwd_q
);

  localparam int BLOCK = 128;
  localparam int ADVANCE = 96;

  // ram write, one entry a word
  always_ff @(posedge clk) begin
    ovl_wdata <= {entry_samples[63:52], entry_samples[47:36], entry_samples[31:20], entry_samples[15:4]};
    if (rst) begin
      ovl_wen <= 1'b0;
      ovl_waddr <= '0;
    end else begin
      ovl_wen <= entry_valid;
      if (ovl_wen) begin
        ovl_waddr <= ovl_waddr + 7'd1;
      end
    end
  end

  // the first sample of a word counts on its write edge, the second four cycles later
  logic [3:0] second_delay;
  logic       count_tick;

  assign count_tick = ovl_wen || second_delay[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      second_delay <= '0;
    end else begin
      second_delay <= {second_delay[2:0], ovl_wen};
    end
  end

  // block readiness
  // remaining counts the samples that the block being counted still needs. a
  // slip moves its start and its end by one sample and can take remaining to
  // -1, which the next block then carries.
  logic signed [8:0] remaining;
  logic signed [8:0] adjust;
  logic signed [8:0] remaining_now;
  logic [7:0]        next_start;
  logic [7:0]        start_now;
  logic              ready_now;

  assign adjust = !slip_request ? 9'sd0 : (slip_late ? -9'sd1 : 9'sd1);
  assign remaining_now = remaining - {8'd0, count_tick} + adjust;
  assign start_now = next_start + 8'(adjust);
  assign ready_now = remaining_now <= 9'sd0;

  // block read, one sample a cycle
  logic [7:0] read_sample;
  logic [7:0] reads_left;
  logic       reading;

  assign reading = reads_left != 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 9'(BLOCK);
      next_start <= '0;
      read_sample <= '0;
      reads_left <= '0;
    end else begin
      if (ready_now) begin
        remaining <= remaining_now + 9'(ADVANCE);
        next_start <= start_now + 8'(ADVANCE);
        read_sample <= start_now;
        reads_left <= 8'(BLOCK);
      end else begin
        remaining <= remaining_now;
        next_start <= start_now;
        if (reading) begin
          read_sample <= read_sample + 8'd1;
          reads_left <= reads_left - 8'd1;
        end
      end
    end
  end

  // address, then macro read, then capture, then sample out
  logic [2:0] tag_valid;
  logic [2:0] tag_first;
  logic [2:0] tag_half;
  logic [47:0] ovl_rdata_q;

  always_ff @(posedge clk) begin
    ovl_raddr <= read_sample[7:1];
    tag_half <= {tag_half[1:0], read_sample[0]};
    if (rst) begin
      ovl_ren <= 1'b0;
      tag_valid <= '0;
      tag_first <= '0;
    end else begin
      // the read data holds until the next read, so each word is read once
      ovl_ren <= reading && (reads_left == 8'(BLOCK) || !read_sample[0]);
      tag_valid <= {tag_valid[1:0], reading};
      tag_first <= {tag_first[1:0], reads_left == 8'(BLOCK)};
    end
  end

  always_ff @(posedge clk) begin
    ovl_rdata_q <= ovl_rdata;
  end

  always_ff @(posedge clk) begin
    fwd_i <= tag_half[2] ? ovl_rdata_q[35:24] : ovl_rdata_q[11:0];
    fwd_q <= tag_half[2] ? ovl_rdata_q[47:36] : ovl_rdata_q[23:12];
    if (rst) begin
      fwd_valid <= 1'b0;
      fwd_first <= 1'b0;
    end else begin
      fwd_valid <= tag_valid[2];
      fwd_first <= tag_first[2];
    end
  end

  // the check waits for the first reset, which at the top is random after power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // the macro returns unknown data for a read of the word written on the same edge
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      no_collision: assert (!(ovl_wen && ovl_ren && ovl_waddr == ovl_raddr));
    end
  end

endmodule
