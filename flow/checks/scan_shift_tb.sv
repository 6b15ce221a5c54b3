`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PERIOD_PS = 10000;
  localparam int CYCLES = LONGEST + 64;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];

  // Both clocks shift at 100 MHz from one origin.
  always #(PERIOD_PS / 2) clk = !clk;
  always #(PERIOD_PS / 2) axi_clk = !axi_clk;

  taipan_tex dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(1'b1), .axi_rst_n(1'b1),
    .req_valid(1'b0), .req_ready(), .req_data(128'd0),
    .res_valid(), .res_ready(1'b1), .res_data(),
    .mem_valid(), .mem_ready(1'b0), .mem_data(),
    .fill_valid(1'b0), .fill_ready(), .fill_data(128'd0),
    .axil_awvalid(1'b0), .axil_awready(), .axil_awaddr(12'd0), .axil_awprot(3'd0),
    .axil_wvalid(1'b0), .axil_wready(), .axil_wdata(32'd0), .axil_wstrb(4'd0),
    .axil_bvalid(), .axil_bready(1'b1), .axil_bresp(),
    .axil_arvalid(1'b0), .axil_arready(), .axil_araddr(12'd0), .axil_arprot(3'd0),
    .axil_rvalid(), .axil_rready(1'b1), .axil_rdata(), .axil_rresp(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int errors [CHAINS];
  int failed = 0;

  // SHIFT
  // Bit n enters every chain on rising edge n, so after edge n the chain of length L shows bit
  // n - L + 1 at its output, inverted once for each inverting stage.
  initial begin
    for (int n = 0; n < CYCLES; n++) begin
      stream[n] = CHAINS'($urandom);
    end
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      scan_in = 16'(stream[n]);
      @(posedge clk);
      #(PERIOD_PS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= chain_length(chain) - 1) begin
          if (scan_out[chain] !== (stream[n - chain_length(chain) + 1][chain] ^ INVERTS[chain])) begin
            if (errors[chain] < 3) begin
              $display("FAIL chain %0d, length %0d: scan_out %b after edge %0d, expected %b", chain, chain_length(chain),
                       scan_out[chain], n, stream[n - chain_length(chain) + 1][chain] ^ INVERTS[chain]);
            end
            errors[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain]) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS %0d chains shift %0d bits, the longest %0d flops", CHAINS, CYCLES, LONGEST);
    end else begin
      $display("FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
