// Clock gate wrapper around the ASAP7 integrated clock gating cell.
module tex_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stays open in reset so that synchronous resets reach the registers behind it.
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
