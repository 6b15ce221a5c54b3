// Converts the filter result to FP32 over three cycles, rounding to nearest even.
module tex_fixed_to_fp32 (
  input  logic        clk_stage [2],  // gated clocks of registers 16 and 17
  input  logic [41:0] value_sum,      // register 15, 256 times the value in carry-save form
  input  logic [41:0] value_carry,
  output logic [31:0] result          // cycle 18, ahead of the result register
);

  // CYCLE 16: RESOLVE
  logic [40:0] total;
  logic [32:0] value;
  logic        sign;

  tex_prefix_adder #(
    .WIDTH (41)
  ) u_resolve (
    .a        (value_sum[40:0]),
    .b        (value_carry[40:0]),
    .carry_in (1'b0),
    .sum      (total)
  );

  assign value = total[40:8];
  assign sign = value[32];

  // The leading bit is found on the ones' complement, ahead of the negation, so for a negative
  // power of two the count is one too high and the shifter output is corrected in cycle 17.
  // Both polarities are counted while the sign settles. The count trees are cut after groups of
  // eight bits, which register 16 holds, and finish in cycle 17 beside the negation.
  logic [5:0] leading_count [2];  // zeros, ones

  for (genvar p = 0; p < 2; p++) begin : g_polarity
    // LEADING ZERO TREE
    // Level l holds one group of 2^l bits per entry: all_zero and the count within the group.
    // The nodes are kept so that logic optimization does not fold the tree into a priority chain.
    logic [31:0] group_zero [6];
    logic [4:0]  group_count [6][32];
    logic [3:0]  octet_zero_q;
    logic [2:0]  octet_count_q [4];

    for (genvar i = 0; i < 32; i++) begin : g_leaf
      assign group_zero[0][i] = value[i] ^ ~p[0];
      assign group_count[0][i] = 5'd0;
    end

    for (genvar l = 1; l <= 5; l++) begin : g_merge_level
      for (genvar i = 0; i < (32 >> l); i++) begin : g_merge
        logic       upper_zero;
        logic       lower_zero;
        logic [4:0] upper_count;
        logic [4:0] lower_count;

        if (l == 4) begin : g_registered
          assign upper_zero = octet_zero_q[2 * i + 1];
          assign lower_zero = octet_zero_q[2 * i];
          assign upper_count = 5'(octet_count_q[2 * i + 1]);
          assign lower_count = 5'(octet_count_q[2 * i]);
        end else begin : g_direct
          assign upper_zero = group_zero[l - 1][2 * i + 1];
          assign lower_zero = group_zero[l - 1][2 * i];
          assign upper_count = group_count[l - 1][2 * i + 1];
          assign lower_count = group_count[l - 1][2 * i];
        end

        (* keep *) logic       node_zero;
        (* keep *) logic [4:0] node_count;

        assign node_zero = upper_zero & lower_zero;
        assign node_count = upper_zero ? (lower_count | 5'(1 << (l - 1))) : upper_count;
        assign group_zero[l][i] = node_zero;
        assign group_count[l][i] = node_count;
      end

      for (genvar i = 32 >> l; i < 32; i++) begin : g_unused
        assign group_zero[l][i] = 1'b0;
        assign group_count[l][i] = 5'd0;
      end
    end

    always_ff @(posedge clk_stage[0]) begin
      octet_zero_q <= group_zero[3][3:0];
      for (int i = 0; i < 4; i++) begin
        octet_count_q[i] <= group_count[3][i][2:0];
      end
    end

    assign leading_count[p] = group_zero[5][0] ? 6'd32 : {1'b0, group_count[5][0]};
  end

  logic [32:0] value_q;

  always_ff @(posedge clk_stage[0]) begin
    value_q <= value;
  end

  // Two copies of the sign each steer half of the magnitude select.
  logic negative_low_q;
  logic negative_high_q;

  (* keep *)
  always_ff @(posedge clk_stage[0]) begin
    negative_low_q <= sign;
  end

  (* keep *)
  always_ff @(posedge clk_stage[0]) begin
    negative_high_q <= sign;
  end

  // CYCLE 17: MAGNITUDE AND NORMALIZE
  logic [32:0] negated;
  logic [31:0] magnitude;

  tex_prefix_adder #(
    .WIDTH (33)
  ) u_negate (
    .a        (~value_q),
    .b        (33'd0),
    .carry_in (1'b1),
    .sum      (negated)
  );

  assign magnitude[15:0] = negative_low_q ? negated[15:0] : value_q[15:0];
  assign magnitude[31:16] = negative_high_q ? negated[31:16] : value_q[31:16];

  logic [5:0]  leading_zeros;
  logic [32:0] shifted;
  logic        overshoot;
  logic [31:0] normalized;

  assign leading_zeros = value_q[32] ? leading_count[1] : leading_count[0];
  assign shifted = {1'b0, magnitude} << leading_zeros;

  // An overshoot comes only from a power of two, whose shifted bits below 32 are then all zero,
  // so an OR into bit 31 replaces a one-bit right shift.
  assign overshoot = shifted[32];
  assign normalized = {shifted[31] | overshoot, shifted[30:0]};

  // The leading bit at position 31 - n means |value| / 2^16 lies in [2^(15 - n), 2^(16 - n)).
  // The exponent one higher is prepared here for an overshoot or a carry out of the rounding.
  logic [7:0] exponent;
  logic [7:0] exponent_next;

  assign exponent = 8'd142 - 8'(leading_zeros);
  assign exponent_next = 8'd143 - 8'(leading_zeros);

  logic [31:0] normalized_q;
  logic [7:0]  exponent_q;
  logic [7:0]  exponent_next_q;
  logic        overshoot_q;
  logic        sign_q;
  logic        zero_q;

  always_ff @(posedge clk_stage[1]) begin
    normalized_q <= normalized;
    exponent_q <= exponent;
    exponent_next_q <= exponent_next;
    overshoot_q <= overshoot;
    sign_q <= value_q[32];
    zero_q <= value_q == 33'd0;
  end

  // CYCLE 18: ROUND
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  rounded_exponent;

  assign round_up = normalized_q[7] & ((|normalized_q[6:0]) | normalized_q[8]);

  tex_prefix_adder #(
    .WIDTH (25)
  ) u_round (
    .a        ({1'b0, normalized_q[31:8]}),
    .b        (25'd0),
    .carry_in (round_up),
    .sum      (rounded)
  );

  assign rounded_exponent = (overshoot_q | rounded[24]) ? exponent_next_q : exponent_q;

  assign result = zero_q ? 32'd0 : {sign_q, rounded_exponent, rounded[22:0]};

endmodule
