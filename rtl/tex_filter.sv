// Trilinear filter of seven lerps, two cycles per level in the order x, y, z.
module tex_filter (
  input  logic        clk_stage [6],  // gated clocks of registers 10 to 15
  input  logic [32:0] corner [8],     // register 9, index {dz, dy, dx}
  input  logic [7:0]  weight_x,       // register 9
  input  logic [7:0]  weight_y,       // register 11
  input  logic [7:0]  weight_z,       // register 13
  output logic [32:0] result          // register 15
);

  // X LEVEL
  logic [32:0] level_x [4];  // index {dz, dy}

  for (genvar k = 0; k < 4; k++) begin : g_x
    tex_lerp u_lerp (
      .clk_difference (clk_stage[0]),
      .clk_result     (clk_stage[1]),
      .low            (corner[2 * k]),
      .high           (corner[2 * k + 1]),
      .weight         (weight_x),
      .result         (level_x[k])
    );
  end

  // Y LEVEL
  logic [32:0] level_y [2];  // index dz

  for (genvar k = 0; k < 2; k++) begin : g_y
    tex_lerp u_lerp (
      .clk_difference (clk_stage[2]),
      .clk_result     (clk_stage[3]),
      .low            (level_x[2 * k]),
      .high           (level_x[2 * k + 1]),
      .weight         (weight_y),
      .result         (level_y[k])
    );
  end

  // Z LEVEL
  tex_lerp u_lerp_z (
    .clk_difference (clk_stage[4]),
    .clk_result     (clk_stage[5]),
    .low            (level_y[0]),
    .high           (level_y[1]),
    .weight         (weight_z),
    .result         (result)
  );

endmodule
