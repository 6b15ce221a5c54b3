// Two-cycle linear interpolation floor((256 * low + weight * (high - low)) / 256).
module tex_lerp (
  input  logic        clk_difference,  // gated clock of the first cycle
  input  logic        clk_result,      // gated clock of the second cycle
  input  logic [32:0] low,
  input  logic [32:0] high,
  input  logic [7:0]  weight,
  output logic [32:0] result
);

  // FIRST CYCLE: DIFFERENCE
  logic [33:0] difference;

  tex_prefix_adder #(
    .WIDTH (34)
  ) u_difference (
    .a        ({high[32], high}),
    .b        (~{low[32], low}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  logic [32:0] low_q;
  logic [33:0] difference_q;
  logic [7:0]  weight_q;

  always_ff @(posedge clk_difference) begin
    low_q <= low;
    difference_q <= difference;
    weight_q <= weight;
  end

  // SECOND CYCLE: MULTIPLY AND ADD
  // Nine rows (eight weight bits and the shifted low value) are summed modulo 2^42.
  logic [41:0] row [9];

  for (genvar j = 0; j < 8; j++) begin : g_row
    assign row[j] = {42{weight_q[j]}} & (42'(signed'(difference_q)) << j);
  end

  assign row[8] = 42'(signed'(low_q)) << 8;

  // CARRY-SAVE TREE
  logic [41:0] sum_1 [3];
  logic [41:0] carry_1 [3];
  logic [41:0] sum_2 [2];
  logic [41:0] carry_2 [2];
  logic [41:0] sum_3;
  logic [41:0] carry_3;
  logic [41:0] sum_4;
  logic [41:0] carry_4;

  for (genvar k = 0; k < 3; k++) begin : g_level_1
    assign sum_1[k] = row[3 * k] ^ row[3 * k + 1] ^ row[3 * k + 2];
    assign carry_1[k] = ((row[3 * k] & row[3 * k + 1]) | (row[3 * k] & row[3 * k + 2]) | (row[3 * k + 1] & row[3 * k + 2])) << 1;
  end

  assign sum_2[0] = sum_1[0] ^ carry_1[0] ^ sum_1[1];
  assign carry_2[0] = ((sum_1[0] & carry_1[0]) | (sum_1[0] & sum_1[1]) | (carry_1[0] & sum_1[1])) << 1;
  assign sum_2[1] = carry_1[1] ^ sum_1[2] ^ carry_1[2];
  assign carry_2[1] = ((carry_1[1] & sum_1[2]) | (carry_1[1] & carry_1[2]) | (sum_1[2] & carry_1[2])) << 1;
  assign sum_3 = sum_2[0] ^ carry_2[0] ^ sum_2[1];
  assign carry_3 = ((sum_2[0] & carry_2[0]) | (sum_2[0] & sum_2[1]) | (carry_2[0] & sum_2[1])) << 1;
  assign sum_4 = sum_3 ^ carry_3 ^ carry_2[1];
  assign carry_4 = ((sum_3 & carry_3) | (sum_3 & carry_2[1]) | (carry_3 & carry_2[1])) << 1;

  logic [41:0] total;

  tex_prefix_adder #(
    .WIDTH (42)
  ) u_total (
    .a        (sum_4),
    .b        (carry_4),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk_result) begin
    result <= total[40:8];
  end

endmodule
