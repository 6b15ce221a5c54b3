// Converts one FP16 voxel to 33-bit two's complement fixed point with 16 fraction bits.
module tex_fp16_to_fixed (
  input  logic [15:0] voxel,
  output logic [32:0] value,
  output logic        special  // infinity or NaN
);

  logic        sign;
  logic [4:0]  exponent;
  logic [9:0]  mantissa;
  logic [31:0] magnitude;
  logic [39:0] shifted;

  assign sign = voxel[15];
  assign exponent = voxel[14:10];
  assign mantissa = voxel[9:0];
  assign special = (exponent == 5'd31);

  // MAGNITUDE
  assign shifted = {29'd0, 1'b1, mantissa} << (exponent - 5'd1);

  always_comb begin
    if (exponent == 5'd0) begin
      magnitude = {30'd0, mantissa[9:8]};
    end else if (special) begin
      magnitude = 32'd0;
    end else begin
      magnitude = shifted[39:8];
    end
  end

  // NEGATE
  logic [32:0] negated;

  tex_prefix_adder #(
    .WIDTH (33)
  ) u_negate (
    .a        ({1'b1, ~magnitude}),
    .b        (33'd0),
    .carry_in (1'b1),
    .sum      (negated)
  );

  assign value = sign ? negated : {1'b0, magnitude};

endmodule
