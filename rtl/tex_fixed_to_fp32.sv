// Converts the 33-bit fixed-point filter result to FP32, rounding to nearest even.
module tex_fixed_to_fp32 (
  input  logic [32:0] value,
  output logic [31:0] result
);

  logic sign;

  assign sign = value[32];

  // MAGNITUDE
  logic [32:0] negated;
  logic [31:0] magnitude;

  tex_prefix_adder #(
    .WIDTH (33)
  ) u_negate (
    .a        (~value),
    .b        (33'd0),
    .carry_in (1'b1),
    .sum      (negated)
  );

  assign magnitude = sign ? negated[31:0] : value[31:0];

  // The leading bit is found on the ones' complement in parallel with the negation, so for a
  // negative power of two the count is one too high and the shifter output is corrected below.
  logic [31:0] leading_source;
  logic [5:0]  leading_zeros;

  assign leading_source = value[31:0] ^ {32{sign}};

  always_comb begin
    leading_zeros = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (leading_source[i]) begin
        leading_zeros = 6'(31 - i);
      end
    end
  end

  // NORMALIZE
  logic [32:0] shifted;
  logic        overshoot;
  logic [31:0] normalized;

  assign shifted = {1'b0, magnitude} << leading_zeros;
  assign overshoot = shifted[32];
  assign normalized = overshoot ? shifted[32:1] : shifted[31:0];

  // ROUND
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = normalized[7] & ((|normalized[6:0]) | normalized[8]);

  tex_prefix_adder #(
    .WIDTH (25)
  ) u_round (
    .a        ({1'b0, normalized[31:8]}),
    .b        (25'd0),
    .carry_in (round_up),
    .sum      (rounded)
  );

  // EXPONENT
  // The leading bit at position 31 - n means |value| / 2^16 lies in [2^(15 - n), 2^(16 - n)).
  logic [7:0] exponent;

  assign exponent = 8'd142 - 8'(leading_zeros) + 8'(overshoot) + 8'(rounded[24]);

  assign result = (value == 33'd0) ? 32'd0 : {sign, exponent, rounded[22:0]};

endmodule
