// Pool read, gather, conversion, trilinear filter and FP32 result, cycles 6 to 18.
module tex_sample_path
  import tex_types_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // register 5
  input  logic         valid,
  input  logic [1:0]   result_kind,
  input  logic [4:0]   slot,
  input  logic [2:0]   offset_x,
  input  logic [2:0]   offset_y,
  input  logic [2:0]   offset_z,
  input  logic [7:0]   weight_x,
  input  logic [7:0]   weight_y,
  input  logic [7:0]   weight_z,
  input  logic [15:0]  tag,

  // pool fill
  input  logic         fill_beat_load,
  input  logic [2:0]   fill_beat_bank,
  input  logic [127:0] fill_data,
  input  logic         pool_write,
  input  logic [4:0]   pool_write_slot,
  input  logic [2:0]   pool_write_word,

  // register 18
  output logic         result_valid,
  output logic [47:0]  result_data  // {tag, FP32 sample}
);

  // VALID PIPELINE
  // stage_valid[k] is the valid bit of register k.
  logic [18:5] stage_valid;

  assign stage_valid[5] = valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[18:6] <= '0;
    end else begin
      stage_valid[18:6] <= stage_valid[17:5];
    end
  end

  assign result_valid = stage_valid[18];

  // STAGE CLOCK GATES
  logic stage_clk [18:6];

  for (genvar k = 6; k <= 18; k++) begin : g_gate
    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k - 1]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // SIDEBAND
  // Tag and result kind travel beside the data, the weights until their lerp level and the
  // offset parity until the crossbar. Synthesis drops each field after its last use.
  typedef struct packed {
    logic [15:0] tag;
    logic [1:0]  kind;
    logic [7:0]  weight_x;
    logic [7:0]  weight_y;
    logic [7:0]  weight_z;
    logic [2:0]  parity;  // {offset_z[0], offset_y[0], offset_x[0]}
  } sideband_t;

  sideband_t sideband [17:5];
  sideband_t sideband_next [17:6];

  assign sideband[5].tag = tag;
  assign sideband[5].kind = result_kind;
  assign sideband[5].weight_x = weight_x;
  assign sideband[5].weight_y = weight_y;
  assign sideband[5].weight_z = weight_z;
  assign sideband[5].parity = {offset_z[0], offset_y[0], offset_x[0]};

  for (genvar k = 6; k <= 17; k++) begin : g_sideband
    sideband_t sideband_q;

    always_ff @(posedge stage_clk[k]) begin
      sideband_q <= sideband_next[k];
    end

    assign sideband[k] = sideband_q;

    // The kind of register 9 also takes in the special-corner check.
    if (k != 9) begin : g_pass
      assign sideband_next[k] = sideband[k - 1];
    end
  end

  // CYCLES 6 AND 7: POOL READ AND WORD SELECT
  logic        read;
  logic [15:0] bank_voxel [8];

  assign read = valid & (result_kind == RESULT_SAMPLE);

  tex_pool u_pool (
    .clk             (clk),
    .clk_lane        (stage_clk[6]),
    .clk_voxel       (stage_clk[7]),
    .reset           (reset),
    .scan_en         (scan_en),
    .read            (read),
    .read_slot       (slot),
    .offset_x        (offset_x),
    .offset_y        (offset_y),
    .offset_z        (offset_z),
    .fill_beat_load  (fill_beat_load),
    .fill_beat_bank  (fill_beat_bank),
    .fill_data       (fill_data),
    .pool_write      (pool_write),
    .pool_write_slot (pool_write_slot),
    .pool_write_word (pool_write_word),
    .bank_voxel      (bank_voxel)
  );

  // CYCLE 8: CROSSBAR
  logic [15:0] corner_7 [8];
  logic [15:0] corner_8 [8];

  tex_crossbar u_crossbar (
    .bank_voxel (bank_voxel),
    .parity     (sideband[7].parity),
    .corner     (corner_7)
  );

  always_ff @(posedge stage_clk[8]) begin
    corner_8 <= corner_7;
  end

  // CYCLE 9: CONVERSION AND SPECIAL CORNERS
  logic [32:0] fixed_8 [8];
  logic [32:0] fixed_9 [8];
  logic [7:0]  special;
  logic [7:0]  zero_weight;
  logic        special_nan;

  for (genvar c = 0; c < 8; c++) begin : g_convert
    tex_fp16_to_fixed u_convert (
      .voxel   (corner_8[c]),
      .value   (fixed_8[c]),
      .special (special[c])
    );

    assign zero_weight[c] = (c[0] & (sideband[8].weight_x == 8'd0)) | (c[1] & (sideband[8].weight_y == 8'd0)) | (c[2] & (sideband[8].weight_z == 8'd0));
  end

  // A special corner of zero weight is ignored, since it converts to 0 and its lerp weight is 0.
  assign special_nan = |(special & ~zero_weight);

  always_comb begin
    sideband_next[9] = sideband[8];
    if (sideband[8].kind == RESULT_SAMPLE && special_nan) begin
      sideband_next[9].kind = RESULT_NAN;
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    fixed_9 <= fixed_8;
  end

  // CYCLES 10 TO 15: FILTER
  logic        filter_clk [6];
  logic [41:0] filtered_sum;
  logic [41:0] filtered_carry;

  for (genvar k = 0; k < 6; k++) begin : g_filter_clk
    assign filter_clk[k] = stage_clk[10 + k];
  end

  tex_filter u_filter (
    .clk_stage    (filter_clk),
    .corner       (fixed_9),
    .weight_x     (sideband[9].weight_x),
    .weight_y     (sideband[11].weight_y),
    .weight_z     (sideband[13].weight_z),
    .result_sum   (filtered_sum),
    .result_carry (filtered_carry)
  );

  // CYCLES 16 TO 18: FP32 AND SPECIAL RESULTS
  logic        convert_clk [2];
  logic [31:0] sample;
  logic [31:0] sample_18;

  assign convert_clk[0] = stage_clk[16];
  assign convert_clk[1] = stage_clk[17];

  tex_fixed_to_fp32 u_to_fp32 (
    .clk_stage   (convert_clk),
    .value_sum   (filtered_sum),
    .value_carry (filtered_carry),
    .result      (sample)
  );

  always_comb begin
    case (sideband[17].kind)
      RESULT_NAN: sample_18 = 32'h7FC0_0000;
      RESULT_ZERO: sample_18 = 32'h0000_0000;
      default: sample_18 = sample;
    endcase
  end

  always_ff @(posedge stage_clk[18]) begin
    result_data <= {sideband[17].tag, sample_18};
  end

endmodule
