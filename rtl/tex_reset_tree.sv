// Synchronous reset distribution for one clock domain.
module tex_reset_tree #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              reset_n,       // port, active low
  output logic [COPIES-1:0] reset
);

  // Every copy asserts and releases three clock edges after the port, in the same cycle as the
  // others. The registers carry keep so that synthesis does not merge the copies back into one net.
  localparam int BRANCHES = (COPIES + 7) / 8;

  // PORT REGISTER
  logic port_reset_q;

  (* keep *) always_ff @(posedge clk) begin
    port_reset_q <= ~reset_n;
  end

  // BRANCH REGISTERS
  logic [BRANCHES-1:0] branch_reset_q;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    (* keep *) always_ff @(posedge clk) begin
      branch_reset_q[b] <= port_reset_q;
    end
  end

  // LEAF REGISTERS
  logic [COPIES-1:0] leaf_reset_q;

  for (genvar i = 0; i < COPIES; i++) begin : g_leaf
    (* keep *) always_ff @(posedge clk) begin
      leaf_reset_q[i] <= branch_reset_q[i / 8];
    end
  end

  assign reset = leaf_reset_q;

endmodule
