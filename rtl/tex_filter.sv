// Trilinear filter of seven lerps, two cycles per level in the order x, y, z.
module tex_filter (
  input  logic        clk_stage [6],  // gated clocks of registers 10 to 15
  input  logic [32:0] corner [8],     // register 9, index {dz, dy, dx}
  input  logic [7:0]  weight_x,       // register 9
  input  logic [7:0]  weight_y,       // register 11
  input  logic [7:0]  weight_z,       // register 13
  output logic [41:0] result_sum,     // register 15, 256 times the result in carry-save form
  output logic [41:0] result_carry
);

  // X LEVEL
  logic [41:0] corner_scaled [8];
  logic [41:0] x_sum [4];  // index {dz, dy}
  logic [41:0] x_carry [4];

  for (genvar c = 0; c < 8; c++) begin : g_corner
    assign corner_scaled[c] = {corner[c][32], corner[c], 8'd0};
  end

  for (genvar k = 0; k < 4; k++) begin : g_x
    tex_lerp #(
      .CARRY_SAVE (1'b0)
    ) u_lerp (
      .clk_difference (clk_stage[0]),
      .clk_product    (clk_stage[1]),
      .low_sum        (corner_scaled[2 * k]),
      .low_carry      (42'd0),
      .high_sum       (corner_scaled[2 * k + 1]),
      .high_carry     (42'd0),
      .weight         (weight_x),
      .sum            (x_sum[k]),
      .carry          (x_carry[k])
    );
  end

  // Y LEVEL
  logic [41:0] y_sum [2];  // index dz
  logic [41:0] y_carry [2];

  for (genvar k = 0; k < 2; k++) begin : g_y
    tex_lerp u_lerp (
      .clk_difference (clk_stage[2]),
      .clk_product    (clk_stage[3]),
      .low_sum        (x_sum[2 * k]),
      .low_carry      (x_carry[2 * k]),
      .high_sum       (x_sum[2 * k + 1]),
      .high_carry     (x_carry[2 * k + 1]),
      .weight         (weight_y),
      .sum            (y_sum[k]),
      .carry          (y_carry[k])
    );
  end

  // Z LEVEL
  tex_lerp u_lerp_z (
    .clk_difference (clk_stage[4]),
    .clk_product    (clk_stage[5]),
    .low_sum        (y_sum[0]),
    .low_carry      (y_carry[0]),
    .high_sum       (y_sum[1]),
    .high_carry     (y_carry[1]),
    .weight         (weight_z),
    .sum            (result_sum),
    .carry          (result_carry)
  );

endmodule
