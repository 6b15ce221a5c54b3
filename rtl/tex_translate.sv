// Translation stage: looks up each brick in the translation buffer and decides its outcome.
module tex_translate
  import tex_types_pkg::*;
#(
  parameter int TB_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // REGISTER 1 KIND
  input  logic         stage1_valid,
  input  logic [1:0]   stage1_kind,

  // REGISTER 4 FROM THE ADDRESS UNIT
  input  logic         in_valid,
  input  logic [1:0]   in_slot_kind,
  input  tex_request_t in_request,
  input  logic [30:0]  lookup_key [4],

  input  logic [15:0]  volume_usable,

  // REPLAY QUEUE
  input  logic         head_valid,
  input  tex_request_t head_request,
  input  logic         next_valid,
  input  tex_request_t next_request,
  output logic         pop,
  output logic         push,
  output tex_request_t push_request,

  // WALKER
  input  logic         walker_busy,
  input  logic         invalidate_pending,
  input  logic         invalidate_done,
  output logic         head_reissued,       // a replay hole in translation, or no head
  output logic         walk_start,          // one cycle after the decision
  output logic [4:0]   walk_slot,
  output tex_request_t walk_request,
  input  logic         entry_empty,
  input  logic [4:0]   fill_slot,
  input  logic [2:0]   fill_word,
  output logic         fill_hole_taken,
  output logic         last_write,

  // REGISTER 5 TO THE SAMPLE PATH
  output logic         out_valid,
  output logic [1:0]   out_result_kind,
  output logic [4:0]   out_slot,
  output logic [2:0]   out_offset_x,
  output logic [2:0]   out_offset_y,
  output logic [2:0]   out_offset_z,
  output logic [7:0]   out_weight_x,
  output logic [7:0]   out_weight_y,
  output logic [7:0]   out_weight_z,
  output logic [15:0]  out_tag,
  output logic         pool_write,
  output logic [4:0]   pool_write_slot,
  output logic [2:0]   pool_write_word,

  // CREDITS AND EVENTS
  output logic         result_credit_return,
  output logic         replay_credit_return,
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_reissue,
  output logic         event_walk
);

  localparam int KEY_COPIES = 4;
  localparam int QUARTER = (TB_ENTRIES + KEY_COPIES - 1) / KEY_COPIES;

  // REPLAY HOLE TRACKING
  logic replay_2_q;
  logic replay_3_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_2_q <= 1'b0;
      replay_3_q <= 1'b0;
    end else begin
      replay_2_q <= stage1_valid & (stage1_kind == SLOT_REPLAY_HOLE);
      replay_3_q <= replay_2_q;
    end
  end

  // REISSUE CANDIDATES
  // A replay hole takes both the queue head and the entry behind it at the end of cycle 4, because
  // whether the slot now in translation pops is known too late to choose between them. The choice
  // is made in cycle 5 from the registered pop, so reissues still run back to back. The queue
  // shows the head as popped from the edge after a pop, so the chosen record is also its head
  // output during cycle 5.
  logic [30:0] head_key;
  logic [30:0] next_key;
  logic        reissue_clk;

  assign head_key = {head_request.volume, head_request.brick_z, head_request.brick_y, head_request.brick_x};
  assign next_key = {next_request.volume, next_request.brick_z, next_request.brick_y, next_request.brick_x};

  tex_clock_gate u_gate_reissue (
    .clk         (clk),
    .enable      (replay_3_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (reissue_clk)
  );

  logic pop_q;
  logic head_present_q;
  logic next_present_q;
  logic head_nan_q;
  logic next_nan_q;
  logic reissue_present;
  logic reissue_nan;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_present_q <= 1'b0;
      next_present_q <= 1'b0;
    end else begin
      head_present_q <= replay_3_q & head_valid;
      next_present_q <= replay_3_q & next_valid;
    end
  end

  always_ff @(posedge reissue_clk) begin
    head_nan_q <= head_request.nan | ~volume_usable[head_request.volume];
    next_nan_q <= next_request.nan | ~volume_usable[next_request.volume];
  end

  assign reissue_present = pop_q ? next_present_q : head_present_q;
  assign reissue_nan = pop_q ? next_nan_q : head_nan_q;

  // LOOKUP KEYS
  // Each copy of the key and of its one-hot select drives one quarter of the entries. The
  // registers are kept, since synthesis would otherwise merge the copies back into one.
  logic [30:0] key [KEY_COPIES];

  for (genvar k = 0; k < KEY_COPIES; k++) begin : g_key
    logic        select_new_q;
    logic        select_head_q;
    logic        select_next_q;
    logic [30:0] head_key_q;
    logic [30:0] next_key_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        select_new_q <= 1'b1;
        select_head_q <= 1'b0;
        select_next_q <= 1'b0;
      end else begin
        select_new_q <= ~replay_3_q;
        select_head_q <= replay_3_q & ~pop;
        select_next_q <= replay_3_q & pop;
      end
    end

    (* keep *)
    always_ff @(posedge reissue_clk) begin
      head_key_q <= head_key;
      next_key_q <= next_key;
    end

    assign key[k] = ({31{select_new_q}} & lookup_key[k]) | ({31{select_head_q}} & head_key_q) | ({31{select_next_q}} & next_key_q);
  end

  // ENTRIES
  // The state is one-hot per entry so that the compare is gated by flops alone. A walk start
  // reaches the victim's state and tag one edge late, and in the cycle between, the victim is
  // masked out of the compare. The new tag is not yet compared in that cycle, which changes no
  // outcome, because a miss and a pending hit are treated alike while a walk is in progress.
  logic [TB_ENTRIES-1:0] pending_q;
  logic [TB_ENTRIES-1:0] valid_q;
  logic [TB_ENTRIES-1:0] empty_q;
  logic [TB_ENTRIES-1:0] victim_q;
  logic [TB_ENTRIES-1:0] walk_victim_q;
  logic [TB_ENTRIES-1:0] evict;
  logic [TB_ENTRIES-1:0] equal;
  logic [30:0]           walk_key;
  logic                  walk_start_q;
  logic                  fill_done;

  assign walk_key = head_key;

  // The entry turns valid on the edge at which the last fill hole of its brick leaves translation,
  // so the slot right behind that hole already hits it. That slot reads the pool one cycle after
  // the hole's write.
  assign fill_done = in_valid & (in_slot_kind == SLOT_FILL_HOLE) & (fill_word == 3'd7);

  for (genvar i = 0; i < TB_ENTRIES; i++) begin : g_entry
    logic        tag_clk;
    logic [30:0] tag_q;

    assign evict[i] = walk_start_q & walk_victim_q[i];

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (evict[i]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= walk_key;
    end

    assign equal[i] = tag_q == key[i / QUARTER];

    always_ff @(posedge clk) begin
      if (reset | invalidate_done) begin
        pending_q[i] <= 1'b0;
        valid_q[i] <= 1'b0;
        empty_q[i] <= 1'b0;
      end else if (evict[i]) begin
        pending_q[i] <= 1'b1;
        valid_q[i] <= 1'b0;
        empty_q[i] <= 1'b0;
      end else if (entry_empty & (fill_slot == 5'(i))) begin
        pending_q[i] <= 1'b0;
        empty_q[i] <= 1'b1;
      end else if (fill_done & (fill_slot == 5'(i))) begin
        pending_q[i] <= 1'b0;
        valid_q[i] <= 1'b1;
      end
    end
  end

  // HIT VECTOR
  // Each quarter is reduced on its own and then the four are joined, which keeps the OR trees
  // balanced.
  logic [TB_ENTRIES-1:0] hit_vector;
  logic [TB_ENTRIES-1:0] empty_vector;
  logic [TB_ENTRIES-1:0] live_vector;
  logic [KEY_COPIES-1:0] hit_quarter;
  logic [KEY_COPIES-1:0] empty_quarter;
  logic [KEY_COPIES-1:0] live_quarter;
  logic                  hit;
  logic                  hit_empty;
  logic                  any_match;
  logic [4:0]            hit_slot;

  assign hit_vector = equal & (valid_q | empty_q) & ~evict;
  assign empty_vector = equal & empty_q & ~evict;
  assign live_vector = equal & (pending_q | valid_q | empty_q) & ~evict;

  for (genvar k = 0; k < KEY_COPIES; k++) begin : g_quarter
    localparam int FIRST = k * QUARTER;
    localparam int LAST = (FIRST + QUARTER > TB_ENTRIES) ? TB_ENTRIES - 1 : FIRST + QUARTER - 1;

    (* keep *) logic hit_part;
    (* keep *) logic live_part;

    assign hit_part = |hit_vector[LAST:FIRST];
    assign live_part = |live_vector[LAST:FIRST];
    assign hit_quarter[k] = hit_part;
    assign live_quarter[k] = live_part;
    assign empty_quarter[k] = |empty_vector[LAST:FIRST];
  end

  assign hit = |hit_quarter;
  assign hit_empty = |empty_quarter;
  assign any_match = |live_quarter;

  always_comb begin
    hit_slot = 5'd0;
    for (int i = 0; i < TB_ENTRIES; i++) begin
      hit_slot = hit_slot | (hit_vector[i] ? 5'(i) : 5'd0);
    end
  end

  // OUTCOME
  logic         new_request;
  logic         replay_hole;
  logic         fill_hole;
  logic         reissue;
  logic         request_nan;
  logic         walk_allowed;
  logic         walk_start_d;
  logic         pop_d;
  logic         push_d;
  logic         result_d;
  logic [1:0]   result_kind_d;
  tex_request_t request;

  assign new_request = in_valid & (in_slot_kind == SLOT_NEW_REQUEST);
  assign replay_hole = in_valid & (in_slot_kind == SLOT_REPLAY_HOLE);
  assign fill_hole = in_valid & (in_slot_kind == SLOT_FILL_HOLE);
  assign reissue = replay_hole & reissue_present;
  assign request_nan = replay_hole ? reissue_nan : in_request.nan;
  assign request = replay_hole ? head_request : in_request;

  // A reissue never pushes. It leaves the queue on a hit or when its volume is not usable, and
  // otherwise stays at the head, starting a walk on any miss that finds the walker free. A walk
  // decided in the previous cycle counts as busy, since the walker hears of it one cycle late.
  assign walk_allowed = reissue & ~request_nan & ~walker_busy & ~walk_start_q & ~invalidate_pending;
  assign walk_start_d = walk_allowed & ~any_match;
  assign pop_d = reissue & (request_nan | hit);
  assign push_d = new_request & ~in_request.nan & ~hit;
  assign result_d = (new_request & (in_request.nan | hit)) | pop_d;
  assign fill_hole_taken = fill_hole;

  // The walker holds an invalidate after a walk until the head has reissued once, so that the head
  // can use the brick that its walk fetched. With the queue empty no head waits.
  assign head_reissued = replay_hole | ~head_valid;

  always_comb begin
    if (request_nan) begin
      result_kind_d = RESULT_NAN;
    end else if (hit_empty) begin
      result_kind_d = RESULT_ZERO;
    end else begin
      result_kind_d = RESULT_SAMPLE;
    end
  end

  // The queue registers the pop itself and shows its head as popped from the next cycle on.
  assign pop = pop_d;

  // VICTIM
  // The first invalid entry, else the next in turn. No entry is pending when a walk starts.
  logic [4:0]            rotation_q;
  logic                  victim_rotates_q;
  logic                  rotate_q;
  logic [4:0]            victim_index_q;
  logic [TB_ENTRIES-1:0] victim_d;
  logic [4:0]            victim_index_d;
  logic                  victim_rotates_d;

  always_comb begin
    victim_index_d = rotation_q;
    victim_rotates_d = 1'b1;
    for (int i = TB_ENTRIES - 1; i >= 0; i--) begin
      if (~pending_q[i] & ~valid_q[i] & ~empty_q[i]) begin
        victim_index_d = 5'(i);
        victim_rotates_d = 1'b0;
      end
    end
    for (int i = 0; i < TB_ENTRIES; i++) begin
      victim_d[i] = victim_index_d == 5'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_q <= '0;
      walk_victim_q <= '0;
      victim_index_q <= 5'd0;
      victim_rotates_q <= 1'b0;
      rotate_q <= 1'b0;
      rotation_q <= 5'd0;
    end else begin
      victim_q <= victim_d;
      walk_victim_q <= victim_q;
      victim_index_q <= victim_index_d;
      victim_rotates_q <= victim_rotates_d;
      rotate_q <= walk_start_d & victim_rotates_q;
      if (rotate_q) begin
        rotation_q <= (rotation_q == 5'(TB_ENTRIES - 1)) ? 5'd0 : rotation_q + 5'd1;
      end
    end
  end

  // WALK START
  // The victim, the walker and the tag take the start one cycle after the decision. In that cycle
  // the queue head is still the request that missed, because a walk start never pops.
  logic [4:0] walk_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_start_q <= 1'b0;
      walk_slot_q <= 5'd0;
    end else begin
      walk_start_q <= walk_start_d;
      walk_slot_q <= victim_index_q;
    end
  end

  assign walk_start = walk_start_q;
  assign walk_slot = walk_slot_q;
  assign walk_request = head_request;

  // REGISTER 5
  logic result_q;
  logic push_q;
  logic pool_write_q;
  logic stage5_load;
  logic stage5_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_q <= 1'b0;
      result_q <= 1'b0;
      push_q <= 1'b0;
      pool_write_q <= 1'b0;
      result_credit_return <= 1'b0;
      replay_credit_return <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_reissue <= 1'b0;
      event_walk <= 1'b0;
    end else begin
      pop_q <= pop_d;
      result_q <= result_d;
      push_q <= push_d;
      pool_write_q <= fill_hole;
      result_credit_return <= push_d | (replay_hole & ~pop_d);
      replay_credit_return <= (new_request & ~push_d) | pop_d;
      event_hit <= new_request & ~in_request.nan & hit;
      event_miss <= push_d;
      event_reissue <= pop_d;
      event_walk <= walk_start_d;
    end
  end

  // Every slot but a bubble loads the data register, which keeps the hit vector off the gate enable.
  assign stage5_load = in_valid;

  tex_clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (stage5_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  tex_request_t request_5_q;
  logic [1:0]   result_kind_5_q;
  logic [4:0]   slot_5_q;
  logic [2:0]   word_5_q;

  always_ff @(posedge stage5_clk) begin
    request_5_q <= request;
    result_kind_5_q <= result_kind_d;
    slot_5_q <= fill_hole ? fill_slot : hit_slot;
    word_5_q <= fill_word;
  end

  // SAMPLE PATH AND QUEUE
  assign out_valid = result_q;
  assign out_result_kind = result_kind_5_q;
  assign out_slot = slot_5_q;
  assign out_offset_x = request_5_q.offset_x;
  assign out_offset_y = request_5_q.offset_y;
  assign out_offset_z = request_5_q.offset_z;
  assign out_weight_x = request_5_q.weight_x;
  assign out_weight_y = request_5_q.weight_y;
  assign out_weight_z = request_5_q.weight_z;
  assign out_tag = request_5_q.tag;

  assign pool_write = pool_write_q;
  assign pool_write_slot = slot_5_q;
  assign pool_write_word = word_5_q;
  assign last_write = pool_write_q & (word_5_q == 3'd7);

  assign push = push_q;
  assign push_request = request_5_q;

endmodule
