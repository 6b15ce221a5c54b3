// AXI4-Lite slave that hands one register access at a time to the core clock domain.
module tex_axil_slave (
  input  logic        axi_clk,
  input  logic        reset,               // AXI4-Lite domain, from the reset tree
  input  logic        core_reset,          // core domain, from the reset tree
  input  logic        axi_rst_n,           // AXI4-Lite reset port
  input  logic        rst_n,               // core reset port

  // AXI4-LITE PORT
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // CORE ACCESS
  output logic        access_request,      // level, high for exactly one axi_clk cycle
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_data,
  output logic [3:0]  access_byte_enable,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // CHANNEL READY
  // The ports are sampled here as well as through the reset trees, so the channels close at the
  // first axi_clk edge of a reset rather than after the tree latency. They reopen only once the
  // tree copies have released, so nothing is accepted while the logic behind them is still in reset.
  logic address_open_q;
  logic data_open_q;
  logic write_address_held_q;
  logic write_data_held_q;
  logic read_address_held_q;

  always_ff @(posedge axi_clk) begin
    address_open_q <= axi_rst_n & ~reset & rst_n & ~core_reset;
    data_open_q <= axi_rst_n & ~reset;
  end

  assign axil_awready = address_open_q & ~write_address_held_q;
  assign axil_wready = data_open_q & ~write_data_held_q;
  assign axil_arready = address_open_q & ~read_address_held_q;

  // HANDSHAKES
  logic write_address_taken;
  logic write_data_taken;
  logic read_address_taken;
  logic write_response_taken;
  logic read_response_taken;

  assign write_address_taken = axil_awvalid & axil_awready;
  assign write_data_taken = axil_wvalid & axil_wready;
  assign read_address_taken = axil_arvalid & axil_arready;
  assign write_response_taken = axil_bvalid & axil_bready;
  assign read_response_taken = axil_rvalid & axil_rready;

  // ISSUE
  logic busy;
  logic write_ready;
  logic last_was_write_q;
  logic issue_write;
  logic issue_read;
  logic access_done;
  logic write_response_q;
  logic read_response_q;

  assign busy = access_request | write_response_q | read_response_q;
  assign write_ready = write_address_held_q & write_data_held_q;
  assign issue_read = ~busy & read_address_held_q & (~write_ready | last_was_write_q);
  assign issue_write = ~busy & write_ready & ~issue_read;
  assign access_done = access_request;

  // ADDRESS AND DATA HOLDING
  logic [11:2] write_address_q;
  logic [11:2] read_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_address_held_q <= 1'b0;
      write_data_held_q <= 1'b0;
      read_address_held_q <= 1'b0;
    end else begin
      if (write_address_taken) begin
        write_address_held_q <= 1'b1;
      end else if (access_done & access_write) begin
        write_address_held_q <= 1'b0;
      end

      if (write_data_taken) begin
        write_data_held_q <= 1'b1;
      end else if (access_done & access_write) begin
        write_data_held_q <= 1'b0;
      end

      if (read_address_taken) begin
        read_address_held_q <= 1'b1;
      end else if (access_done & ~access_write) begin
        read_address_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_address_taken) begin
      write_address_q <= axil_awaddr[11:2];
    end

    if (write_data_taken) begin
      write_data_q <= axil_wdata;
      write_strobe_q <= axil_wstrb;
    end

    if (read_address_taken) begin
      read_address_q <= axil_araddr[11:2];
    end
  end

  // CORE ACCESS LEVEL
  // The core runs at twice this clock with aligned edges, so it sees the level at exactly two of its
  // edges and acts on the first. Every path into and out of the core domain is timed as a
  // synchronous path, so there is no synchronizer here. A holding register stays closed until the
  // access it feeds is done, so the address, data and strobes are stable under the level.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      access_request <= 1'b0;
      access_write <= 1'b0;
      last_was_write_q <= 1'b0;
    end else begin
      access_request <= issue_read | issue_write;
      if (issue_read | issue_write) begin
        access_write <= issue_write;
        last_was_write_q <= issue_write;
      end
    end
  end

  // The address is registered at issue, so the core decode starts from a flop rather than from a
  // multiplexer behind the direction bit.
  always_ff @(posedge axi_clk) begin
    if (issue_read | issue_write) begin
      access_address <= issue_write ? write_address_q : read_address_q;
    end
  end

  assign access_data = write_data_q;
  assign access_byte_enable = write_strobe_q;

  // RESPONSES
  // The core decodes the access at its first edge of the level and answers from those registers in
  // the following clk cycle, so the response is stable at the axi_clk edge that ends the level.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_response_q <= 1'b0;
      axil_bresp <= RESP_OKAY;
      read_response_q <= 1'b0;
      axil_rresp <= RESP_OKAY;
      axil_rdata <= '0;
    end else begin
      if (access_done & access_write) begin
        write_response_q <= 1'b1;
        axil_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      end else if (write_response_taken) begin
        write_response_q <= 1'b0;
      end

      if (access_done & ~access_write) begin
        read_response_q <= 1'b1;
        axil_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        axil_rdata <= response_data;
      end else if (read_response_taken) begin
        read_response_q <= 1'b0;
      end
    end
  end

  assign axil_bvalid = write_response_q & data_open_q;
  assign axil_rvalid = read_response_q & data_open_q;

endmodule
