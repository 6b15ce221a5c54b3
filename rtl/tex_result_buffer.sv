// Result buffer between the filter and the result port.
module tex_result_buffer #(
  parameter int ENTRIES = 22
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,           // rst_n taken once, ahead of the reset tree
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [47:0] in_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [47:0] res_data,

  output logic        leave
);

  // The port register is one of the entries, and the rest form a FIFO behind it. The result
  // credits keep the total at ENTRIES, so the buffer never refuses a result.
  localparam int FIFO_ENTRIES = ENTRIES - 1;
  localparam int POINTER_WIDTH = $clog2(FIFO_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(FIFO_ENTRIES + 1);

  // PORT REGISTER
  logic        out_valid_q;
  logic [47:0] out_data_q;
  logic        out_free;

  assign res_valid = out_valid_q & ~port_reset;
  assign leave = res_valid & res_ready;
  assign out_free = ~out_valid_q | leave;

  // FIFO
  logic [47:0]              entry_q [FIFO_ENTRIES];
  logic [POINTER_WIDTH-1:0] head_q;
  logic [POINTER_WIDTH-1:0] tail_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [COUNT_WIDTH-1:0]   count_held;
  logic [COUNT_WIDTH-1:0]   count_freed;
  logic                     fifo_empty;
  logic                     fifo_push;
  logic                     fifo_pop;

  assign fifo_empty = count_q == '0;
  assign fifo_pop = out_free & ~fifo_empty;
  assign fifo_push = in_valid & ~(out_free & fifo_empty);

  for (genvar i = 0; i < FIFO_ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = fifo_push & (tail_q == POINTER_WIDTH'(i));

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [47:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign entry_q[i] = data_q;
  end

  // Both counts are prepared from flops, so res_ready only selects between them. The port register
  // either keeps its result or is freed, which pops the FIFO unless it is empty.
  assign count_held = in_valid ? count_q + COUNT_WIDTH'(1) : count_q;
  assign count_freed = (fifo_empty | in_valid) ? count_q : count_q - COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (fifo_push) begin
        tail_q <= (tail_q == POINTER_WIDTH'(FIFO_ENTRIES - 1)) ? '0 : tail_q + POINTER_WIDTH'(1);
      end
      if (fifo_pop) begin
        head_q <= (head_q == POINTER_WIDTH'(FIFO_ENTRIES - 1)) ? '0 : head_q + POINTER_WIDTH'(1);
      end
      count_q <= out_free ? count_freed : count_held;
    end
  end

  // PORT REGISTER LOAD
  logic out_load;
  logic out_clk;

  assign out_load = out_free & (in_valid | ~fifo_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= in_valid | ~fifo_empty;
    end
  end

  tex_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= fifo_empty ? in_data : entry_q[head_q];
  end

  assign res_data = out_data_q;

endmodule
