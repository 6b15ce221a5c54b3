`timescale 1ns/1ps

module tex_bench_hold_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = "port"
) (
  input  logic             clk,
  input  logic             release_hold,   // a reset that may drop the transfer
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data
);

  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held = '0;

  always @(posedge clk) begin
    if (release_hold) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && !valid) begin
        $display("BENCH FAIL %s valid fell before its transfer", NAME);
        $error("%s valid fell before its transfer", NAME);
        $finish;
      end
      if (waiting && valid && data != held) begin
        $display("BENCH FAIL %s data changed from %h to %h before its transfer", NAME, held, data);
        $error("%s data changed before its transfer", NAME);
        $finish;
      end
      waiting <= valid && !ready;
      held <= data;
    end
  end

endmodule
