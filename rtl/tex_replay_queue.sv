// Replay queue of missed requests, held in two SRAM macros with a flop buffer at each end.
module tex_replay_queue
  import tex_types_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push,
  input  tex_request_t push_request,
  input  logic         pop,

  output logic         head_valid,
  output tex_request_t head_request,
  output logic         next_valid,
  output tex_request_t next_request,

  output logic [7:0]   count                // 0 to 128
);

  localparam int RECORD_BITS = $bits(tex_request_t);

  // The queue is the output buffer, then the SRAM, then the push buffer, oldest first. The replay
  // credits never admit more than 128 requests, so the SRAM alone can hold every one of them.

  // POP
  // The pop is decided late in the translation cycle, so it is only registered here. Every count
  // and pointer takes it one cycle later, and the head and next outputs skip the popped entry in
  // that cycle, so the queue still looks popped from the edge of the pop.
  logic pop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  // TOTAL COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 8'd0;
    end else if (push & ~pop_q) begin
      count <= count + 8'd1;
    end else if (pop_q & ~push) begin
      count <= count - 8'd1;
    end
  end

  // PUSH BUFFER
  // Two entries are enough. With two entries waiting the buffer drains every cycle, and at most one
  // push arrives each cycle.
  tex_request_t push_entry_q [2];
  logic         push_head_q;
  logic         push_tail_q;
  logic [1:0]   push_count_q;
  logic         push_drain;

  for (genvar i = 0; i < 2; i++) begin : g_push_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = push & (push_tail_q == 1'(i));

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    tex_request_t data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= push_request;
    end

    assign push_entry_q[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_head_q <= 1'b0;
      push_tail_q <= 1'b0;
      push_count_q <= 2'd0;
    end else begin
      if (push) begin
        push_tail_q <= ~push_tail_q;
      end
      if (push_drain) begin
        push_head_q <= ~push_head_q;
      end
      if (push & ~push_drain) begin
        push_count_q <= push_count_q + 2'd1;
      end else if (push_drain & ~push) begin
        push_count_q <= push_count_q - 2'd1;
      end
    end
  end

  // SRAM PORT
  logic [6:0] write_pointer_q;
  logic [6:0] read_pointer_q;
  logic [7:0] stored_q;                   // entries in the SRAM
  logic       read_pending_q;              // read data arrives this cycle
  logic [2:0] output_count_q;
  logic       need_read;
  logic       bypass;
  logic       sram_write;
  logic       sram_read;

  // A read is issued while the output buffer, with the read still on its way, has room after the
  // registered pop. A full push buffer wins the port so that it never overflows.
  assign need_read = (stored_q != 8'd0) & ({1'b0, output_count_q} + {3'd0, read_pending_q} < 4'd4 + {3'd0, pop_q});
  assign bypass = (push_count_q != 2'd0) & (stored_q == 8'd0) & ~read_pending_q & (output_count_q != 3'd4);
  assign sram_write = (push_count_q != 2'd0) & ~bypass & (~need_read | (push_count_q == 2'd2));
  assign sram_read = need_read & ~sram_write;
  assign push_drain = bypass | sram_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 7'd0;
      read_pointer_q <= 7'd0;
      stored_q <= 8'd0;
      read_pending_q <= 1'b0;
    end else begin
      if (sram_write) begin
        write_pointer_q <= write_pointer_q + 7'd1;
      end
      if (sram_read) begin
        read_pointer_q <= read_pointer_q + 7'd1;
      end
      if (sram_write & ~sram_read) begin
        stored_q <= stored_q + 8'd1;
      end else if (sram_read & ~sram_write) begin
        stored_q <= stored_q - 8'd1;
      end
      read_pending_q <= sram_read;
    end
  end

  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;
  logic [6:0]   sram_address;

  assign sram_write_data = {{(128 - RECORD_BITS){1'b0}}, push_entry_q[push_head_q]};
  assign sram_address = sram_write ? write_pointer_q : read_pointer_q;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tex_sram_128x64 u_sram (
      .clk          (clk),
      .chip_enable  (sram_write | sram_read),
      .write_enable (sram_write),
      .address      (sram_address),
      .write_data   (sram_write_data[64 * m +: 64]),
      .read_data    (sram_read_data[64 * m +: 64])
    );
  end

  // OUTPUT BUFFER
  // Four entries keep the head and the next request ready while pops come back to back, since a
  // read takes one cycle to issue and one to arrive.
  tex_request_t output_entry_q [4];
  logic [1:0]   output_head_q;
  logic [1:0]   output_tail_q;
  logic         output_load;
  tex_request_t output_load_request;

  assign output_load = read_pending_q | bypass;
  assign output_load_request = read_pending_q ? tex_request_t'(sram_read_data[RECORD_BITS-1:0]) : push_entry_q[push_head_q];

  for (genvar i = 0; i < 4; i++) begin : g_output_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = output_load & (output_tail_q == 2'(i));

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    tex_request_t data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= output_load_request;
    end

    assign output_entry_q[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_head_q <= 2'd0;
      output_tail_q <= 2'd0;
      output_count_q <= 3'd0;
    end else begin
      if (output_load) begin
        output_tail_q <= output_tail_q + 2'd1;
      end
      if (pop_q) begin
        output_head_q <= output_head_q + 2'd1;
      end
      if (output_load & ~pop_q) begin
        output_count_q <= output_count_q + 3'd1;
      end else if (pop_q & ~output_load) begin
        output_count_q <= output_count_q - 3'd1;
      end
    end
  end

  // HEAD AND NEXT
  logic [1:0] head_index;

  assign head_index = output_head_q + {1'b0, pop_q};
  assign head_valid = output_count_q > {2'd0, pop_q};
  assign next_valid = output_count_q > {1'b0, pop_q, ~pop_q};
  assign head_request = output_entry_q[head_index];
  assign next_request = output_entry_q[head_index + 2'd1];

endmodule
