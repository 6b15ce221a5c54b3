`timescale 1ns/1ps

module tex_activity_tb;

  localparam int          TB_ENTRIES = 24;       // the design's default
  localparam int          RESULT_FIFO = 21;
  localparam int          TAGS = 4096;
  localparam int          CASE_REQUESTS = 1024;
  localparam int          CASE_WRITES = 64;
  localparam logic [31:0] PRESENT = 32'h8000_0000;
  localparam logic [11:0] CONTROL = 12'h200;
  localparam logic [11:0] STATUS = 12'h204;
  localparam logic [11:0] INFO = 12'h208;
  localparam logic [11:0] COUNTER_BASE = 12'h300;
  localparam int          RESPONSE_OKAY = 0;
  localparam int          RESPONSE_SLVERR = 2;
  localparam realtime     DRIVE_NS = 0.05;

  // slot kinds
  localparam logic [1:0] SLOT_NEW_REQUEST = 2'd1;
  localparam logic [1:0] SLOT_REPLAY_HOLE = 2'd2;

  // walker states, in the order of their declaration
  localparam int WALK_SELECT = 1;
  localparam int WALK_STRIDE_SUM = 2;
  localparam int WALK_MULTIPLY = 3;
  localparam int WALK_ADD_BASE = 4;
  localparam int WALK_ADD_X = 5;
  localparam int WALK_CACHE_CHECK = 7;
  localparam int WALK_LINE_REQUEST = 8;
  localparam int WALK_LINE_WAIT = 9;
  localparam int WALK_LINE_WRITE = 10;
  localparam int WALK_BRICK_REQUEST = 12;
  localparam int WALK_BRICK_FILL = 13;

  // OWN VOLUME
  // Volume 15 is set up by the testbench itself, 65 voxels a side, so that a coordinate of m / 64
  // lands exactly on voxel m. Bricks 0 to 4 on the x axis are present and hold zeros, brick 5 is
  // empty, and the directory entries of bricks 0 to 3 share one directory line.
  localparam int          OWN_VOLUME = 15;
  localparam int          OWN_SIZE = 65;
  localparam logic [39:0] OWN_BASE = 40'h30_0000;
  localparam logic [31:0] OWN_STRIDE_Y = 32'h40;
  localparam logic [31:0] OWN_STRIDE_Z = 32'h400;
  localparam logic [39:0] OWN_BRICKS = 40'h38_0000;
  localparam int          OWN_PRESENT_BRICKS = 5;
  localparam int          OWN_EMPTY_BRICK = 5;

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle = 0;

  // axi_clk toggles on every clk rising edge, so its rising edges fall on every other one.
  initial begin
    forever begin
      #(0.471);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(0.472);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tex_activity_pkg::cycle = cycle + 1;
  end

  // PORTS
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [47:0]  res_data;
  logic         mem_valid;
  logic         mem_ready;
  logic [63:0]  mem_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [15:0]  scan_out;

  taipan_tex dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .mem_valid    (mem_valid),
    .mem_ready    (mem_ready),
    .mem_data     (mem_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (3'd0),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (3'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  tex_bench_memory u_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .mem_valid  (mem_valid),
    .mem_ready  (mem_ready),
    .mem_data   (mem_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data)
  );

  // FAILURE
  function automatic void fail(input string reason);
    $display("ACTIVITY FAIL %s", reason);
    $finish;
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // RULE HELPERS
  // Registered at the falling edge, so a rule that needs the previous cycle reads them a cycle later.
  logic        access_level_before = 1'b0;
  logic [15:0] descriptor_write = '0;
  logic [7:0]  beat_staged = '0;

  always @(negedge clk) begin
    for (int v = 0; v < 16; v++) begin
      descriptor_write[v] = dut.access_request && !access_level_before && dut.access_write && dut.access_address[11:9] == 3'd0
                            && int'(dut.access_address[8:5]) == v && !dut.u_registers.reset;
    end
    access_level_before = dut.access_request;
    for (int n = 0; n < 8; n++) begin
      beat_staged[n] = fill_valid && fill_ready && int'(dut.u_walker.state_q) == WALK_BRICK_FILL && !dut.u_mem_port.discard_q
                       && int'(dut.u_walker.fill_beat_bank) == n && !dut.u_sample_path.reset;
    end
  end

  logic replay_bypass;
  logic result_port_free;
  logic result_fifo_write;

  assign replay_bypass = dut.u_replay_queue.push_count_q != 2'd0 && dut.u_replay_queue.stored_q == 8'd0
                         && !dut.u_replay_queue.read_pending_q && dut.u_replay_queue.output_count_q != 3'd4;
  assign result_port_free = !dut.u_result_buffer.out_valid_q || (res_valid && res_ready);
  assign result_fifo_write = dut.u_sample_path.stage_valid[18] && !(result_port_free && dut.u_result_buffer.count_q == '0);

  // GATE RULES
  // One checker per gate, in the order of the plan's table. Each names its gate by the probe that
  // the gate registered, and the registry fails any gate left without a rule.

  // request register
  tex_activity_gate u_rule_admission (
    .clk       (clk),
    .gated_clk (dut.u_admission.u_gate.gated_clk),
    .load      (req_valid && req_ready),
    .reset     (dut.u_admission.reset),
    .probe     (dut.u_admission.u_gate.u_activity_probe.id)
  );

  // address unit
  tex_activity_gate u_rule_address_2 (
    .clk       (clk),
    .gated_clk (dut.u_address_unit.u_gate_2.gated_clk),
    .load      (dut.u_address_unit.in_valid && dut.u_address_unit.in_slot_kind == SLOT_NEW_REQUEST),
    .reset     (dut.u_address_unit.reset),
    .probe     (dut.u_address_unit.u_gate_2.u_activity_probe.id)
  );

  tex_activity_gate u_rule_address_3 (
    .clk       (clk),
    .gated_clk (dut.u_address_unit.u_gate_3.gated_clk),
    .load      (dut.u_address_unit.valid_2 && dut.u_address_unit.kind_2 == SLOT_NEW_REQUEST),
    .reset     (dut.u_address_unit.reset),
    .probe     (dut.u_address_unit.u_gate_3.u_activity_probe.id)
  );

  tex_activity_gate u_rule_address_4 (
    .clk       (clk),
    .gated_clk (dut.u_address_unit.u_gate_4.gated_clk),
    .load      (dut.u_address_unit.valid_3 && dut.u_address_unit.kind_3 == SLOT_NEW_REQUEST),
    .reset     (dut.u_address_unit.reset),
    .probe     (dut.u_address_unit.u_gate_4.u_activity_probe.id)
  );

  // translation
  tex_activity_gate u_rule_reissue (
    .clk       (clk),
    .gated_clk (dut.u_translate.u_gate_reissue.gated_clk),
    .load      (dut.u_address_unit.valid_3 && dut.u_address_unit.kind_3 == SLOT_REPLAY_HOLE),
    .reset     (dut.u_translate.reset),
    .probe     (dut.u_translate.u_gate_reissue.u_activity_probe.id)
  );

  for (genvar i = 0; i < TB_ENTRIES; i++) begin : g_rule_tag
    tex_activity_gate u_rule (
      .clk       (clk),
      .gated_clk (dut.u_translate.g_entry[i].u_gate.gated_clk),
      .load      (dut.u_translate.walk_start_q && int'(dut.u_translate.walk_slot_q) == i),
      .reset     (dut.u_translate.reset),
      .probe     (dut.u_translate.g_entry[i].u_gate.u_activity_probe.id)
    );
  end

  tex_activity_gate u_rule_stage5 (
    .clk       (clk),
    .gated_clk (dut.u_translate.u_gate_stage5.gated_clk),
    .load      (dut.u_address_unit.valid),
    .reset     (dut.u_translate.reset),
    .probe     (dut.u_translate.u_gate_stage5.u_activity_probe.id)
  );

  // sample path and pool
  for (genvar k = 6; k <= 18; k++) begin : g_rule_stage
    tex_activity_gate u_rule (
      .clk       (clk),
      .gated_clk (dut.u_sample_path.g_gate[k].u_gate.gated_clk),
      .load      (dut.u_sample_path.stage_valid[k - 1]),
      .reset     (dut.u_sample_path.reset),
      .probe     (dut.u_sample_path.g_gate[k].u_gate.u_activity_probe.id)
    );
  end

  for (genvar n = 0; n < 8; n++) begin : g_rule_bank
    tex_activity_gate u_rule (
      .clk       (clk),
      .gated_clk (dut.u_sample_path.u_pool.g_bank[n].u_write_gate.gated_clk),
      .load      (beat_staged[n]),
      .reset     (1'b0),
      .probe     (dut.u_sample_path.u_pool.g_bank[n].u_write_gate.u_activity_probe.id)
    );
  end

  // replay queue
  for (genvar i = 0; i < 2; i++) begin : g_rule_push
    tex_activity_gate u_rule (
      .clk       (clk),
      .gated_clk (dut.u_replay_queue.g_push_entry[i].u_gate.gated_clk),
      .load      (dut.u_replay_queue.push && int'(dut.u_replay_queue.push_tail_q) == i),
      .reset     (dut.u_replay_queue.reset),
      .probe     (dut.u_replay_queue.g_push_entry[i].u_gate.u_activity_probe.id)
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_rule_output
    tex_activity_gate u_rule (
      .clk       (clk),
      .gated_clk (dut.u_replay_queue.g_output_entry[i].u_gate.gated_clk),
      .load      ((dut.u_replay_queue.read_pending_q || replay_bypass) && int'(dut.u_replay_queue.output_tail_q) == i),
      .reset     (dut.u_replay_queue.reset),
      .probe     (dut.u_replay_queue.g_output_entry[i].u_gate.u_activity_probe.id)
    );
  end

  // walker and memory port
  tex_activity_gate u_rule_walk_start (
    .clk       (clk),
    .gated_clk (dut.u_walker.u_gate_start.gated_clk),
    .load      (dut.u_translate.walk_start_q),
    .reset     (dut.u_walker.reset),
    .probe     (dut.u_walker.u_gate_start.u_activity_probe.id)
  );

  tex_activity_gate u_rule_walk_descriptor (
    .clk       (clk),
    .gated_clk (dut.u_walker.u_gate_descriptor.gated_clk),
    .load      (int'(dut.u_walker.state_q) inside {WALK_SELECT, WALK_STRIDE_SUM}),
    .reset     (dut.u_walker.reset),
    .probe     (dut.u_walker.u_gate_descriptor.u_activity_probe.id)
  );

  tex_activity_gate u_rule_walk_address (
    .clk       (clk),
    .gated_clk (dut.u_walker.u_gate_address.gated_clk),
    .load      (int'(dut.u_walker.state_q) inside {WALK_STRIDE_SUM, WALK_MULTIPLY, WALK_ADD_BASE, WALK_ADD_X}),
    .reset     (dut.u_walker.reset),
    .probe     (dut.u_walker.u_gate_address.u_activity_probe.id)
  );

  tex_activity_gate u_rule_walk_line (
    .clk       (clk),
    .gated_clk (dut.u_walker.u_gate_line.gated_clk),
    .load      (int'(dut.u_walker.state_q) == WALK_LINE_WAIT),
    .reset     (1'b0),
    .probe     (dut.u_walker.u_gate_line.u_activity_probe.id)
  );

  tex_activity_gate u_rule_walk_entry (
    .clk       (clk),
    .gated_clk (dut.u_walker.u_gate_entry.gated_clk),
    .load      ((int'(dut.u_walker.state_q) == WALK_CACHE_CHECK && dut.u_walker.cache_hit) || int'(dut.u_walker.state_q) == WALK_LINE_WRITE),
    .reset     (dut.u_walker.reset),
    .probe     (dut.u_walker.u_gate_entry.u_activity_probe.id)
  );

  tex_activity_gate u_rule_memory_request (
    .clk       (clk),
    .gated_clk (dut.u_mem_port.u_gate.gated_clk),
    .load      (int'(dut.u_walker.state_q) inside {WALK_LINE_REQUEST, WALK_BRICK_REQUEST} && !dut.u_mem_port.request_q
                && dut.u_mem_port.owed_q == 7'd0 && !dut.u_mem_port.discard_q && !dut.u_mem_port.core_reset),
    .reset     (dut.u_mem_port.both_reset),
    .probe     (dut.u_mem_port.u_gate.u_activity_probe.id)
  );

  // registers
  tex_activity_gate u_rule_access (
    .clk       (clk),
    .gated_clk (dut.u_registers.u_access_gate.gated_clk),
    .load      (dut.access_request && !access_level_before),
    .reset     (dut.u_registers.reset),
    .probe     (dut.u_registers.u_access_gate.u_activity_probe.id)
  );

  for (genvar v = 0; v < 16; v++) begin : g_rule_descriptor
    tex_activity_gate u_rule (
      .clk       (clk),
      .gated_clk (dut.u_registers.g_descriptor[v].u_gate.gated_clk),
      .load      (descriptor_write[v]),
      .reset     (dut.u_registers.reset),
      .probe     (dut.u_registers.g_descriptor[v].u_gate.u_activity_probe.id)
    );
  end

  // result buffer
  for (genvar i = 0; i < RESULT_FIFO; i++) begin : g_rule_result
    tex_activity_gate u_rule (
      .clk       (clk),
      .gated_clk (dut.u_result_buffer.g_entry[i].u_gate.gated_clk),
      .load      (result_fifo_write && int'(dut.u_result_buffer.tail_q) == i),
      .reset     (dut.u_result_buffer.reset),
      .probe     (dut.u_result_buffer.g_entry[i].u_gate.u_activity_probe.id)
    );
  end

  tex_activity_gate u_rule_result_port (
    .clk       (clk),
    .gated_clk (dut.u_result_buffer.u_gate_out.gated_clk),
    .load      (result_port_free && (dut.u_sample_path.stage_valid[18] || dut.u_result_buffer.count_q != '0)),
    .reset     (dut.u_result_buffer.reset),
    .probe     (dut.u_result_buffer.u_gate_out.u_activity_probe.id)
  );

  // CASE FILES
  string        case_path = "";
  logic [31:0]  case_meta [4];
  logic [43:0]  case_write [CASE_WRITES];
  logic [127:0] case_request [CASE_REQUESTS];
  logic [31:0]  case_expect [CASE_REQUESTS];
  int           case_write_count = 0;
  int           case_request_count = 0;
  string        file_name [5] = '{"meta.hex", "regs.hex", "req.hex", "expect.hex", "mem.hex"};
  bit           descriptor_touched [16];
  int           spare_volume = -1;
  logic [31:0]  tag_expected [TAGS];
  bit           tag_out [TAGS];

  function automatic bit file_exists(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_case(input string path);
    foreach (file_name[i]) begin
      if (!file_exists({path, "/", file_name[i]})) begin
        fail($sformatf("case file %s/%s is missing", path, file_name[i]));
      end
    end
    $readmemh({path, "/meta.hex"}, case_meta);
    case_write_count = int'(case_meta[0]);
    case_request_count = int'(case_meta[1]);
    if (case_write_count < 1 || case_write_count > CASE_WRITES || case_request_count < 64 || case_request_count > CASE_REQUESTS) begin
      fail($sformatf("case %s gives %0d register writes and %0d requests", path, case_write_count, case_request_count));
    end
    $readmemh({path, "/regs.hex"}, case_write, 0, case_write_count - 1);
    $readmemh({path, "/req.hex"}, case_request, 0, case_request_count - 1);
    $readmemh({path, "/expect.hex"}, case_expect, 0, case_request_count - 1);
    u_memory.load({path, "/mem.hex"});
    if (case_write[case_write_count - 1][43:32] != CONTROL) begin
      fail($sformatf("case %s does not end its register writes with CONTROL", path));
    end
    $display("case %s: %0d register writes, %0d requests", path, case_write_count, case_request_count);
  endtask

  // OWN VOLUME IN MEMORY
  function automatic logic [31:0] fp32_sixty_fourths(input int m);
    int top;

    top = 0;
    for (int b = 0; b < 6; b++) begin
      if (m[b]) begin
        top = b;
      end
    end
    return {1'b0, 8'(127 + top - 6), 23'((m << (23 - top)) & 32'h007F_FFFF)};
  endfunction

  function automatic logic [127:0] own_request(input int brick);
    logic [31:0] corner;

    corner = fp32_sixty_fourths(3);
    return {12'd0, 16'd0, 4'(OWN_VOLUME), corner, corner, fp32_sixty_fourths(7 * brick + 3)};
  endfunction

  task automatic place_own_volume();
    logic [39:0] entry_address;
    logic [39:0] brick_address;

    for (int beat = 0; beat < 64 * OWN_PRESENT_BRICKS; beat++) begin
      if (u_memory.image[OWN_BRICKS[21:4] + 18'(beat)] != '0) begin
        fail("the case's memory image overlaps the testbench's own bricks");
      end
    end
    for (int line = 0; line < 2; line++) begin
      if (u_memory.image[OWN_BASE[21:4] + 18'(line)] != '0) begin
        fail("the case's memory image overlaps the testbench's own directory");
      end
    end
    for (int brick = 0; brick <= OWN_EMPTY_BRICK; brick++) begin
      entry_address = OWN_BASE + 40'(4 * brick);
      brick_address = OWN_BRICKS + 40'(1024 * brick);
      u_memory.image[entry_address[21:4]][32 * entry_address[3:2] +: 32] = (brick == OWN_EMPTY_BRICK) ? 32'd0 : PRESENT | 32'(brick_address[39:10]);
    end
  endtask

  // REQUEST DRIVER AND RESULT CHECK
  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  expected;
  } request_t;

  request_t     request_queue [$];
  request_t     presented;
  logic [15:0]  next_tag = '0;
  int           outstanding = 0;
  int           request_gap_percent = 0;
  int           res_ready_percent = 100;
  bit           res_hold = 1'b0;
  longint       requests_accepted = 0;
  longint       results_received = 0;
  longint       last_progress = 0;

  always @(posedge clk) begin
    logic [11:0] slot;

    if (req_valid && req_ready) begin
      slot = req_data[111:100];
      if (tag_out[slot]) begin
        fail($sformatf("tag %0d reused while still outstanding", req_data[115:100]));
      end
      tag_out[slot] = 1'b1;
      tag_expected[slot] = presented.expected;
      outstanding++;
      requests_accepted++;
      last_progress = cycle;
    end
    if (req_valid && !req_ready) begin
      req_valid <= 1'b1;
    end else if (request_queue.size() > 0 && !chance(request_gap_percent)) begin
      presented = request_queue.pop_front();
      presented.data[115:100] = next_tag;
      next_tag = next_tag + 16'd1;
      req_valid <= 1'b1;
      req_data <= presented.data;
    end else begin
      req_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    logic [11:0] slot;

    if (rst_n && res_valid && res_ready) begin
      slot = res_data[43:32];
      if (!tag_out[slot]) begin
        fail($sformatf("result for tag %0d, which is not outstanding", res_data[47:32]));
      end
      if (res_data[31:0] != tag_expected[slot]) begin
        fail($sformatf("tag %0d returned %h, expected %h", res_data[47:32], res_data[31:0], tag_expected[slot]));
      end
      tag_out[slot] = 1'b0;
      outstanding--;
      results_received++;
      last_progress = cycle;
    end
    res_ready <= !res_hold && chance(res_ready_percent);
  end

  task automatic enqueue_case(input int index);
    request_queue.push_back('{data: case_request[index], expected: case_expect[index]});
  endtask

  task automatic enqueue_own(input int brick);
    request_queue.push_back('{data: own_request(brick), expected: 32'd0});
  endtask

  function automatic bit slice_quiet();
    return request_queue.size() == 0 && !req_valid && outstanding == 0 && u_memory.owed == 0 && !mem_valid;
  endfunction

  task automatic wait_quiet(input int limit = 100000);
    int calm;
    int waited;

    calm = 0;
    waited = 0;
    while (calm < 32) begin
      @(posedge clk);
      calm = slice_quiet() ? calm + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("slice not idle after %0d cycles: %0d requests queued, %0d results outstanding, %0d beats owed", limit,
                       request_queue.size(), outstanding, u_memory.owed));
      end
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // AXI4-LITE MASTER
  // Inputs change a little after an axi_clk edge, never on it.
  longint axi_accesses = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output int response);
    bit address_done;
    bit data_done;

    @(posedge axi_clk);
    #(DRIVE_NS);
    address_done = 1'b0;
    data_done = 1'b0;
    response = -1;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    for (int edges = 0; edges < 1000 && response < 0; edges++) begin
      axil_awvalid = !address_done;
      axil_wvalid = !data_done;
      axil_bready = address_done && data_done;
      @(posedge axi_clk);
      address_done |= axil_awvalid && axil_awready;
      data_done |= axil_wvalid && axil_wready;
      if (axil_bvalid && axil_bready) begin
        response = int'(axil_bresp);
      end
      #(DRIVE_NS);
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    if (response < 0) begin
      fail($sformatf("AXI4-Lite write to %h got no response", address));
    end
    axi_accesses++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
    bit address_done;

    @(posedge axi_clk);
    #(DRIVE_NS);
    address_done = 1'b0;
    response = -1;
    data = '0;
    axil_araddr = address;
    for (int edges = 0; edges < 1000 && response < 0; edges++) begin
      axil_arvalid = !address_done;
      axil_rready = address_done;
      @(posedge axi_clk);
      address_done |= axil_arvalid && axil_arready;
      if (axil_rvalid && axil_rready) begin
        response = int'(axil_rresp);
        data = axil_rdata;
      end
      #(DRIVE_NS);
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    if (response < 0) begin
      fail($sformatf("AXI4-Lite read of %h got no data", address));
    end
    axi_accesses++;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int response;

    axi_write(address, data, strobe, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
    end
    if (address < 12'h200) begin
      descriptor_touched[address[8:5]] = 1'b1;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;

    axi_read(address, data, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("read of %h answered %0d", address, response));
    end
  endtask

  // CONFIGURATION
  // Every volume's descriptor is written at least once, so that every descriptor gate opens. Unused
  // volumes get a size of 0 and stay unusable.
  task automatic configure();
    logic [31:0] data;
    int          response;

    for (int i = 0; i < case_write_count - 1; i++) begin
      write_register(case_write[i][43:32], case_write[i][31:0]);
    end
    write_register(12'(32 * OWN_VOLUME + 'h00), 32'(OWN_SIZE));
    write_register(12'(32 * OWN_VOLUME + 'h04), 32'(OWN_SIZE));
    write_register(12'(32 * OWN_VOLUME + 'h08), 32'(OWN_SIZE));
    write_register(12'(32 * OWN_VOLUME + 'h10), OWN_BASE[31:0]);
    write_register(12'(32 * OWN_VOLUME + 'h14), 32'(OWN_BASE[39:32]));
    write_register(12'(32 * OWN_VOLUME + 'h18), OWN_STRIDE_Y);
    write_register(12'(32 * OWN_VOLUME + 'h1C), OWN_STRIDE_Z);
    write_register(12'(32 * OWN_VOLUME + 'h0C), 32'd1);
    for (int volume = 0; volume < 16; volume++) begin
      if (!descriptor_touched[volume]) begin
        spare_volume = volume;
        write_register(12'(32 * volume), 32'd0);
        write_register(12'(32 * volume + 'h18), 32'h0000_5A00, 4'h2);
      end
    end

    if (spare_volume < 0) begin
      fail("the case uses every volume, so none is left for writes under traffic");
    end

    // Unmapped accesses take the access register but no descriptor.
    axi_write(12'h3F0, 32'hFFFF_FFFF, 4'hF, response);
    if (response != RESPONSE_SLVERR) begin
      fail($sformatf("write to unmapped 3F0 answered %0d", response));
    end
    axi_read(12'h20C, data, response);
    if (response != RESPONSE_SLVERR) begin
      fail($sformatf("read of unmapped 20C answered %0d", response));
    end

    write_register(case_write[case_write_count - 1][43:32], case_write[case_write_count - 1][31:0]);
    read_register(12'(32 * OWN_VOLUME), data);
    if (data != 32'(OWN_SIZE)) begin
      fail($sformatf("SIZE_X of volume %0d reads %h", OWN_VOLUME, data));
    end
    read_register(INFO, data);
    if (data != 32'(TB_ENTRIES)) begin
      fail($sformatf("INFO reads %h, the testbench's rules are for %0d entries", data, TB_ENTRIES));
    end
  endtask

  task automatic invalidate();
    logic [31:0] data;
    int          polls;

    write_register(CONTROL, 32'h3);
    polls = 0;
    do begin
      read_register(CONTROL, data);
      polls++;
      if (polls > 2000) begin
        fail("INVALIDATE still reads 1 after 2000 polls");
      end
    end while (data[1]);
  endtask

  // Register accesses while requests flow, until the slice is idle. The writes go to a volume that no
  // request uses.
  task automatic access_while_busy();
    logic [31:0] data;
    int          calm;

    calm = 0;
    while (calm < 32) begin
      if (chance(2)) begin
        write_register(12'(32 * spare_volume + 'h1C), $urandom, 4'(1 + $urandom % 15));
      end else if (chance(10)) begin
        read_register(chance(50) ? STATUS : COUNTER_BASE + 12'(4 * ($urandom % 8)), data);
      end
      @(posedge clk);
      calm = slice_quiet() ? calm + 1 : 0;
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no progress for 20000 cycles, %0d results outstanding", outstanding));
      end
    end
  endtask

  // WORKLOAD CENSUS
  longint workload_hits = 0;
  longint workload_misses = 0;
  longint workload_idle = 0;
  longint workload_cycles = 0;
  longint bricks_before = 0;
  longint axi_before = 0;

  always @(negedge clk) begin
    if (tex_activity_pkg::window) begin
      workload_cycles++;
      workload_hits += longint'(dut.u_translate.event_hit);
      workload_misses += longint'(dut.u_translate.event_miss);
      workload_idle += longint'(slice_quiet() && !dut.u_address_unit.valid && !dut.u_translate.result_q && !res_valid);
    end
  end

  // WORKLOAD
  // Configuration, misses with memory latency and result back-pressure, idle stretches, single
  // requests, a hit stream with fills flowing through it, and an invalidate under traffic. Register
  // accesses run while requests are in flight.
  int hit_requests [8];

  task automatic run_workload();
    int first_half;

    // misses
    u_memory.latency_min = 4;
    u_memory.latency_max = 30;
    u_memory.valid_percent = 85;
    u_memory.ready_percent = 80;
    res_ready_percent = 70;
    request_gap_percent = 20;
    first_half = case_request_count / 2;
    for (int i = 0; i < first_half; i++) begin
      enqueue_case(i);
    end
    access_while_busy();

    // idle, then single requests of the own volume between idle stretches, one of them empty
    res_ready_percent = 100;
    wait_cycles(300);
    for (int brick = 0; brick <= OWN_EMPTY_BRICK; brick++) begin
      enqueue_own(brick);
      wait_quiet();
      wait_cycles(40);
    end

    // hits, with the result port stalled in episodes long enough to fill the result buffer
    for (int i = 0; i < 8; i++) begin
      hit_requests[i] = (i * 37) % first_half;
      enqueue_case(hit_requests[i]);
      wait_quiet();
    end
    request_gap_percent = 0;
    for (int i = 0; i < 640; i++) begin
      enqueue_case(hit_requests[i % 8]);
    end
    for (int episode = 0; episode < 8; episode++) begin
      wait_cycles(24);
      res_hold = 1'b1;
      wait_cycles(30);
      res_hold = 1'b0;
    end
    access_while_busy();

    // fills with hits flowing
    res_ready_percent = 90;
    for (int i = 0; i < 12; i++) begin
      enqueue_case(first_half + i);
      for (int j = 0; j < 48; j++) begin
        enqueue_case(hit_requests[j % 8]);
      end
    end
    access_while_busy();

    // invalidate under traffic
    request_gap_percent = 30;
    for (int i = first_half + 12; i < case_request_count && i < first_half + 140; i++) begin
      enqueue_case(i);
    end
    wait_cycles(150);
    invalidate();
    access_while_busy();
    wait_cycles(100);

    tex_activity_pkg::window = 1'b0;
  endtask

  // COUNTER CARRIES
  // Each round clears the counters, deposits a value just below a carry into every counter, runs a
  // fixed sequence on the own volume and reads every counter through AXI4-Lite. The deposit leaves
  // the low half at FFFE, so the registered all-ones flag of the low half is set by the design itself.
  string       counter_name [8] = '{"REQUESTS", "HITS", "MISSES", "WALKS", "WALK_CACHE_HITS", "BRICKS_FILLED", "REISSUES", "RESULTS"};
  logic [31:0] round_step [8] = '{32'd8, 32'd4, 32'd4, 32'd4, 32'd3, 32'd4, 32'd4, 32'd8};
  int          counter_reads = 0;
  int          counter_failures = 0;

  task automatic counter_round(input string what, input logic [31:0] preset);
    logic [31:0] data;
    longint      requests_before;
    longint      results_before;
    longint      lines_before;
    longint      bricks_requested_before;

    wait_quiet();
    invalidate();
    write_register(CONTROL, 32'h5);
    wait_cycles(4);
    @(negedge clk);
    if (dut.u_registers.lower_full_q != '0) begin
      fail($sformatf("round %s: low-half flags %b set after COUNTER_CLEAR", what, dut.u_registers.lower_full_q));
    end
    // The deposit is a nonblocking write between clock edges, because Verilator rejects blocking and
    // nonblocking writes to one variable, and the counter's own process writes it nonblocking.
    for (int k = 0; k < 8; k++) begin
      dut.u_registers.counter_q[k] <= preset;
    end
    for (int k = 0; k < 8; k++) begin
      read_register(COUNTER_BASE + 12'(4 * k), data);
      counter_reads++;
      if (data != preset) begin
        counter_failures++;
        $display("counter %s round %s: deposit %h reads %h FAIL", counter_name[k], what, preset, data);
      end
    end

    requests_before = requests_accepted;
    results_before = results_received;
    lines_before = u_memory.line_requests;
    bricks_requested_before = u_memory.brick_requests;
    for (int pass = 0; pass < 2; pass++) begin
      for (int brick = 0; brick < 4; brick++) begin
        enqueue_own(brick);
        wait_quiet();
      end
    end
    if (requests_accepted - requests_before != 8 || results_received - results_before != 8
        || u_memory.line_requests - lines_before != 1 || u_memory.brick_requests - bricks_requested_before != 4) begin
      fail($sformatf("round %s: sequence gave %0d requests, %0d results, %0d directory lines and %0d bricks, planned 8, 8, 1 and 4",
                     what, requests_accepted - requests_before, results_received - results_before,
                     u_memory.line_requests - lines_before, u_memory.brick_requests - bricks_requested_before));
    end

    for (int k = 0; k < 8; k++) begin
      read_register(COUNTER_BASE + 12'(4 * k), data);
      counter_reads++;
      if (data != preset + round_step[k]) begin
        counter_failures++;
        $display("counter %s round %s: preset %h read %h expected %h FAIL", counter_name[k], what, preset, data, preset + round_step[k]);
      end else begin
        $display("counter %s round %s: preset %h read %h ok", counter_name[k], what, preset, data);
      end
    end
  endtask

  // REPORT
  int     gate_failures = 0;
  longint reported_mismatches [tex_activity_pkg::GATES_MAX];
  bit     gate_failed [tex_activity_pkg::GATES_MAX];

  task automatic report_gates();
    string  problem;
    real    fraction;
    longint total_opens;
    longint total_cycles;

    total_opens = 0;
    total_cycles = 0;
    for (int g = 0; g < tex_activity_pkg::gates; g++) begin
      problem = "";
      if (tex_activity_pkg::gate_rules[g] == 0) begin
        problem = "no rule";
      end else if (tex_activity_pkg::gate_rules[g] > 1) begin
        problem = $sformatf("%0d rules", tex_activity_pkg::gate_rules[g]);
      end else if (tex_activity_pkg::checked_cycles[g] == 0) begin
        problem = "never checked";
      end else if (tex_activity_pkg::mismatches[g] != 0) begin
        problem = $sformatf("%0d cycles against its rule", tex_activity_pkg::mismatches[g]);
      end else if (tex_activity_pkg::rule_opens[g] == 0) begin
        problem = "rule never opens it on the workload";
      end else if (tex_activity_pkg::rule_closes[g] == 0) begin
        problem = "rule never closes it on the workload";
      end
      fraction = tex_activity_pkg::window_cycles[g] == 0 ? 0.0 : real'(tex_activity_pkg::window_opens[g]) / real'(tex_activity_pkg::window_cycles[g]);
      reported_mismatches[g] = tex_activity_pkg::mismatches[g];
      total_opens += tex_activity_pkg::window_opens[g];
      total_cycles += tex_activity_pkg::window_cycles[g];
      $display("gate %-42s open %6.4f (%0d of %0d cycles) %s", tex_activity_pkg::gate_name[g], fraction, tex_activity_pkg::window_opens[g],
               tex_activity_pkg::window_cycles[g], problem == "" ? "ok" : {"FAIL ", problem});
      if (problem != "") begin
        gate_failures++;
        gate_failed[g] = 1'b1;
      end
    end
    $display("gates: %0d registered, %0d against their rule, mean open %6.4f", tex_activity_pkg::gates, gate_failures,
             total_cycles == 0 ? 0.0 : real'(total_opens) / real'(total_cycles));
  endtask

  // WATCHDOG
  initial begin
    longint limit;

    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 400000;
    end
    forever begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", limit));
      end
    end
  end

  // SEQUENCE
  initial begin
    int     seed;
    longint checks_start;
    string  missing;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", case_path)) begin
      fail("no +case=DIRECTORY given");
    end
    load_case(case_path);
    place_own_volume();

    // both resets, with every gate judged from the cycle the reset leaves are asserted
    repeat (6) @(posedge clk);
    tex_activity_pkg::checking = 1'b1;
    checks_start = cycle;
    repeat (8) @(posedge clk);
    while (!axi_clk) begin
      @(posedge clk);
    end
    #(DRIVE_NS);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    u_memory.active = 1'b1;
    tex_activity_pkg::window = 1'b1;
    bricks_before = u_memory.bricks_sent;
    axi_before = axi_accesses;
    configure();

    run_workload();
    report_gates();
    $display("workload: %0d cycles, %0d hits, %0d misses, %0d bricks filled from memory, %0d idle cycles, %0d AXI4-Lite accesses",
             workload_cycles, workload_hits, workload_misses, u_memory.bricks_sent - bricks_before, workload_idle,
             axi_accesses - axi_before);
    missing = "";
    if (workload_hits == 0) missing = {missing, " hits"};
    if (workload_misses == 0) missing = {missing, " misses"};
    if (u_memory.bricks_sent == bricks_before) missing = {missing, " fills"};
    if (workload_idle == 0) missing = {missing, " idle cycles"};
    if (axi_accesses == axi_before) missing = {missing, " register accesses"};

    counter_round("bit 15 into 16", 32'h0000_FFFE);
    counter_round("bit 16 into 17", 32'h0001_FFFE);
    counter_round("wrap at 2^32", 32'hFFFF_FFFE);
    wait_quiet();

    // Gates stay under check through the counter rounds.
    for (int g = 0; g < tex_activity_pkg::gates; g++) begin
      if (tex_activity_pkg::mismatches[g] != reported_mismatches[g]) begin
        gate_failures += int'(!gate_failed[g]);
        $display("gate %s: %0d cycles against its rule in the counter rounds FAIL", tex_activity_pkg::gate_name[g],
                 tex_activity_pkg::mismatches[g] - reported_mismatches[g]);
      end
    end
    $display("counters: %0d reads in 3 rounds, %0d wrong", counter_reads, counter_failures);
    $display("checked %0d cycles, %0d requests, %0d results", cycle - checks_start, requests_accepted, results_received);

    if (missing != "") begin
      $display("ACTIVITY FAIL the workload has no%s", missing);
    end else if (gate_failures != 0 || counter_failures != 0 || tex_activity_pkg::gates == 0) begin
      $display("ACTIVITY FAIL %0d of %0d gates, %0d of %0d counter reads", gate_failures, tex_activity_pkg::gates, counter_failures, counter_reads);
    end else begin
      $display("ACTIVITY PASS %0d gates, %0d counter reads", tex_activity_pkg::gates, counter_reads);
    end
    $finish;
  end

endmodule
