module str_lane_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [65:0] rx_data,
  output logic        sh_lock,
  output logic        mb_lock,
  output logic        block_locked,
  output logic        block_start,
  output logic [63:0] block_samples,
  output logic        header_error,
  output logic        crc_error,
  output logic        lock_lost
);

  // input register
  logic [65:0] data_q;

  always_ff @(posedge clk) begin
    data_q <= rx_data;
  end

  logic header_valid;
  logic sync_bit;

  assign header_valid = data_q[65] ^ data_q[64];
  assign sync_bit = data_q[65];

  // block lock
  logic [5:0] valid_run;
  logic [5:0] window_count;
  logic [4:0] invalid_count;
  logic [4:0] invalid_next;
  logic       sh_drop;

  assign invalid_next = invalid_count + {4'd0, !header_valid};
  assign sh_drop = sh_lock && invalid_next == 5'd16;

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_lock <= 1'b0;
      valid_run <= '0;
      window_count <= '0;
      invalid_count <= '0;
      header_error <= 1'b0;
    end else begin
      header_error <= sh_lock && !header_valid;
      if (!sh_lock) begin
        window_count <= '0;
        invalid_count <= '0;
        if (!header_valid) begin
          valid_run <= '0;
        end else if (valid_run == 6'd63) begin
          sh_lock <= 1'b1;
          valid_run <= '0;
        end else begin
          valid_run <= valid_run + 6'd1;
        end
      end else begin
        window_count <= window_count + 6'd1;
        if (sh_drop) begin
          sh_lock <= 1'b0;
        end else if (window_count == 6'd63) begin
          invalid_count <= '0;
        end else begin
          invalid_count <= invalid_next;
        end
      end
    end
  end

  // multiblock lock
  logic [3:0] sync_history;
  logic       pattern;
  logic       candidate;
  logic [4:0] since_candidate;
  logic [4:0] position;
  logic       pattern_missing;

  // history restarts at ones, so a pattern needs five sync bits seen under sh_lock
  assign pattern = {sync_history, sync_bit} == 5'b00001;
  assign pattern_missing = mb_lock && position == 5'd31 && !pattern;

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_lock <= 1'b0;
      candidate <= 1'b0;
      since_candidate <= '0;
      position <= '0;
      sync_history <= '1;
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= mb_lock && (sh_drop || pattern_missing);
      if (!sh_lock || sh_drop) begin
        mb_lock <= 1'b0;
        candidate <= 1'b0;
        sync_history <= '1;
      end else begin
        sync_history <= {sync_history[2:0], sync_bit};
        if (mb_lock) begin
          position <= position + 5'd1;
          if (pattern_missing) begin
            mb_lock <= 1'b0;
            candidate <= 1'b0;
          end
        end else if (pattern) begin
          if (candidate && since_candidate == 5'd31) begin
            mb_lock <= 1'b1;
            position <= '0;
          end
          candidate <= 1'b1;
          since_candidate <= '0;
        end else if (since_candidate == 5'd31) begin
          candidate <= 1'b0;
        end else begin
          since_candidate <= since_candidate + 5'd1;
        end
      end
    end
  end

  // crc of each multiblock, checked against the next sync word
  logic [11:0] crc_running;
  logic [11:0] crc_start;
  logic [11:0] crc_next;
  logic [11:0] crc_previous;
  logic        crc_previous_valid;
  logic [11:0] crc_received;
  logic        crc_position;
  logic        multiblock_end;

  assign crc_start = (position == 5'd0) ? 12'd0 : crc_running;
  assign crc_position = position < 5'd15 && position[1:0] != 2'd3;
  assign multiblock_end = mb_lock && position == 5'd31 && pattern && !sh_drop;

  str_crc12 u_crc (
    .crc_in  (crc_start),
    .data    (data_q[63:0]),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    crc_running <= crc_next;
    if (mb_lock && crc_position) begin
      crc_received <= {crc_received[10:0], sync_bit};
    end
    if (multiblock_end) begin
      crc_previous <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_previous_valid <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      crc_error <= multiblock_end && crc_previous_valid && crc_received != crc_previous;
      if (!mb_lock || sh_drop || pattern_missing) begin
        crc_previous_valid <= 1'b0;
      end else if (multiblock_end) begin
        crc_previous_valid <= 1'b1;
      end
    end
  end

  // block out, aligned with the descrambler register
  str_descrambler u_descrambler (
    .clk         (clk),
    .scrambled   (data_q[63:0]),
    .descrambled (block_samples)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      block_locked <= 1'b0;
      block_start <= 1'b0;
    end else begin
      block_locked <= mb_lock;
      block_start <= mb_lock && position == 5'd0;
    end
  end

endmodule
