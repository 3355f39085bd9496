module str_elastic_buffer #(
  parameter int EB_DEPTH = 20
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_reset_n,
  input  logic        scan_en,
  input  logic        sh_lock_rx,
  input  logic        mb_lock_rx,
  input  logic        block_locked,
  input  logic        block_start,
  input  logic [63:0] block_samples,
  input  logic        header_error_rx,
  input  logic        crc_error_rx,
  input  logic        lock_lost_rx,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        release_pulse,
  output logic        lane_reset,
  output logic        lane_ready,
  output logic        running,
  output logic        entry_valid,
  output logic [63:0] entry_samples,
  output logic        sh_lock,
  output logic        mb_lock,
  output logic        header_error,
  output logic        crc_error,
  output logic        lock_lost,
  output logic        overflow,
  output logic        underflow
);

  // pointers count modulo 2 x EB_DEPTH on the centred segment of a reflected
  // gray code, so the wrap is a one-bit step for any depth
  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH);
  localparam int INDEX_BITS = $clog2(EB_DEPTH);
  localparam int OFFSET = ((1 << POINTER_BITS) - 2 * EB_DEPTH) / 2;
  localparam logic [POINTER_BITS-1:0] FIRST_CODE = POINTER_BITS'(OFFSET);
  localparam logic [POINTER_BITS-1:0] LAST_CODE = POINTER_BITS'(OFFSET + 2 * EB_DEPTH - 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(EB_DEPTH - 1);

  function automatic logic [POINTER_BITS-1:0] next_code(input logic [POINTER_BITS-1:0] code);
    return (code == LAST_CODE) ? FIRST_CODE : code + POINTER_BITS'(1);
  endfunction

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == LAST_INDEX) ? '0 : index + INDEX_BITS'(1);
  endfunction

  function automatic logic [EB_DEPTH-1:0] one_hot(input logic [INDEX_BITS-1:0] index);
    logic [EB_DEPTH-1:0] select;
    select = '0;
    select[index] = 1'b1;
    return select;
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_decode(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] code;
    code[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code;
  endfunction

  // reset handshake
  // write_enable low holds the write side in reset, and the core side waits
  // until it has seen the write side in reset and then out of it. each state
  // crosses from its own rx flop, which follows the reset on the rx edge that
  // clears the write pointer, so the core never sees a reset before it has
  // taken effect.
  logic write_enable;
  logic write_arst_n;
  logic write_reset_n;
  logic write_active;
  logic receiver_active;
  logic write_running;
  logic write_running_q;
  logic receiver_running;
  logic run;
  logic restart;

  // either reset clears the write side at once
  assign write_arst_n = rx_rst_n & write_enable;

  str_reset_sync u_write_reset_sync (
    .clk    (rx_clk),
    .arst_n (write_arst_n),
    .rst_n  (write_reset_n)
  );

  always_ff @(posedge rx_clk) begin
    write_active <= write_reset_n;
    receiver_active <= rx_reset_n;
  end

  str_reset_sync u_write_state_sync (
    .clk    (core_clk),
    .arst_n (write_active),
    .rst_n  (write_running)
  );

  str_reset_sync u_receiver_state_sync (
    .clk    (core_clk),
    .arst_n (receiver_active),
    .rst_n  (receiver_running)
  );

  always_ff @(posedge core_clk) begin
    write_running_q <= write_running;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_enable <= 1'b0;
      run <= 1'b0;
    end else if (run) begin
      if (restart) begin
        write_enable <= 1'b0;
        run <= 1'b0;
      end
    end else if (!write_enable) begin
      if (!write_running_q) begin
        write_enable <= 1'b1;
      end
    end else if (write_running_q) begin
      run <= 1'b1;
    end
  end

  assign lane_reset = !run;

  // write side
  logic                    writing;
  logic                    write_now;
  logic [INDEX_BITS-1:0]   write_index;
  logic [POINTER_BITS-1:0] write_code;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_code_advanced;

  assign write_now = write_reset_n && block_locked && (writing || block_start);
  assign write_code_advanced = next_code(write_code);

  always_ff @(posedge rx_clk) begin
    if (!write_reset_n) begin
      writing <= 1'b0;
      write_index <= '0;
      write_code <= FIRST_CODE;
      write_gray <= FIRST_CODE ^ (FIRST_CODE >> 1);
    end else begin
      writing <= block_locked && (writing || block_start);
      if (write_now) begin
        write_index <= next_index(write_index);
        write_code <= write_code_advanced;
        write_gray <= write_code_advanced ^ (write_code_advanced >> 1);
      end
    end
  end

  // entries, one clock gate each in place of the write enables
  logic [64:0] entries [EB_DEPTH];

  for (genvar e = 0; e < EB_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry;

    str_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_now && write_index == INDEX_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {block_start, block_samples};
    end

    assign entries[e] = entry;
  end

  // status levels and event toggles into core_clk
  logic [2:0] event_toggle;
  logic [2:0] event_toggle_sync;
  logic [2:0] event_toggle_seen;
  logic [2:0] event_seen;
  logic [1:0] lock_sync;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ {lock_lost_rx, crc_error_rx, header_error_rx};
    end
  end

  str_sync #(.WIDTH(3)) u_event_sync (
    .clk (core_clk),
    .d   (event_toggle),
    .q   (event_toggle_sync)
  );

  str_sync #(.WIDTH(2)) u_lock_sync (
    .clk (core_clk),
    .d   ({mb_lock_rx, sh_lock_rx}),
    .q   (lock_sync)
  );

  // a receiver reset clears the toggles, so their edges are ignored until
  // the reset has been seen to end
  assign event_seen = {3{receiver_running}} & (event_toggle_sync ^ event_toggle_seen);

  always_ff @(posedge core_clk) begin
    event_toggle_seen <= event_toggle_sync;
    if (core_rst) begin
      header_error <= 1'b0;
      crc_error <= 1'b0;
      lock_lost <= 1'b0;
      sh_lock <= 1'b0;
      mb_lock <= 1'b0;
    end else begin
      header_error <= event_seen[0];
      crc_error <= event_seen[1];
      lock_lost <= event_seen[2];
      sh_lock <= lock_sync[0] && receiver_running;
      mb_lock <= lock_sync[1] && receiver_running;
    end
  end

  // write pointer into core_clk
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_code_sync;
  logic [POINTER_BITS-1:0] write_code_q;
  logic [POINTER_BITS-1:0] write_count_q;
  logic [INDEX_BITS-1:0]   write_index_q;

  str_sync #(.WIDTH(POINTER_BITS)) u_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_code_sync = gray_decode(write_gray_sync);
  assign write_count_q = write_code_q - FIRST_CODE;

  always_ff @(posedge core_clk) begin
    write_code_q <= write_code_sync;
  end

  assign write_index_q = (write_count_q >= POINTER_BITS'(EB_DEPTH))
                       ? INDEX_BITS'(write_count_q - POINTER_BITS'(EB_DEPTH))
                       : INDEX_BITS'(write_count_q);

  // read side
  // the read position is kept one-hot so that each select bit drives one entry
  // rather than every input of the entry multiplexer
  logic [POINTER_BITS-1:0] read_code;
  logic [EB_DEPTH-1:0]     read_select;
  logic [64:0]             entry_selected;
  logic                    empty;
  logic                    ready;
  logic                    examine;
  logic [2:0]              phase;
  logic                    due;
  logic                    capture;
  logic                    advance;
  logic [64:0]             entry_q;
  logic [POINTER_BITS:0]   distance_raw;
  logic [POINTER_BITS:0]   distance;
  logic                    overrun;
  logic                    hold_closing;
  logic                    hold_closed;
  logic                    overflow_now;
  logic                    underflow_now;

  assign empty = write_code_sync == read_code;
  assign due = running && phase == 3'd0;
  assign capture = !empty && (due || (!running && !ready && !examine));
  assign advance = (due && !empty) || (examine && !entry_q[64]);

  assign distance_raw = {1'b0, write_code_q} - {1'b0, read_code};
  assign distance = distance_raw[POINTER_BITS] ? distance_raw + (POINTER_BITS + 1)'(2 * EB_DEPTH) : distance_raw;

  assign overflow_now = running && overrun;
  assign underflow_now = due && empty;
  assign restart = !write_running_q || lock_lost || overflow_now || underflow_now;

  always_ff @(posedge core_clk) begin
    if (lane_reset) begin
      read_code <= FIRST_CODE;
      read_select <= EB_DEPTH'(1);
      ready <= 1'b0;
      examine <= 1'b0;
      running <= 1'b0;
      phase <= '0;
      overrun <= 1'b0;
      hold_closing <= 1'b0;
      hold_closed <= 1'b0;
      entry_valid <= 1'b0;
      overflow <= 1'b0;
      underflow <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      overrun <= distance > (POINTER_BITS + 1)'(EB_DEPTH);
      entry_valid <= due && !empty;
      overflow <= overflow_now;
      underflow <= underflow_now;

      // a held start is announced until the writer is three entries from
      // rewriting it and taken until it is two away. the entry between covers
      // the seven-cycle round trip of lane_ready and release through the top,
      // and the last two cover pointer lag and the capture, so a release
      // never reads a slot that is being rewritten
      hold_closing <= distance >= (POINTER_BITS + 1)'(EB_DEPTH - 2);
      hold_closed <= distance >= (POINTER_BITS + 1)'(EB_DEPTH - 1);
      lane_ready <= running || (ready && !hold_closing);
      examine <= capture && !running;
      if (running) begin
        phase <= phase + 3'd1;
      end
      if (advance) begin
        read_code <= next_code(read_code);
        read_select <= {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};
      end
      if (ready && !running) begin
        if (hold_closed) begin
          // too late for the held start, so wait for the next one
          ready <= 1'b0;
          read_code <= write_code_q;
          read_select <= one_hot(write_index_q);
        end else if (release_pulse) begin
          running <= 1'b1;
        end
      end
      if (examine && entry_q[64]) begin
        ready <= 1'b1;
      end
    end
  end

  // entry capture, the end of the read decision
  logic entry_clk;

  str_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_comb begin
    entry_selected = '0;
    for (int e = 0; e < EB_DEPTH; e++) begin
      entry_selected = entry_selected | (entries[e] & {65{read_select[e]}});
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_q <= entry_selected;
  end

  assign entry_samples = entry_q[63:0];

endmodule
