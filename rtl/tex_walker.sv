// Walker: finds the directory entry of the head's brick and fills the brick into its victim slot.
module tex_walker
  import tex_types_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // WALK START FROM TRANSLATION
  input  logic         walk_start,
  input  logic [4:0]   walk_slot,
  input  tex_request_t walk_request,

  // DESCRIPTORS
  input  logic [39:0]  base [16],
  input  logic [31:0]  stride_y [16],
  input  logic [31:0]  stride_z [16],

  // INVALIDATE
  input  logic         invalidate_pending,
  input  logic         head_reissued,
  output logic         invalidate_done,

  output logic         busy,

  // TRANSLATION ENTRY AND FILL HOLES
  output logic         entry_empty,
  output logic [4:0]   fill_slot,
  output logic [2:0]   fill_word,
  output logic         fill_hole_request,
  input  logic         fill_hole_grant,
  input  logic         fill_hole_taken,
  input  logic         pool_write,
  input  logic         last_write,

  // MEMORY PORT
  output logic         issue,
  output logic [39:0]  issue_address,
  output logic [7:0]   issue_beats,
  input  logic         issue_ready,
  output logic         beat_ready,
  input  logic         beat_accept,
  input  logic [127:0] fill_data,

  // POOL WRITE REGISTERS
  output logic         fill_beat_load,
  output logic [2:0]   fill_beat_bank,

  // EVENTS
  output logic         event_walk_cache_hit,
  output logic         event_brick_filled
);

  // The first pool write to a victim slot must come a full pipeline depth after the entry turned
  // pending, so that every read that hit the old brick has left the pool.
  localparam int GUARD_CYCLES = 17;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    STRIDE_SUM,
    MULTIPLY,
    ADD_BASE,
    ADD_X,
    CACHE_READ,
    CACHE_CHECK,
    LINE_REQUEST,
    LINE_WAIT,
    LINE_WRITE,
    DECIDE,
    BRICK_REQUEST,
    BRICK_FILL
  } walk_state_t;

  walk_state_t state_q;
  walk_state_t state_d;

  // WALK START CAPTURE
  logic [3:0] volume_q;
  logic [8:0] brick_x_q;
  logic [8:0] brick_y_q;
  logic [8:0] brick_z_q;
  logic       start_clk;

  tex_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (walk_start),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    volume_q <= walk_request.volume;
    brick_x_q <= walk_request.brick_x;
    brick_y_q <= walk_request.brick_y;
    brick_z_q <= walk_request.brick_z;
    fill_slot <= walk_slot;
  end

  // DESCRIPTOR SNAPSHOT
  logic [39:0] base_q;
  logic [39:0] stride_y_q;
  logic [39:0] stride_z_q;
  logic [39:0] stride_sum;
  logic [39:0] stride_sum_q;
  logic        descriptor_clk;

  tex_clock_gate u_gate_descriptor (
    .clk         (clk),
    .enable      ((state_q == SELECT) | (state_q == STRIDE_SUM)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  tex_prefix_adder #(
    .WIDTH (40)
  ) u_stride_adder (
    .a        (stride_y_q),
    .b        (stride_z_q),
    .carry_in (1'b0),
    .sum      (stride_sum)
  );

  always_ff @(posedge descriptor_clk) begin
    if (state_q == SELECT) begin
      base_q <= base[volume_q];
      stride_y_q <= {8'd0, stride_y[volume_q]};
      stride_z_q <= {8'd0, stride_z[volume_q]};
    end else begin
      stride_sum_q <= stride_sum;
    end
  end

  // DIRECTORY ADDRESS
  // base + bz * stride_z + by * stride_y + 4 * bx, modulo 2^40, one bit of each brick coordinate per
  // cycle from the top. The coordinates shift so that the stride select comes straight from flops.
  logic [39:0] address_q;
  logic [3:0]  bit_q;
  logic [8:0]  shift_y_q;
  logic [8:0]  shift_z_q;
  logic [39:0] shifted;
  logic [39:0] addend;
  logic [39:0] address_sum;
  logic        address_clk;
  logic        address_step;

  always_comb begin
    shifted = address_q;
    addend = {29'd0, brick_x_q, 2'd0};
    case (state_q)
      STRIDE_SUM: begin
        shifted = 40'd0;
        addend = 40'd0;
      end
      MULTIPLY: begin
        shifted = {address_q[38:0], 1'b0};
        case ({shift_z_q[8], shift_y_q[8]})
          2'b01: addend = stride_y_q;
          2'b10: addend = stride_z_q;
          2'b11: addend = stride_sum_q;
          default: addend = 40'd0;
        endcase
      end
      ADD_BASE: begin
        addend = base_q;
      end
      default: begin
        addend = {29'd0, brick_x_q, 2'd0};
      end
    endcase
  end

  tex_prefix_adder #(
    .WIDTH (40)
  ) u_address_adder (
    .a        (shifted),
    .b        (addend),
    .carry_in (1'b0),
    .sum      (address_sum)
  );

  assign address_step = (state_q == STRIDE_SUM) | (state_q == MULTIPLY) | (state_q == ADD_BASE) | (state_q == ADD_X);

  tex_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (address_step),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address_sum;
    if (state_q == STRIDE_SUM) begin
      shift_y_q <= brick_y_q;
      shift_z_q <= brick_z_q;
    end else begin
      shift_y_q <= {shift_y_q[7:0], 1'b0};
      shift_z_q <= {shift_z_q[7:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bit_q <= 4'd8;
    end else if (state_q == MULTIPLY) begin
      bit_q <= bit_q - 4'd1;
    end else begin
      bit_q <= 4'd8;
    end
  end

  // WALK CACHE
  // Direct mapped, 256 lines of one 16-byte directory line. The valid bits are flops so that reset
  // and invalidate clear them at once.
  logic [7:0]   line_index;
  logic [27:0]  line_tag;
  logic [1:0]   entry_index;
  logic [255:0] line_valid_q;
  logic [127:0] cache_data;
  logic [31:0]  cache_tag;
  logic [127:0] line_q;
  logic         cache_enable;
  logic         cache_write;
  logic         cache_hit;

  assign line_index = address_q[11:4];
  assign line_tag = address_q[39:12];
  assign entry_index = address_q[3:2];
  assign cache_enable = (state_q == CACHE_READ) | (state_q == LINE_WRITE);
  assign cache_write = state_q == LINE_WRITE;
  assign cache_hit = line_valid_q[line_index] & (cache_tag[27:0] == line_tag);

  tex_sram_256x128 u_cache_data (
    .clk          (clk),
    .chip_enable  (cache_enable),
    .write_enable (cache_write),
    .address      (line_index),
    .write_data   (line_q),
    .read_data    (cache_data)
  );

  tex_sram_256x32 u_cache_tag (
    .clk          (clk),
    .chip_enable  (cache_enable),
    .write_enable (cache_write),
    .address      (line_index),
    .write_data   ({4'd0, line_tag}),
    .read_data    (cache_tag)
  );

  always_ff @(posedge clk) begin
    if (reset | invalidate_done) begin
      line_valid_q <= 256'd0;
    end else if (cache_write) begin
      line_valid_q[line_index] <= 1'b1;
    end
  end

  // DIRECTORY LINE AND ENTRY
  logic        line_wait_q;
  logic        line_clk;
  logic        entry_load;
  logic        entry_clk;
  logic [31:0] directory_entry_q;

  assign entry_load = ((state_q == CACHE_CHECK) & cache_hit) | (state_q == LINE_WRITE);

  // The beat handshake settles too late for a clock gate or a hold mux, so the line register loads
  // the beat bus in every cycle of the wait. The wait ends on the accepted beat, which is therefore
  // the last one loaded. The line register carries no reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_wait_q <= 1'b0;
    end else begin
      line_wait_q <= state_d == LINE_WAIT;
    end
  end

  tex_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_wait_q),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= fill_data;
  end

  tex_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (entry_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (state_q == LINE_WRITE) begin
      directory_entry_q <= line_q[32 * entry_index +: 32];
    end else begin
      directory_entry_q <= cache_data[32 * entry_index +: 32];
    end
  end

  // MEMORY REQUESTS
  assign issue = (state_q == LINE_REQUEST) | (state_q == BRICK_REQUEST);
  assign issue_address = (state_q == LINE_REQUEST) ? {address_q[39:4], 4'd0} : {directory_entry_q[29:0], 10'd0};
  assign issue_beats = (state_q == LINE_REQUEST) ? 8'd1 : 8'd64;

  // BRICK BEATS
  // A word's eight beats sit in the bank write registers until its fill hole writes them, so the
  // next word is taken only once that write is in the pool stage.
  logic       accepting_q;
  logic       word_full_q;
  logic [4:0] guard_q;
  logic       brick_beat;

  assign brick_beat = (state_q == BRICK_FILL) & beat_accept;
  assign beat_ready = (state_q == LINE_WAIT) | ((state_q == BRICK_FILL) & accepting_q);
  assign fill_beat_load = brick_beat;
  assign fill_hole_request = word_full_q & (guard_q == 5'(GUARD_CYCLES));

  always_ff @(posedge clk) begin
    if (reset) begin
      accepting_q <= 1'b0;
      word_full_q <= 1'b0;
      fill_beat_bank <= 3'd0;
      fill_word <= 3'd0;
      guard_q <= 5'd0;
    end else begin
      if (state_q == BRICK_REQUEST) begin
        accepting_q <= 1'b1;
      end else if (brick_beat & (fill_beat_bank == 3'd7)) begin
        accepting_q <= 1'b0;
      end else if (pool_write & (fill_word != 3'd0)) begin
        accepting_q <= 1'b1;
      end

      if (brick_beat & (fill_beat_bank == 3'd7)) begin
        word_full_q <= 1'b1;
      end else if (fill_hole_grant) begin
        word_full_q <= 1'b0;
      end

      if (state_q == BRICK_REQUEST) begin
        fill_beat_bank <= 3'd0;
      end else if (brick_beat) begin
        fill_beat_bank <= fill_beat_bank + 3'd1;
      end

      if (state_q == BRICK_REQUEST) begin
        fill_word <= 3'd0;
      end else if (fill_hole_taken) begin
        fill_word <= fill_word + 3'd1;
      end

      if (walk_start) begin
        guard_q <= 5'd0;
      end else if (guard_q != 5'(GUARD_CYCLES)) begin
        guard_q <= guard_q + 5'd1;
      end
    end
  end

  // STATE MACHINE
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (walk_start) begin
          state_d = SELECT;
        end
      end
      SELECT: begin
        state_d = STRIDE_SUM;
      end
      STRIDE_SUM: begin
        state_d = MULTIPLY;
      end
      MULTIPLY: begin
        if (bit_q == 4'd0) begin
          state_d = ADD_BASE;
        end
      end
      ADD_BASE: begin
        state_d = ADD_X;
      end
      ADD_X: begin
        state_d = CACHE_READ;
      end
      CACHE_READ: begin
        state_d = CACHE_CHECK;
      end
      CACHE_CHECK: begin
        if (cache_hit) begin
          state_d = DECIDE;
        end else begin
          state_d = LINE_REQUEST;
        end
      end
      LINE_REQUEST: begin
        if (issue_ready) begin
          state_d = LINE_WAIT;
        end
      end
      LINE_WAIT: begin
        if (beat_accept) begin
          state_d = LINE_WRITE;
        end
      end
      LINE_WRITE: begin
        state_d = DECIDE;
      end
      DECIDE: begin
        if (directory_entry_q[31]) begin
          state_d = BRICK_REQUEST;
        end else begin
          state_d = IDLE;
        end
      end
      BRICK_REQUEST: begin
        if (issue_ready) begin
          state_d = BRICK_FILL;
        end
      end
      BRICK_FILL: begin
        if (last_write) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // A start counts as busy in its own cycle, since translation decided it one cycle earlier.
  assign busy = (state_q != IDLE) | walk_start;
  assign entry_empty = (state_q == DECIDE) & ~directory_entry_q[31];

  // INVALIDATE
  // Only an idle walker takes an invalidate, and translation starts no walk while one is pending.
  // After a walk the invalidate also waits for the head's reissue (or an empty queue), so that the
  // head hits the entry of its own walk. Otherwise INVALIDATE written back to back clears every
  // filled brick before its head comes back, and the head walks forever.
  logic reissue_owed_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reissue_owed_q <= 1'b0;
    end else if (last_write | entry_empty) begin
      reissue_owed_q <= 1'b1;
    end else if (head_reissued) begin
      reissue_owed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_done <= 1'b0;
    end else begin
      invalidate_done <= invalidate_pending & ~busy & ~reissue_owed_q & ~invalidate_done;
    end
  end

  // EVENTS
  assign event_walk_cache_hit = (state_q == CACHE_CHECK) & cache_hit;
  assign event_brick_filled = last_write;

endmodule
