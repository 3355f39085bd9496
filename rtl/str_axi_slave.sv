module str_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [15:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,

  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic idle;
  logic write_request;
  logic write_ready_q;
  logic read_ready_q;
  logic accept;
  logic pending_q;
  logic finish;
  logic bvalid_q;
  logic rvalid_q;
  logic address_clk;
  logic data_clk;
  logic rdata_load;
  logic rdata_clk;

  // accept
  // a write needs both halves, and a complete write goes ahead of a read offered in the
  // same cycle
  assign idle = !write_ready_q && !read_ready_q && !pending_q && !bvalid_q && !rvalid_q;
  assign write_request = awvalid && wvalid;
  assign accept = write_ready_q || read_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      write_ready_q <= idle && write_request;
      read_ready_q <= idle && !write_request && arvalid;
    end
  end

  str_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_write <= write_ready_q;
    if (write_ready_q) begin
      access_addr <= awaddr;
    end else begin
      access_addr <= araddr;
    end
  end

  str_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_ready_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_wdata <= wdata;
  end

  // access
  assign finish = pending_q && access_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_start <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      access_start <= accept;
      if (accept) begin
        pending_q <= 1'b1;
      end else if (access_done) begin
        pending_q <= 1'b0;
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp <= OKAY;
    end else if (finish && access_write) begin
      bvalid_q <= 1'b1;
      bresp <= access_error ? SLVERR : OKAY;
    end else if (bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rresp <= OKAY;
    end else if (finish && !access_write) begin
      rvalid_q <= 1'b1;
      rresp <= access_error ? SLVERR : OKAY;
    end else if (rready) begin
      rvalid_q <= 1'b0;
    end
  end

  assign rdata_load = (finish && !access_write) || !rst_n;

  str_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= access_rdata;
    end
  end

  // the synchronizer output clears the handshake outputs at once, because ctl_clk is
  // stopped while core_rst_n is low and the flops would otherwise wait for its next edge
  assign awready = write_ready_q && rst_n;
  assign wready = write_ready_q && rst_n;
  assign arready = read_ready_q && rst_n;
  assign bvalid = bvalid_q && rst_n;
  assign rvalid = rvalid_q && rst_n;

endmodule
