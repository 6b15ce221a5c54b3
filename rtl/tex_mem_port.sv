// Device memory request register and the count of fill beats still owed.
module tex_mem_port (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         both_reset,          // both reset ports low, taken once at the ports
  input  logic         scan_en,

  // WALKER
  input  logic         issue,
  input  logic [39:0]  issue_address,
  input  logic [7:0]   issue_beats,
  output logic         issue_ready,
  input  logic         beat_ready,
  output logic         beat_accept,

  // MEMORY REQUEST PORT
  output logic         mem_valid,
  input  logic         mem_ready,
  output logic [63:0]  mem_data,

  // FILL PORT HANDSHAKE
  input  logic         fill_valid,
  output logic         fill_ready
);

  // The request and the owed count belong to the memory system as much as to the slice, so only
  // both resets together clear them. After a core reset alone the pending request still goes out
  // and its beats are taken and dropped, which keeps later fills in step with their requests.
  // The clear comes from the ports rather than the two reset trees, whose delays differ, so that
  // it matches the cycles in which the memory system sees both resets.
  logic       request_q;
  logic [6:0] owed_q;
  logic       discard_q;
  logic       busy;
  logic       accepted;
  logic       beat_taken;

  assign mem_valid = request_q & ~both_reset;
  assign accepted = mem_valid & mem_ready;
  assign busy = request_q | (owed_q != 7'd0);
  assign fill_ready = (owed_q != 7'd0) & (discard_q | beat_ready) & ~both_reset;
  assign beat_taken = fill_valid & fill_ready;
  assign beat_accept = beat_taken & ~discard_q;
  assign issue_ready = ~busy & ~discard_q & ~core_reset;

  always_ff @(posedge clk) begin
    if (both_reset) begin
      request_q <= 1'b0;
      owed_q <= 7'd0;
      discard_q <= 1'b0;
    end else begin
      if (issue & issue_ready) begin
        request_q <= 1'b1;
      end else if (accepted) begin
        request_q <= 1'b0;
      end

      if (accepted) begin
        owed_q <= mem_data[46:40];
      end else if (beat_taken) begin
        owed_q <= owed_q - 7'd1;
      end

      if (core_reset & busy) begin
        discard_q <= 1'b1;
      end else if (~busy) begin
        discard_q <= 1'b0;
      end
    end
  end

  // REQUEST REGISTER
  logic data_clk;
  logic load;

  assign load = issue & issue_ready;

  tex_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (both_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (both_reset) begin
      mem_data <= 64'd0;
    end else begin
      mem_data <= {16'd0, issue_beats, issue_address[39:4], 4'd0};
    end
  end

endmodule
