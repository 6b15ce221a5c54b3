// Taipan-TEX volume texture sampler slice.
module taipan_tex
  import tex_types_pkg::*;
#(
  parameter int TB_ENTRIES = 24
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // SAMPLE REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  // RESULT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [47:0]  res_data,

  // MEMORY REQUEST
  output logic         mem_valid,
  input  logic         mem_ready,
  output logic [63:0]  mem_data,

  // FILL RETURN
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  // AXI4-LITE
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic [2:0]   axil_awprot,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  input  logic [2:0]   axil_arprot,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // RESETS
  localparam int CORE_RESETS = 10;

  logic [CORE_RESETS-1:0] core_reset;
  logic                   axi_reset;

  tex_reset_tree #(
    .COPIES (CORE_RESETS)
  ) u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  tex_reset_tree #(
    .COPIES (1)
  ) u_axi_reset (
    .clk     (axi_clk),
    .reset_n (axi_rst_n),
    .reset   (axi_reset)
  );

  // The reset ports are also taken once here, ahead of the trees. The request and result handshakes
  // close one edge after rst_n falls, and the memory port clears its request exactly in the cycles
  // that follow both ports being low.
  // axi_rst_n is timed against axi_clk, so it is taken on axi_clk first and then joined on clk.
  (* keep *) logic port_reset_q;
  (* keep *) logic port_both_reset_q;
  (* keep *) logic axi_port_reset_q;

  always_ff @(posedge axi_clk) begin
    axi_port_reset_q <= ~axi_rst_n;
  end

  always_ff @(posedge clk) begin
    port_reset_q <= ~rst_n;
    port_both_reset_q <= ~rst_n & axi_port_reset_q;
  end

  // REGISTERS
  logic        access_request;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_byte_enable;
  logic [31:0] response_data;
  logic        response_error;

  tex_axil_slave u_axil_slave (
    .axi_clk            (axi_clk),
    .reset              (axi_reset),
    .core_reset         (core_reset[0]),
    .axi_rst_n          (axi_rst_n),
    .rst_n              (rst_n),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_awprot        (axil_awprot),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_arprot        (axil_arprot),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_byte_enable (access_byte_enable),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  logic [10:0] size_x [16];
  logic [10:0] size_y [16];
  logic [10:0] size_z [16];
  logic [15:0] volume_usable;
  logic [39:0] base [16];
  logic [31:0] stride_y [16];
  logic [31:0] stride_z [16];
  logic        slice_enable;
  logic        invalidate_pending;
  logic        invalidate_done;
  logic [7:0]  replay_count;
  logic        walker_busy;

  logic event_request;
  logic event_hit;
  logic event_miss;
  logic event_walk;
  logic event_walk_cache_hit;
  logic event_brick_filled;
  logic event_reissue;
  logic event_result;

  tex_registers #(
    .TB_ENTRIES (TB_ENTRIES)
  ) u_registers (
    .clk                  (clk),
    .reset                (core_reset[1]),
    .scan_en              (scan_en),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_byte_enable   (access_byte_enable),
    .response_data        (response_data),
    .response_error       (response_error),
    .size_x               (size_x),
    .size_y               (size_y),
    .size_z               (size_z),
    .volume_usable        (volume_usable),
    .base                 (base),
    .stride_y             (stride_y),
    .stride_z             (stride_z),
    .slice_enable         (slice_enable),
    .invalidate_pending   (invalidate_pending),
    .invalidate_done      (invalidate_done),
    .replay_count         (replay_count),
    .walker_busy          (walker_busy),
    .event_request        (event_request),
    .event_hit            (event_hit),
    .event_miss           (event_miss),
    .event_walk           (event_walk),
    .event_walk_cache_hit (event_walk_cache_hit),
    .event_brick_filled   (event_brick_filled),
    .event_reissue        (event_reissue),
    .event_result         (event_result)
  );

  // CYCLE 1: ADMISSION
  logic         fill_hole_request;
  logic         fill_hole_grant;
  logic         result_credit_return;
  logic         replay_credit_return;
  logic         stage1_valid;
  logic [1:0]   stage1_kind;
  logic [127:0] stage1_data;

  tex_admission u_admission (
    .clk                  (clk),
    .reset                (core_reset[2]),
    .port_reset           (port_reset_q),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .slice_enable         (slice_enable),
    .fill_hole_request    (fill_hole_request),
    .fill_hole_grant      (fill_hole_grant),
    .replay_count         (replay_count),
    .walker_busy          (walker_busy),
    .result_credit_return (result_credit_return),
    .result_leave         (event_result),
    .replay_credit_return (replay_credit_return),
    .valid                (stage1_valid),
    .slot_kind            (stage1_kind),
    .request_data         (stage1_data),
    .event_request        (event_request)
  );

  // CYCLES 2 TO 4: ADDRESS UNIT
  logic         stage4_valid;
  logic [1:0]   stage4_kind;
  tex_request_t stage4_request;
  logic [30:0]  lookup_key [4];

  tex_address_unit u_address_unit (
    .clk           (clk),
    .reset         (core_reset[3]),
    .scan_en       (scan_en),
    .in_valid      (stage1_valid),
    .in_slot_kind  (stage1_kind),
    .req_data      (stage1_data),
    .size_x        (size_x),
    .size_y        (size_y),
    .size_z        (size_z),
    .volume_usable (volume_usable),
    .valid         (stage4_valid),
    .slot_kind     (stage4_kind),
    .request       (stage4_request),
    .lookup_key    (lookup_key)
  );

  // CYCLE 5: TRANSLATION
  logic         head_valid;
  tex_request_t head_request;
  logic         next_valid;
  tex_request_t next_request;
  logic         pop;
  logic         push;
  tex_request_t push_request;
  logic         walk_start;
  logic [4:0]   walk_slot;
  tex_request_t walk_request;
  logic         entry_empty;
  logic [4:0]   fill_slot;
  logic [2:0]   fill_word;
  logic         fill_hole_taken;
  logic         last_write;
  logic         head_reissued;

  logic         stage5_valid;
  logic [1:0]   stage5_result_kind;
  logic [4:0]   stage5_slot;
  logic [2:0]   stage5_offset_x;
  logic [2:0]   stage5_offset_y;
  logic [2:0]   stage5_offset_z;
  logic [7:0]   stage5_weight_x;
  logic [7:0]   stage5_weight_y;
  logic [7:0]   stage5_weight_z;
  logic [15:0]  stage5_tag;
  logic         pool_write;
  logic [4:0]   pool_write_slot;
  logic [2:0]   pool_write_word;

  tex_translate #(
    .TB_ENTRIES (TB_ENTRIES)
  ) u_translate (
    .clk                  (clk),
    .reset                (core_reset[4]),
    .scan_en              (scan_en),
    .stage1_valid         (stage1_valid),
    .stage1_kind          (stage1_kind),
    .in_valid             (stage4_valid),
    .in_slot_kind         (stage4_kind),
    .in_request           (stage4_request),
    .lookup_key           (lookup_key),
    .volume_usable        (volume_usable),
    .head_valid           (head_valid),
    .head_request         (head_request),
    .next_valid           (next_valid),
    .next_request         (next_request),
    .pop                  (pop),
    .push                 (push),
    .push_request         (push_request),
    .walker_busy          (walker_busy),
    .invalidate_pending   (invalidate_pending),
    .invalidate_done      (invalidate_done),
    .head_reissued        (head_reissued),
    .walk_start           (walk_start),
    .walk_slot            (walk_slot),
    .walk_request         (walk_request),
    .entry_empty          (entry_empty),
    .fill_slot            (fill_slot),
    .fill_word            (fill_word),
    .fill_hole_taken      (fill_hole_taken),
    .last_write           (last_write),
    .out_valid            (stage5_valid),
    .out_result_kind      (stage5_result_kind),
    .out_slot             (stage5_slot),
    .out_offset_x         (stage5_offset_x),
    .out_offset_y         (stage5_offset_y),
    .out_offset_z         (stage5_offset_z),
    .out_weight_x         (stage5_weight_x),
    .out_weight_y         (stage5_weight_y),
    .out_weight_z         (stage5_weight_z),
    .out_tag              (stage5_tag),
    .pool_write           (pool_write),
    .pool_write_slot      (pool_write_slot),
    .pool_write_word      (pool_write_word),
    .result_credit_return (result_credit_return),
    .replay_credit_return (replay_credit_return),
    .event_hit            (event_hit),
    .event_miss           (event_miss),
    .event_reissue        (event_reissue),
    .event_walk           (event_walk)
  );

  // REPLAY QUEUE
  tex_replay_queue u_replay_queue (
    .clk          (clk),
    .reset        (core_reset[5]),
    .scan_en      (scan_en),
    .push         (push),
    .push_request (push_request),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_request (head_request),
    .next_valid   (next_valid),
    .next_request (next_request),
    .count        (replay_count)
  );

  // WALKER AND MEMORY PORT
  logic         issue;
  logic [39:0]  issue_address;
  logic [7:0]   issue_beats;
  logic         issue_ready;
  logic         beat_ready;
  logic         beat_accept;
  logic         fill_beat_load;
  logic [2:0]   fill_beat_bank;

  tex_walker u_walker (
    .clk                  (clk),
    .reset                (core_reset[6]),
    .scan_en              (scan_en),
    .walk_start           (walk_start),
    .walk_slot            (walk_slot),
    .walk_request         (walk_request),
    .base                 (base),
    .stride_y             (stride_y),
    .stride_z             (stride_z),
    .invalidate_pending   (invalidate_pending),
    .head_reissued        (head_reissued),
    .invalidate_done      (invalidate_done),
    .busy                 (walker_busy),
    .entry_empty          (entry_empty),
    .fill_slot            (fill_slot),
    .fill_word            (fill_word),
    .fill_hole_request    (fill_hole_request),
    .fill_hole_grant      (fill_hole_grant),
    .fill_hole_taken      (fill_hole_taken),
    .pool_write           (pool_write),
    .last_write           (last_write),
    .issue                (issue),
    .issue_address        (issue_address),
    .issue_beats          (issue_beats),
    .issue_ready          (issue_ready),
    .beat_ready           (beat_ready),
    .beat_accept          (beat_accept),
    .fill_data            (fill_data),
    .fill_beat_load       (fill_beat_load),
    .fill_beat_bank       (fill_beat_bank),
    .event_walk_cache_hit (event_walk_cache_hit),
    .event_brick_filled   (event_brick_filled)
  );

  tex_mem_port u_mem_port (
    .clk             (clk),
    .core_reset      (core_reset[7]),
    .both_reset      (port_both_reset_q),
    .scan_en         (scan_en),
    .issue           (issue),
    .issue_address   (issue_address),
    .issue_beats     (issue_beats),
    .issue_ready     (issue_ready),
    .beat_ready      (beat_ready),
    .beat_accept     (beat_accept),
    .mem_valid       (mem_valid),
    .mem_ready       (mem_ready),
    .mem_data        (mem_data),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready)
  );

  // CYCLES 6 TO 16: POOL, CROSSBAR AND FILTER
  logic        stage16_valid;
  logic [47:0] stage16_data;

  tex_sample_path u_sample_path (
    .clk             (clk),
    .reset           (core_reset[8]),
    .scan_en         (scan_en),
    .valid           (stage5_valid),
    .result_kind     (stage5_result_kind),
    .slot            (stage5_slot),
    .offset_x        (stage5_offset_x),
    .offset_y        (stage5_offset_y),
    .offset_z        (stage5_offset_z),
    .weight_x        (stage5_weight_x),
    .weight_y        (stage5_weight_y),
    .weight_z        (stage5_weight_z),
    .tag             (stage5_tag),
    .fill_beat_load  (fill_beat_load),
    .fill_beat_bank  (fill_beat_bank),
    .fill_data       (fill_data),
    .pool_write      (pool_write),
    .pool_write_slot (pool_write_slot),
    .pool_write_word (pool_write_word),
    .result_valid    (stage16_valid),
    .result_data     (stage16_data)
  );

  // CYCLE 17: RESULT BUFFER
  tex_result_buffer u_result_buffer (
    .clk        (clk),
    .reset      (core_reset[9]),
    .port_reset (port_reset_q),
    .scan_en    (scan_en),
    .in_valid   (stage16_valid),
    .in_data    (stage16_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .leave      (event_result)
  );

endmodule
