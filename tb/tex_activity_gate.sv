`timescale 1ns/1ps

module tex_activity_gate (
  input logic clk,
  input logic gated_clk,
  input logic load,       // rule, from the design state of this cycle
  input logic reset,      // reset that also opens the gate, 0 where none does
  input int   probe       // registration number of the gate
);

  // The state is read late in the high phase, where every input of the cycle has settled, and the
  // gated clock is judged at the same point of the next cycle, while its pulse is still high.
  localparam realtime SAMPLE_NS = 0.3;

  bit armed = 1'b0;
  bit load_q = 1'b0;
  bit reset_q = 1'b0;

  initial begin
    #(0.01);
    tex_activity_pkg::claim(probe);
  end

  always begin
    @(posedge clk);
    #(SAMPLE_NS);
    if (armed) begin
      tex_activity_pkg::judge(probe, gated_clk, load_q, reset_q);
    end
    load_q = load;
    reset_q = reset;
    armed = tex_activity_pkg::checking;
  end

endmodule
