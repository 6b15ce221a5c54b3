// Permutes the eight bank voxels to the eight corners by the parity of the local offset.
module tex_crossbar (
  input  logic [15:0] bank_voxel [8],
  input  logic [2:0]  parity,  // {offset_z[0], offset_y[0], offset_x[0]}
  output logic [15:0] corner [8]  // index {dz, dy, dx}
);

  // Corner c lies in bank c ^ parity, so three swap levels do the permutation.
  logic [15:0] swap_x [8];
  logic [15:0] swap_y [8];

  for (genvar c = 0; c < 8; c++) begin : g_corner
    assign swap_x[c] = parity[0] ? bank_voxel[c ^ 1] : bank_voxel[c];
    assign swap_y[c] = parity[1] ? swap_x[c ^ 2] : swap_x[c];
    assign corner[c] = parity[2] ? swap_y[c ^ 4] : swap_y[c];
  end

endmodule
