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
  output logic         walk_start,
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

  localparam int QUARTER = (TB_ENTRIES + 3) / 4;

  localparam logic [1:0] ENTRY_INVALID = 2'd0;
  localparam logic [1:0] ENTRY_PENDING = 2'd1;
  localparam logic [1:0] ENTRY_VALID = 2'd2;
  localparam logic [1:0] ENTRY_EMPTY = 2'd3;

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

  // REISSUE REGISTER
  // The address unit loads register 4 only for new requests, so a replay hole takes the queue head
  // into these registers beside the entries instead. When the slot now in translation pops the
  // head, the next request is taken, which lets replay holes run back to back.
  logic         head_usable;
  logic         next_usable;
  tex_request_t reissue_source;
  logic         reissue_source_valid;
  logic         reissue_source_usable;
  tex_request_t reissue_load;

  assign head_usable = volume_usable[head_request.volume];
  assign next_usable = volume_usable[next_request.volume];
  assign reissue_source = pop ? next_request : head_request;
  assign reissue_source_valid = pop ? next_valid : head_valid;
  assign reissue_source_usable = pop ? next_usable : head_usable;

  always_comb begin
    reissue_load = reissue_source;
    reissue_load.nan = reissue_source.nan | ~reissue_source_usable;
  end

  logic         reissue_present_q;
  tex_request_t reissue_request_q;
  logic         reissue_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      reissue_present_q <= 1'b0;
    end else begin
      reissue_present_q <= replay_3_q & reissue_source_valid;
    end
  end

  tex_clock_gate u_gate_reissue (
    .clk         (clk),
    .enable      (replay_3_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (reissue_clk)
  );

  always_ff @(posedge reissue_clk) begin
    reissue_request_q <= reissue_load;
  end

  // LOOKUP KEYS
  // Each copy of the key and of its select drives one quarter of the entries.
  logic [30:0] key [4];

  for (genvar k = 0; k < 4; k++) begin : g_key
    (* keep *) logic        select_q;
    (* keep *) logic [30:0] reissue_key_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        select_q <= 1'b0;
      end else begin
        select_q <= replay_3_q;
      end
    end

    always_ff @(posedge reissue_clk) begin
      reissue_key_q <= {reissue_source.volume, reissue_source.brick_z, reissue_source.brick_y, reissue_source.brick_x};
    end

    assign key[k] = select_q ? reissue_key_q : lookup_key[k];
  end

  // ENTRIES
  logic [1:0]            entry_state_q [TB_ENTRIES];
  logic [30:0]           entry_tag_q [TB_ENTRIES];
  logic [TB_ENTRIES-1:0] match;
  logic [4:0]            victim_q;

  for (genvar i = 0; i < TB_ENTRIES; i++) begin : g_entry
    logic tag_load;
    logic tag_clk;

    assign match[i] = (entry_state_q[i] != ENTRY_INVALID) & (entry_tag_q[i] == key[i / QUARTER]);
    assign tag_load = walk_start & (victim_q == 5'(i));

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    logic [30:0] tag_q;

    always_ff @(posedge tag_clk) begin
      tag_q <= key[i / QUARTER];
    end

    assign entry_tag_q[i] = tag_q;

    // Entry updates land on the clock edge, so the next slot sees them with no bypass.
    always_ff @(posedge clk) begin
      if (reset | invalidate_done) begin
        entry_state_q[i] <= ENTRY_INVALID;
      end else if (tag_load) begin
        entry_state_q[i] <= ENTRY_PENDING;
      end else if (entry_empty & (fill_slot == 5'(i))) begin
        entry_state_q[i] <= ENTRY_EMPTY;
      end else if (last_write & (pool_write_slot == 5'(i))) begin
        entry_state_q[i] <= ENTRY_VALID;
      end
    end
  end

  // HIT VECTOR
  logic       any_match;
  logic       hit_valid;
  logic       hit_empty;
  logic [4:0] hit_slot;

  always_comb begin
    hit_valid = 1'b0;
    hit_empty = 1'b0;
    hit_slot = 5'd0;
    for (int i = 0; i < TB_ENTRIES; i++) begin
      hit_valid = hit_valid | (match[i] & (entry_state_q[i] == ENTRY_VALID));
      hit_empty = hit_empty | (match[i] & (entry_state_q[i] == ENTRY_EMPTY));
      hit_slot = hit_slot | (match[i] ? 5'(i) : 5'd0);
    end
  end

  assign any_match = |match;

  // OUTCOME
  logic         new_request;
  logic         replay_hole;
  logic         fill_hole;
  tex_request_t request;
  logic         request_nan;
  logic         hit;
  logic         result_d;
  logic         push_d;
  logic [1:0]   result_kind_d;

  assign new_request = in_valid & (in_slot_kind == SLOT_NEW_REQUEST);
  assign replay_hole = in_valid & (in_slot_kind == SLOT_REPLAY_HOLE);
  assign fill_hole = in_valid & (in_slot_kind == SLOT_FILL_HOLE);
  assign request = replay_hole ? reissue_request_q : in_request;
  assign request_nan = request.nan;
  assign hit = hit_valid | hit_empty;

  // A reissue never pushes. It leaves the queue on a hit or when its volume is not usable, and
  // otherwise stays at the head, starting a walk on any miss that finds the walker free.
  assign pop = replay_hole & reissue_present_q & (request_nan | hit);
  assign push_d = new_request & ~request_nan & ~hit;
  assign result_d = (new_request & (request_nan | hit)) | pop;
  assign walk_start = replay_hole & reissue_present_q & ~request_nan & ~any_match & ~walker_busy & ~invalidate_pending;
  assign walk_slot = victim_q;
  assign walk_request = reissue_request_q;
  assign fill_hole_taken = fill_hole;

  always_comb begin
    if (request_nan) begin
      result_kind_d = RESULT_NAN;
    end else if (hit_empty) begin
      result_kind_d = RESULT_ZERO;
    end else begin
      result_kind_d = RESULT_SAMPLE;
    end
  end

  // VICTIM
  // The first invalid entry, else the next in turn. No entry is pending when a walk starts.
  logic [4:0] rotation_q;
  logic       victim_rotates_q;
  logic [4:0] victim_d;
  logic       victim_rotates_d;

  always_comb begin
    victim_d = rotation_q;
    victim_rotates_d = 1'b1;
    for (int i = TB_ENTRIES - 1; i >= 0; i--) begin
      if (entry_state_q[i] == ENTRY_INVALID) begin
        victim_d = 5'(i);
        victim_rotates_d = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_q <= 5'd0;
      victim_rotates_q <= 1'b0;
      rotation_q <= 5'd0;
    end else begin
      victim_q <= victim_d;
      victim_rotates_q <= victim_rotates_d;
      if (walk_start & victim_rotates_q) begin
        rotation_q <= (rotation_q == 5'(TB_ENTRIES - 1)) ? 5'd0 : rotation_q + 5'd1;
      end
    end
  end

  // REGISTER 5
  logic result_q;
  logic push_q;
  logic pool_write_q;
  logic stage5_load;
  logic stage5_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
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
      result_q <= result_d;
      push_q <= push_d;
      pool_write_q <= fill_hole;
      result_credit_return <= push_d | (replay_hole & ~pop);
      replay_credit_return <= (new_request & ~push_d) | pop;
      event_hit <= new_request & ~request_nan & hit;
      event_miss <= push_d;
      event_reissue <= pop;
      event_walk <= walk_start;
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
