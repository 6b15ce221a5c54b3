// Kogge-Stone adder, used wherever a plain adder would ripple.
module tex_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_level [LEVELS + 1];
  logic [WIDTH-1:0] propagate_level [LEVELS + 1];
  logic [WIDTH-1:0] half_sum;

  // Position i of the prefix network holds bit i - 1, and position 0 the carry in.
  assign half_sum = a ^ b;
  assign generate_level[0] = {a[WIDTH-2:0] & b[WIDTH-2:0], carry_in};
  assign propagate_level[0] = {half_sum[WIDTH-2:0], 1'b0};

  // PREFIX TREE
  // The merge nodes are kept because logic optimization otherwise folds the tree into a ripple
  // chain. A node whose span reaches position 0 has no propagate term.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        (* keep *) logic node_generate;

        assign node_generate = generate_level[l][i] | (propagate_level[l][i] & generate_level[l][i - SPAN]);
        assign generate_level[l + 1][i] = node_generate;

        if (i >= 2 * SPAN && l < LEVELS - 1) begin : g_propagate
          (* keep *) logic node_propagate;

          assign node_propagate = propagate_level[l][i] & propagate_level[l][i - SPAN];
          assign propagate_level[l + 1][i] = node_propagate;
        end else begin : g_covered
          assign propagate_level[l + 1][i] = 1'b0;
        end
      end else begin : g_pass
        assign generate_level[l + 1][i] = generate_level[l][i];
        assign propagate_level[l + 1][i] = 1'b0;
      end
    end
  end

  assign sum = half_sum ^ generate_level[LEVELS];

endmodule
