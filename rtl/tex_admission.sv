// Admission stage: chooses each pipeline slot and holds the request register.
module tex_admission
  import tex_types_pkg::*;
#(
  parameter int RESULT_CREDITS = 22,
  parameter int REPLAY_CREDITS = 128
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,            // rst_n taken once, ahead of the reset tree
  input  logic         scan_en,

  // REQUEST PORT
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  input  logic         slice_enable,

  // HOLE SOURCES
  input  logic         fill_hole_request,
  output logic         fill_hole_grant,
  input  logic [7:0]   replay_count,
  input  logic         walker_busy,

  // CREDIT RETURNS
  input  logic         result_credit_return,
  input  logic         result_leave,
  input  logic         replay_credit_return,

  // REGISTER 1
  output logic         valid,
  output logic [1:0]   slot_kind,
  output logic [127:0] request_data,

  output logic         event_request
);

  localparam int RESULT_WIDTH = $clog2(RESULT_CREDITS + 1);
  localparam int REPLAY_WIDTH = $clog2(REPLAY_CREDITS + 1);

  // HANDSHAKE
  logic ready_q;
  logic handshake;

  assign req_ready = ready_q & ~port_reset;
  assign handshake = req_valid & req_ready;
  assign event_request = handshake;

  // SLOT OF THIS CYCLE
  logic       hole_q;
  logic [1:0] hole_kind_q;
  logic       replay_hole_now;

  assign replay_hole_now = hole_q & (hole_kind_q == SLOT_REPLAY_HOLE);

  // REPLAY HOLES IN FLIGHT
  // A replay hole counts from the cycle it is admitted until the cycle after translation, because
  // the replay queue count takes a pop one cycle late.
  logic [4:0] replay_stage_q;               // slot in registers 1 to 5 is a replay hole
  logic [2:0] holes_in_flight;

  always_comb begin
    holes_in_flight = {2'd0, replay_hole_now};
    for (int k = 0; k < 5; k++) begin
      holes_in_flight = holes_in_flight + {2'd0, replay_stage_q[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_stage_q <= 5'd0;
    end else begin
      replay_stage_q <= {replay_stage_q[3:0], replay_hole_now};
    end
  end

  // RESULT CREDITS
  // Both outcomes of the request handshake are prepared from flops, so req_valid only selects
  // between them. A hole and a handshake never share a cycle.
  logic [RESULT_WIDTH-1:0] result_credits_q;
  logic [RESULT_WIDTH-1:0] result_credits_kept;
  logic [RESULT_WIDTH-1:0] result_credits_taken;
  logic [RESULT_WIDTH-1:0] result_credits_next;
  logic                    result_leave_q;

  always_comb begin
    result_credits_kept = result_credits_q;
    if (replay_hole_now) begin
      result_credits_kept = result_credits_kept - RESULT_WIDTH'(1);
    end
    if (result_credit_return) begin
      result_credits_kept = result_credits_kept + RESULT_WIDTH'(1);
    end
    if (result_leave_q) begin
      result_credits_kept = result_credits_kept + RESULT_WIDTH'(1);
    end
  end

  assign result_credits_taken = result_credits_kept - RESULT_WIDTH'(1);
  assign result_credits_next = handshake ? result_credits_taken : result_credits_kept;

  // Results that leave return their credit one cycle late to keep res_ready off the credit adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      result_credits_q <= RESULT_WIDTH'(RESULT_CREDITS);
      result_leave_q <= 1'b0;
    end else begin
      result_credits_q <= result_credits_next;
      result_leave_q <= result_leave;
    end
  end

  // REPLAY CREDITS
  logic [REPLAY_WIDTH-1:0] replay_credits_q;
  logic [REPLAY_WIDTH-1:0] replay_credits_kept;
  logic [REPLAY_WIDTH-1:0] replay_credits_taken;
  logic [REPLAY_WIDTH-1:0] replay_credits_next;

  assign replay_credits_kept = replay_credit_return ? replay_credits_q + REPLAY_WIDTH'(1) : replay_credits_q;
  assign replay_credits_taken = replay_credit_return ? replay_credits_q : replay_credits_q - REPLAY_WIDTH'(1);
  assign replay_credits_next = handshake ? replay_credits_taken : replay_credits_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_credits_q <= REPLAY_WIDTH'(REPLAY_CREDITS);
    end else begin
      replay_credits_q <= replay_credits_next;
    end
  end

  // SLOT CHOICE FOR THE NEXT CYCLE
  // Fill holes come first, then replay holes, then new requests.
  logic replay_wanted;
  logic fill_next;
  logic replay_next;
  logic result_credit_left;
  logic replay_credit_left;

  assign result_credit_left = handshake ? (result_credits_taken != '0) : (result_credits_kept != '0);
  assign replay_credit_left = handshake ? (replay_credits_taken != '0) : (replay_credits_kept != '0);
  assign replay_wanted = (replay_count > {5'd0, holes_in_flight}) & ~walker_busy;
  assign fill_next = fill_hole_request & ~reset;
  assign replay_next = ~fill_next & replay_wanted & result_credit_left & ~reset;
  assign fill_hole_grant = fill_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      hole_q <= 1'b0;
      hole_kind_q <= SLOT_BUBBLE;
      ready_q <= 1'b0;
    end else begin
      hole_q <= fill_next | replay_next;
      hole_kind_q <= fill_next ? SLOT_FILL_HOLE : SLOT_REPLAY_HOLE;
      ready_q <= slice_enable & ~fill_next & ~replay_next & result_credit_left & replay_credit_left;
    end
  end

  // REGISTER 1
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      slot_kind <= SLOT_BUBBLE;
    end else begin
      valid <= hole_q | handshake;
      if (hole_q) begin
        slot_kind <= hole_kind_q;
      end else if (handshake) begin
        slot_kind <= SLOT_NEW_REQUEST;
      end else begin
        slot_kind <= SLOT_BUBBLE;
      end
    end
  end

  logic request_clk;

  tex_clock_gate u_gate (
    .clk         (clk),
    .enable      (handshake),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Bits 127:116 are reserved and never stored.
  logic [115:0] request_data_q;

  always_ff @(posedge request_clk) begin
    request_data_q <= req_data[115:0];
  end

  assign request_data = {12'd0, request_data_q};

endmodule
