// Volume descriptors, control, status and event counters in the core clock domain.
module tex_registers #(
  parameter int TB_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // ACCESS FROM THE AXI4-LITE SLAVE
  input  logic        access_request,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_data,
  input  logic [3:0]  access_byte_enable,
  output logic [31:0] response_data,
  output logic        response_error,

  // DESCRIPTORS
  output logic [10:0] size_x [16],
  output logic [10:0] size_y [16],
  output logic [10:0] size_z [16],
  output logic [15:0] volume_usable,
  output logic [39:0] base [16],
  output logic [31:0] stride_y [16],
  output logic [31:0] stride_z [16],

  // CONTROL AND STATUS
  output logic        slice_enable,
  output logic        invalidate_pending,
  input  logic        invalidate_done,
  input  logic [7:0]  replay_count,
  input  logic        walker_busy,

  // EVENTS
  input  logic        event_request,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_walk,
  input  logic        event_walk_cache_hit,
  input  logic        event_brick_filled,
  input  logic        event_reissue,
  input  logic        event_result
);

  // ACCESS DETECTION
  // The request level comes straight from axi_clk registers. That clock is this one divided by two
  // with aligned edges and every path between them is timed, so no synchronizer is used. The level
  // is high at exactly two edges of clk, and the access is taken at the first. The previous-value
  // register has no reset and follows the level through a reset, so a level that is still high when
  // the reset ends is not taken again.
  logic request_previous_q;
  logic access_taken;

  always_ff @(posedge clk) begin
    request_previous_q <= access_request;
  end

  assign access_taken = access_request & ~request_previous_q;

  // ADDRESS DECODE
  logic [3:0] volume_index;
  logic [2:0] word_index;
  logic       descriptor_hit;
  logic       control_hit;
  logic       status_hit;
  logic       info_hit;
  logic       counter_hit;
  logic       mapped;

  assign volume_index = access_address[8:5];
  assign word_index = access_address[4:2];
  assign descriptor_hit = access_address[11:9] == 3'b000;
  assign control_hit = access_address == 10'h080;
  assign status_hit = access_address == 10'h081;
  assign info_hit = access_address == 10'h082;
  assign counter_hit = access_address[11:5] == 7'h18;
  assign mapped = descriptor_hit | control_hit | status_hit | info_hit | counter_hit;

  logic write_taken;
  logic descriptor_write;

  assign write_taken = access_taken & access_write & mapped;
  assign descriptor_write = write_taken & descriptor_hit;

  // REGISTER STATE
  logic        slice_enable_q;
  logic        invalidate_pending_q;
  logic [31:0] counter_q [8];

  // READ IMAGES
  logic [31:0] descriptor_image [16][8];
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    if (descriptor_hit) begin
      read_word = descriptor_image[volume_index][word_index];
    end
    if (control_hit) begin
      read_word = {30'd0, invalidate_pending_q, slice_enable_q};
    end
    if (status_hit) begin
      read_word = {22'd0, invalidate_pending_q, walker_busy, replay_count};
    end
    if (info_hit) begin
      read_word = {26'd0, 6'(TB_ENTRIES)};
    end
    if (counter_hit) begin
      read_word = counter_q[word_index];
    end
  end

  // BYTE MERGE
  logic [31:0] write_word;

  for (genvar b = 0; b < 4; b++) begin : g_merge
    assign write_word[8 * b +: 8] = access_byte_enable[b] ? access_data[8 * b +: 8] : read_word[8 * b +: 8];
  end

  // RESPONSE
  // The error flag resets to 1, so an access whose first edge falls in a reset answers SLVERR,
  // having changed nothing, and its response is never lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_error <= 1'b1;
      response_data <= 32'd0;
    end else if (access_taken) begin
      response_error <= ~mapped;
      response_data <= access_write ? 32'd0 : read_word;
    end
  end

  // DESCRIPTORS
  for (genvar v = 0; v < 16; v++) begin : g_descriptor
    logic        write_volume;
    logic        descriptor_clk;
    logic [10:0] size_x_q;
    logic [10:0] size_y_q;
    logic [10:0] size_z_q;
    logic        volume_enable_q;
    logic [39:4] base_q;
    logic [31:2] stride_y_q;
    logic [31:2] stride_z_q;
    logic        usable_q;

    assign write_volume = descriptor_write & (volume_index == v);

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_volume),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (reset) begin
        size_x_q <= 11'd0;
        size_y_q <= 11'd0;
        size_z_q <= 11'd0;
        volume_enable_q <= 1'b0;
        base_q <= 36'd0;
        stride_y_q <= 30'd0;
        stride_z_q <= 30'd0;
      end else if (write_volume) begin
        if (word_index == 3'd0) begin
          size_x_q <= write_word[10:0];
        end
        if (word_index == 3'd1) begin
          size_y_q <= write_word[10:0];
        end
        if (word_index == 3'd2) begin
          size_z_q <= write_word[10:0];
        end
        if (word_index == 3'd3) begin
          volume_enable_q <= write_word[0];
        end
        if (word_index == 3'd4) begin
          base_q[31:4] <= write_word[31:4];
        end
        if (word_index == 3'd5) begin
          base_q[39:32] <= write_word[7:0];
        end
        if (word_index == 3'd6) begin
          stride_y_q <= write_word[31:2];
        end
        if (word_index == 3'd7) begin
          stride_z_q <= write_word[31:2];
        end
      end
    end

    // Registered to keep the size compare out of the address unit's first cycle.
    always_ff @(posedge clk) begin
      if (reset) begin
        usable_q <= 1'b0;
      end else begin
        usable_q <= volume_enable_q & (size_x_q != 11'd0) & (size_y_q != 11'd0) & (size_z_q != 11'd0);
      end
    end

    assign descriptor_image[v][0] = {21'd0, size_x_q};
    assign descriptor_image[v][1] = {21'd0, size_y_q};
    assign descriptor_image[v][2] = {21'd0, size_z_q};
    assign descriptor_image[v][3] = {31'd0, volume_enable_q};
    assign descriptor_image[v][4] = {base_q[31:4], 4'd0};
    assign descriptor_image[v][5] = {24'd0, base_q[39:32]};
    assign descriptor_image[v][6] = {stride_y_q, 2'd0};
    assign descriptor_image[v][7] = {stride_z_q, 2'd0};

    assign size_x[v] = size_x_q;
    assign size_y[v] = size_y_q;
    assign size_z[v] = size_z_q;
    assign volume_usable[v] = usable_q;
    assign base[v] = {base_q, 4'd0};
    assign stride_y[v] = {stride_y_q, 2'd0};
    assign stride_z[v] = {stride_z_q, 2'd0};
  end

  // CONTROL
  logic control_write;
  logic invalidate_set;
  logic counter_clear;

  assign control_write = write_taken & control_hit;
  assign invalidate_set = control_write & access_byte_enable[0] & access_data[1];
  assign counter_clear = control_write & access_byte_enable[0] & access_data[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_enable_q <= 1'b0;
    end else if (control_write) begin
      slice_enable_q <= write_word[0];
    end
  end

  // A set in the cycle of a done pulse wins, so that write still gets an invalidate of its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_pending_q <= 1'b0;
    end else if (invalidate_set) begin
      invalidate_pending_q <= 1'b1;
    end else if (invalidate_done) begin
      invalidate_pending_q <= 1'b0;
    end
  end

  assign slice_enable = slice_enable_q;
  assign invalidate_pending = invalidate_pending_q;

  // EVENT COUNTERS
  // A clear in the same cycle as an event wins, and the event is not counted.
  logic [7:0] event_pulse;

  assign event_pulse = {event_result, event_reissue, event_brick_filled, event_walk_cache_hit, event_walk, event_miss, event_hit, event_request};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (reset | counter_clear) begin
        counter_q[k] <= 32'd0;
      end else if (event_pulse[k]) begin
        counter_q[k] <= counter_q[k] + 32'd1;
      end
    end
  end

endmodule
