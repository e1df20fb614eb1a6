// ============================================================================
// dpll_axi_slave.sv - AXI4-Lite slave, one write and one read
// ============================================================================

module dpll_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sys_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:2] bus_addr,
  output logic [31:0] bus_wdata,
  output logic [3:0]  bus_wstrb,
  output logic        bus_abort,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        write_ready;
  logic        read_ready;
  logic        write_accept;
  logic        read_accept;
  logic        write_load;
  logic        read_load;
  logic        write_pending;
  logic        read_pending;
  logic        write_busy;
  logic        read_busy;
  logic        read_first;
  logic        write_abort;
  logic        read_abort;
  logic [15:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [15:2] read_addr;

  logic        write_open;
  logic        read_open;
  logic        present_read;
  logic        write_complete;
  logic        read_complete;
  logic        write_pending_next;
  logic        read_pending_next;

  // ready outputs
  // sys_rst_n is the cfg_clk copy of the sys_clk reset.  A raised ready is
  // masked while the copy is low and stays raised, so the request is taken
  // in the first cycle in which the copy is high again.
  assign s_axi_awready = write_ready & sys_rst_n;
  assign s_axi_wready  = write_ready & sys_rst_n;
  assign s_axi_arready = read_ready & sys_rst_n;

  assign write_accept = write_ready & sys_rst_n;
  assign read_accept  = read_ready & sys_rst_n;

  assign write_busy = write_pending | s_axi_bvalid;
  assign read_busy  = read_pending | s_axi_rvalid;

  assign write_load = s_axi_awvalid & s_axi_wvalid & ~write_busy & ~write_ready;
  assign read_load  = s_axi_arvalid & ~read_busy & ~read_ready;

  // handshake and request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      write_addr  <= '0;
      write_data  <= '0;
      write_strb  <= '0;
      read_addr   <= '0;
    end else begin
      write_ready <= write_load | (write_ready & ~write_accept);
      read_ready  <= read_load | (read_ready & ~read_accept);
      if (write_load) begin
        write_addr <= s_axi_awaddr[15:2];
        write_data <= s_axi_wdata;
        write_strb <= s_axi_wstrb;
      end
      if (read_load)
        read_addr <= s_axi_araddr[15:2];
    end
  end

  // order of service, write first on a tie
  assign write_open = write_pending | write_accept;
  assign read_open  = read_pending | read_accept;

  assign present_read = read_open & (~write_open | (read_pending & (read_first | ~write_pending)));

  assign bus_valid = write_open | read_open;
  assign bus_write = ~present_read;
  assign bus_addr  = present_read ? read_addr : write_addr;
  assign bus_wdata = write_data;
  assign bus_wstrb = write_strb;
  assign bus_abort = present_read ? read_abort : write_abort;

  assign write_complete = bus_done & ~present_read;
  assign read_complete  = bus_done & present_read;

  assign write_pending_next = write_open & ~write_complete;
  assign read_pending_next  = read_open & ~read_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      read_first    <= 1'b0;
    end else begin
      write_pending <= write_pending_next;
      read_pending  <= read_pending_next;
      read_first    <= read_pending_next & (~write_pending_next | (read_pending & (read_first | ~write_pending)));
    end
  end

  // accesses waiting through a sys_clk reset
  // Each flag is cleared when its own access completes, because a flag still
  // set in the cycle of the next accept would refuse that access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_abort <= 1'b0;
      read_abort  <= 1'b0;
    end else begin
      if (write_complete)
        write_abort <= 1'b0;
      else if (!sys_rst_n && write_pending)
        write_abort <= 1'b1;
      if (read_complete)
        read_abort <= 1'b0;
      else if (!sys_rst_n && read_pending)
        read_abort <= 1'b1;
    end
  end

  // write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (write_complete) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= bus_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
    end else if (read_complete) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= bus_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata  <= bus_error ? 32'd0 : bus_rdata;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
