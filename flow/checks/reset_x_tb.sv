`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLOCK_PS = 943;
  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_CYCLES = 64;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic req_ready;
  logic res_valid;
  logic [47:0] res_data;
  logic mem_valid;
  logic [63:0] mem_data;
  logic fill_ready;
  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic [1:0] axil_bresp;
  logic axil_arready;
  logic axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic [15:0] scan_out;

  // CLOCKS
  // axi_clk rises with every other rising edge of clk.
  always #(CLOCK_PS / 2) clk = !clk;
  always @(posedge clk) axi_clk <= !axi_clk;

  taipan_tex dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .req_valid(1'b0), .req_ready(req_ready), .req_data(128'd0),
    .res_valid(res_valid), .res_ready(1'b1), .res_data(res_data),
    .mem_valid(mem_valid), .mem_ready(1'b0), .mem_data(mem_data),
    .fill_valid(1'b0), .fill_ready(fill_ready), .fill_data(128'd0),
    .axil_awvalid(1'b0), .axil_awready(axil_awready), .axil_awaddr(12'd0), .axil_awprot(3'd0),
    .axil_wvalid(1'b0), .axil_wready(axil_wready), .axil_wdata(32'd0), .axil_wstrb(4'd0),
    .axil_bvalid(axil_bvalid), .axil_bready(1'b1), .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0), .axil_arready(axil_arready), .axil_araddr(12'd0), .axil_arprot(3'd0),
    .axil_rvalid(axil_rvalid), .axil_rready(1'b1), .axil_rdata(axil_rdata), .axil_rresp(axil_rresp),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  logic [8:0] controls;
  assign controls = {req_ready, res_valid, mem_valid, fill_ready, axil_awready, axil_wready, axil_bvalid,
                     axil_arready, axil_rvalid};

  int unknown = 0;

  // Checks on the falling edge, half a cycle clear of every register update.
  task automatic check_controls(string phase, int cycle);
    if ($isunknown(controls)) begin
      $display("FAIL %s cycle %0d: req_ready %b res_valid %b mem_valid %b fill_ready %b awready %b wready %b bvalid %b arready %b rvalid %b",
               phase, cycle, req_ready, res_valid, mem_valid, fill_ready, axil_awready, axil_wready, axil_bvalid,
               axil_arready, axil_rvalid);
      unknown++;
    end
  endtask

  // STIMULUS
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_controls("reset, last", RESET_CYCLES);
    @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls("after reset", cycle);
    end
    if (unknown == 0) begin
      $display("PASS every control output known from the end of reset for %0d cycles", CHECKED_CYCLES);
    end else begin
      $display("FAIL %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
