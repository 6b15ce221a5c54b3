`timescale 1ns/1ps

module taipan_tex_tb;

  localparam int          CASE_REQUESTS = 65536;
  localparam int          CASE_WRITES = 4096;
  localparam int          HIT_LATENCY_LIMIT = 22;
  localparam int          RESULT_CREDITS = 22;
  localparam int          REPLAY_ENTRIES = 128;
  localparam int          CORE_RESET_CYCLES = 8;
  localparam int          AXI_RESET_CYCLES = 4;
  localparam int          RESPONSE_OKAY = 0;
  localparam int          RESPONSE_SLVERR = 2;
  localparam int          RESPONSE_DROPPED = -1;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] PRESENT = 32'h8000_0000;
  localparam logic [11:0] CONTROL = 12'h200;
  localparam logic [11:0] STATUS = 12'h204;
  localparam logic [11:0] INFO = 12'h208;
  localparam logic [11:0] COUNTER_BASE = 12'h300;
  localparam logic [1:0]  TAG_FREE = 2'd0;
  localparam logic [1:0]  TAG_OUT = 2'd1;
  localparam logic [1:0]  TAG_LOST = 2'd2;

  // event counter order, as in the address map
  localparam int REQUESTS = 0;
  localparam int HITS = 1;
  localparam int MISSES = 2;
  localparam int WALKS = 3;
  localparam int WALK_CACHE_HITS = 4;
  localparam int BRICKS_FILLED = 5;
  localparam int REISSUES = 6;
  localparam int RESULTS = 7;

  // CLOCKS AND RESETS
  real    period_ns = 0.943;
  longint axi_edge_ps = -1;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle = 0;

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
  logic [2:0]   axil_awprot = '0;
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
  logic [2:0]   axil_arprot = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .axil_awprot  (axil_awprot),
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
    .axil_arprot  (axil_arprot),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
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

  // HANDSHAKE RULES
  tex_bench_hold_check #(.WIDTH(48), .NAME("res")) u_res_hold (
    .clk          (clk),
    .release_hold (!checks_on || !rst_n),
    .valid        (res_valid),
    .ready        (res_ready),
    .data         (res_data)
  );

  // Only both resets together may drop a memory request.
  tex_bench_hold_check #(.WIDTH(64), .NAME("mem")) u_mem_hold (
    .clk          (clk),
    .release_hold (!checks_on || (!rst_n && !axi_rst_n)),
    .valid        (mem_valid),
    .ready        (mem_ready),
    .data         (mem_data)
  );

  tex_bench_hold_check #(.WIDTH(2), .NAME("axil_b")) u_b_hold (
    .clk          (axi_clk),
    .release_hold (!checks_on || !axi_rst_n),
    .valid        (axil_bvalid),
    .ready        (axil_bready),
    .data         (axil_bresp)
  );

  tex_bench_hold_check #(.WIDTH(34), .NAME("axil_r")) u_r_hold (
    .clk          (axi_clk),
    .release_hold (!checks_on || !axi_rst_n),
    .valid        (axil_rvalid),
    .ready        (axil_rready),
    .data         ({axil_rresp, axil_rdata})
  );

  // FAILURE AND PASS
  bit checks_on = 1'b0;                 // outputs are judged once the first reset has acted

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Tasks change inputs a little after an edge. Verilator applies a task's nonblocking writes
  // before the clocked blocks of that edge run, so a write on the edge itself would be seen one cycle early.
  localparam realtime DRIVE_NS = 0.05;
  localparam longint  DRIVE_PS = 50;

  // CLOCK GENERATION
  // axi_clk toggles on every clk rising edge, so its rising edges fall on every other one.
  initial begin
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      if (axi_clk) begin
        axi_edge_ps = now_ps();
      end
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CASE FILES
  string        case_root = "tests/cases";
  string        case_name = "";
  logic [31:0]  case_meta [4];
  logic [43:0]  case_write [CASE_WRITES];
  logic [127:0] case_request [CASE_REQUESTS];
  logic [31:0]  case_expect [CASE_REQUESTS];
  int           case_write_count = 0;
  int           case_request_count = 0;

  function automatic int count_entries(input string path);
    int    file;
    int    count;
    string line;

    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "@" && line.substr(0, 0) != "\n") begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  function automatic bit file_exists(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string path;
    int    entries;

    path = {case_root, "/", name, "/"};
    foreach (case_meta[i]) begin
      case_meta[i] = '0;
    end
    if (count_entries({path, "meta.hex"}) != 4) begin
      fail($sformatf("case file %smeta.hex is missing or does not hold 4 words", path));
    end
    $readmemh({path, "meta.hex"}, case_meta);
    case_write_count = int'(case_meta[0]);
    case_request_count = int'(case_meta[1]);
    if (case_write_count < 1 || case_write_count > CASE_WRITES || case_request_count < 1 || case_request_count > CASE_REQUESTS) begin
      fail($sformatf("case %s gives %0d register writes and %0d requests", name, case_write_count, case_request_count));
    end
    entries = count_entries({path, "regs.hex"});
    if (entries != case_write_count) begin
      fail($sformatf("case %s: regs.hex holds %0d entries, meta.hex says %0d", name, entries, case_write_count));
    end
    entries = count_entries({path, "req.hex"});
    if (entries != case_request_count) begin
      fail($sformatf("case %s: req.hex holds %0d entries, meta.hex says %0d", name, entries, case_request_count));
    end
    entries = count_entries({path, "expect.hex"});
    if (entries != case_request_count) begin
      fail($sformatf("case %s: expect.hex holds %0d entries, meta.hex says %0d", name, entries, case_request_count));
    end
    if (!file_exists({path, "mem.hex"})) begin
      fail($sformatf("case %s: mem.hex is missing or empty", name));
    end
    $readmemh({path, "regs.hex"}, case_write, 0, case_write_count - 1);
    $readmemh({path, "req.hex"}, case_request, 0, case_request_count - 1);
    $readmemh({path, "expect.hex"}, case_expect, 0, case_request_count - 1);
    u_memory.load({path, "mem.hex"});
    case_name = name;
    $display("case %s: %0d register writes, %0d requests", name, case_write_count, case_request_count);
  endtask

  // DESCRIPTOR SHADOW
  logic [31:0] descriptor_word [128];
  bit          shadow_enable = 1'b0;

  function automatic logic [31:0] descriptor_mask(input int offset);
    case (offset)
      0, 1, 2: return 32'h0000_07FF;
      3:       return 32'h0000_0001;
      4:       return 32'hFFFF_FFF0;
      5:       return 32'h0000_00FF;
      default: return 32'hFFFF_FFFC;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic bit register_mapped(input logic [11:0] address);
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    return word < 12'h200 || word == CONTROL || word == STATUS || word == INFO || (word >= 12'h300 && word <= 12'h31C);
  endfunction

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int          word;
    logic [31:0] merged;

    word = int'(address[11:2]);
    if (word < 128) begin
      merged = (descriptor_word[word] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
      descriptor_word[word] = merged & descriptor_mask(word % 8);
    end else if ({address[11:2], 2'b00} == CONTROL && strobe[0]) begin
      shadow_enable = data[0];
    end
  endtask

  task automatic shadow_reset();
    foreach (descriptor_word[i]) begin
      descriptor_word[i] = '0;
    end
    shadow_enable = 1'b0;
  endtask

  function automatic logic [10:0] volume_size(input int volume, input int axis);
    return descriptor_word[8 * volume + axis][10:0];
  endfunction

  function automatic bit volume_usable(input int volume);
    return descriptor_word[8 * volume + 3][0] && volume_size(volume, 0) != 0 && volume_size(volume, 1) != 0 && volume_size(volume, 2) != 0;
  endfunction

  // REQUEST ARITHMETIC
  function automatic bit coordinate_nan(input logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] != 0;
  endfunction

  function automatic longint coordinate_fraction(input logic [31:0] bits);
    int shift;

    if (bits[31] || bits[30:23] == 0) begin
      return 0;
    end
    if (bits[30:23] >= 127) begin
      return longint'(1) << 24;
    end
    shift = 126 - int'(bits[30:23]);
    if (shift >= 24) begin
      return 0;
    end
    return longint'({1'b1, bits[22:0]}) >> shift;
  endfunction

  function automatic bit request_nan(input logic [127:0] data);
    return coordinate_nan(data[31:0]) || coordinate_nan(data[63:32]) || coordinate_nan(data[95:64]) || !volume_usable(int'(data[99:96]));
  endfunction

  // brick key {volume, z, y, x}, 31 bits
  function automatic logic [30:0] request_brick(input logic [127:0] data);
    int          volume;
    logic [8:0]  brick [3];
    longint      position;

    volume = int'(data[99:96]);
    for (int axis = 0; axis < 3; axis++) begin
      position = (coordinate_fraction(data[32 * axis +: 32]) * (longint'(volume_size(volume, axis)) - 1)) >> 16;
      brick[axis] = 9'((position >> 8) / 7);
    end
    return {data[99:96], brick[2], brick[1], brick[0]};
  endfunction

  function automatic logic [39:0] directory_address(input logic [30:0] key);
    int          volume;
    logic [39:0] base;
    logic [63:0] address;

    volume = int'(key[30:27]);
    base = {descriptor_word[8 * volume + 5][7:0], descriptor_word[8 * volume + 4][31:4], 4'b0000};
    address = 64'(base) + 64'(key[26:18]) * 64'(descriptor_word[8 * volume + 7]) + 64'(key[17:9]) * 64'(descriptor_word[8 * volume + 6]) + 64'(4 * key[8:0]);
    return address[39:0];
  endfunction

  function automatic logic [31:0] directory_entry(input logic [30:0] key);
    logic [39:0]  address;
    logic [127:0] line;

    address = directory_address(key);
    if (address >= 40'h40_0000) begin
      return '0;
    end
    line = u_memory.image[address[21:4]];
    return line[32 * address[3:2] +: 32];
  endfunction

  task automatic set_directory_entry(input logic [30:0] key, input logic [31:0] entry);
    logic [39:0] address;

    address = directory_address(key);
    u_memory.image[address[21:4]][32 * address[3:2] +: 32] = entry;
  endtask

  // BRICKS OF THE LOADED CASE
  int brick_present_first [$];          // first request of each distinct present brick

  task automatic index_bricks();
    int          seen [logic [30:0]];
    logic [30:0] key;

    brick_present_first.delete();
    for (int i = 0; i < case_request_count; i++) begin
      if (!request_nan(case_request[i])) begin
        key = request_brick(case_request[i]);
        if (!seen.exists(key)) begin
          seen[key] = i;
          if ((directory_entry(key) & PRESENT) != 0) begin
            brick_present_first.push_back(i);
          end
        end
      end
    end
  endtask

  function automatic bit same_brick(input int first, input int second);
    return !request_nan(case_request[first]) && !request_nan(case_request[second]) && request_brick(case_request[first]) == request_brick(case_request[second]);
  endfunction

  // TAG TABLE
  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  expected;
    logic [31:0]  alternative;
    logic         has_alternative;
    logic         timed;
    logic [31:0]  index;
  } request_t;

  request_t     request_queue [$];
  logic [1:0]   tag_state [65536];
  logic [31:0]  tag_expected [65536];
  logic [31:0]  tag_alternative [65536];
  bit           tag_has_alternative [65536];
  bit           tag_timed [65536];
  longint       tag_cycle [65536];
  logic [31:0]  tag_index [65536];
  logic [15:0]  next_tag = '0;
  logic [15:0]  presented_tag = '0;
  request_t     presented;
  int           outstanding = 0;
  int           request_gap_percent = 0;
  longint       requests_accepted = 0;
  longint       nan_accepted = 0;
  longint       results_received = 0;
  longint       admission_stalls = 0;
  longint       last_progress = 0;
  longint       last_res_ready_low = -1;
  int           worst_hit_latency = 0;
  longint       timed_results = 0;
  int           res_ready_percent = 100;
  bit           res_ready_low = 1'b0;
  bit           window_open = 1'b0;
  longint       window_cycles = 0;
  longint       window_results = 0;
  longint       window_stalls = 0;

  initial begin
    for (int i = 0; i < 65536; i++) begin
      tag_state[i] = TAG_FREE;
    end
    shadow_reset();
  end

  // Only requests that look up a brick are timed.
  function automatic request_t case_item(input int index, input bit timed);
    request_t item;

    item.data = case_request[index];
    item.expected = case_expect[index];
    item.alternative = '0;
    item.has_alternative = 1'b0;
    item.timed = timed && !request_nan(case_request[index]);
    item.index = 32'(index);
    return item;
  endfunction

  task automatic enqueue(input int index, input bit timed = 1'b0);
    request_queue.push_back(case_item(index, timed));
  endtask

  task automatic enqueue_expecting(input int index, input logic [31:0] expected);
    request_t item;

    item = case_item(index, 1'b0);
    item.expected = expected;
    request_queue.push_back(item);
  endtask

  task automatic enqueue_case();
    for (int i = 0; i < case_request_count; i++) begin
      enqueue(i);
    end
  endtask

  // REQUEST DRIVER
  always @(posedge clk) begin
    logic [127:0] data;

    if (req_valid && req_ready) begin
      tag_state[presented_tag] = TAG_OUT;
      tag_expected[presented_tag] = presented.expected;
      tag_alternative[presented_tag] = presented.alternative;
      tag_has_alternative[presented_tag] = presented.has_alternative;
      tag_timed[presented_tag] = presented.timed;
      tag_cycle[presented_tag] = cycle;
      tag_index[presented_tag] = presented.index;
      outstanding++;
      requests_accepted++;
      if (request_nan(req_data)) begin
        nan_accepted++;
      end
      last_progress = cycle;
    end
    if (req_valid && !req_ready) begin
      admission_stalls++;
    end else if (request_queue.size() > 0 && !chance(request_gap_percent)) begin
      presented = request_queue.pop_front();
      if (tag_state[next_tag] == TAG_OUT) begin
        fail($sformatf("tag %0d is still outstanding when it comes round again", next_tag));
      end
      data = presented.data;
      data[115:100] = next_tag;
      presented_tag = next_tag;
      next_tag = next_tag + 1'b1;
      req_valid <= 1'b1;
      req_data <= data;
    end else begin
      req_valid <= 1'b0;
    end
  end

  // RESULT CHECKER
  always @(posedge clk) begin
    logic [15:0] tag;
    int          latency;

    if (!res_ready) begin
      last_res_ready_low = cycle;
    end
    if (checks_on && res_valid && res_ready) begin
      tag = res_data[47:32];
      last_progress = cycle;
      if (tag_state[tag] == TAG_LOST) begin
        fail($sformatf("result for tag %0d (case %s request %0d), which a core reset removed", tag, case_name, tag_index[tag]));
      end
      if (tag_state[tag] != TAG_OUT) begin
        fail($sformatf("result for tag %0d, which is not outstanding (returned twice or never sent), sample %h", tag, res_data[31:0]));
      end
      if (res_data[31:0] != tag_expected[tag] && !(tag_has_alternative[tag] && res_data[31:0] == tag_alternative[tag])) begin
        fail($sformatf("tag %0d (case %s request %0d, data %h) returned %h, expected %h", tag, case_name, tag_index[tag],
                       case_request[tag_index[tag]], res_data[31:0], tag_expected[tag]));
      end
      if (tag_timed[tag] && last_res_ready_low < tag_cycle[tag]) begin
        latency = int'(cycle - tag_cycle[tag]);
        timed_results++;
        if (latency > worst_hit_latency) begin
          worst_hit_latency = latency;
        end
        if (latency > HIT_LATENCY_LIMIT) begin
          fail($sformatf("hit with tag %0d (case %s request %0d) took %0d cycles with res_ready high", tag, case_name, tag_index[tag], latency));
        end
      end
      tag_state[tag] = TAG_FREE;
      outstanding--;
      results_received++;
    end
  end

  always @(posedge clk) begin
    res_ready <= !res_ready_low && chance(res_ready_percent);
  end

  // throughput window, counted in one process so that its figures agree
  always @(posedge clk) begin
    if (window_open) begin
      window_cycles++;
      window_results += longint'(res_valid && res_ready);
      window_stalls += longint'(req_valid && !req_ready);
    end
  end

  // PORTS UNDER RESET
  int  core_reset_edges = 0;
  int  both_reset_edges = 0;
  int  axi_reset_edges = 0;
  bit  enable_possible = 1'b0;          // CONTROL.ENABLE may be 1
  int  resets_met_ready = 0;            // core resets whose first edge found req_ready high

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    both_reset_edges <= (rst_n || axi_rst_n) ? 0 : both_reset_edges + 1;

    // req_ready is a register, so only the edge that first samples rst_n low may still see it high
    if (!rst_n && core_reset_edges == 0 && req_ready) begin
      resets_met_ready++;
    end
    if (core_reset_edges >= 1 && req_ready) begin
      fail($sformatf("req_ready high at edge %0d of a core reset", core_reset_edges + 1));
    end
    if (core_reset_edges >= CORE_RESET_CYCLES - 1) begin
      if (req_ready || res_valid) begin
        fail($sformatf("req_ready %b res_valid %b after %0d cycles of core reset", req_ready, res_valid, core_reset_edges + 1));
      end
      if (axil_awready || axil_arready) begin
        fail($sformatf("axil_awready %b axil_arready %b after %0d cycles of core reset", axil_awready, axil_arready, core_reset_edges + 1));
      end
    end
    if (both_reset_edges >= CORE_RESET_CYCLES - 1 && (mem_valid || fill_ready)) begin
      fail($sformatf("mem_valid %b fill_ready %b after %0d cycles of both resets", mem_valid, fill_ready, both_reset_edges + 1));
    end
    if (checks_on && req_ready && !enable_possible) begin
      fail("req_ready high while CONTROL.ENABLE is 0");
    end
    if (fill_valid && fill_ready) begin
      last_progress = cycle;
    end
  end

  always @(posedge axi_clk) begin
    axi_reset_edges <= axi_rst_n ? 0 : axi_reset_edges + 1;
    if (axi_reset_edges >= AXI_RESET_CYCLES - 1 && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)) begin
      fail($sformatf("AXI4-Lite outputs aw %b w %b b %b ar %b r %b after %0d cycles of axi_rst_n", axil_awready, axil_wready,
                     axil_bvalid, axil_arready, axil_rvalid, axi_reset_edges + 1));
    end
  end

  // AXI4-LITE RESPONSES
  longint aw_transfers = 0;
  longint w_transfers = 0;
  longint b_transfers = 0;
  longint ar_transfers = 0;
  longint r_transfers = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n || !checks_on) begin
      aw_transfers <= 0;
      w_transfers <= 0;
      b_transfers <= 0;
      ar_transfers <= 0;
      r_transfers <= 0;
    end else begin
      if (axil_bvalid && (aw_transfers <= b_transfers || w_transfers <= b_transfers)) begin
        fail("axil_bvalid without a write waiting for its response");
      end
      if (axil_rvalid && ar_transfers <= r_transfers) begin
        fail("axil_rvalid without a read waiting for its data");
      end
      aw_transfers <= aw_transfers + (axil_awvalid && axil_awready);
      w_transfers <= w_transfers + (axil_wvalid && axil_wready);
      b_transfers <= b_transfers + (axil_bvalid && axil_bready);
      ar_transfers <= ar_transfers + (axil_arvalid && axil_arready);
      r_transfers <= r_transfers + (axil_rvalid && axil_rready);
      if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)) begin
        last_progress = cycle;
      end
    end
  end

  // AXI4-LITE MASTER
  int  axi_ready_percent = 100;
  int  axi_skew = 0;
  bit  axi_busy = 1'b0;
  int  address_wait = 0;                // edges from the first AW cycle to its transfer

  // An access starts at the drive point of the current axi_clk cycle when called there, else of the next one.
  task automatic axi_drive_point();
    if (now_ps() == axi_edge_ps) begin
      #(DRIVE_NS);
    end else if (now_ps() != axi_edge_ps + DRIVE_PS) begin
      @(posedge axi_clk);
      #(DRIVE_NS);
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output int response);
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    int edges;

    if (axi_busy) begin
      fail("testbench started two AXI4-Lite accesses at once");
    end
    axi_busy = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    address_delay = $urandom_range(axi_skew, 0);
    data_delay = $urandom_range(axi_skew, 0);
    address_wait = 0;
    response = RESPONSE_DROPPED;
    axi_drive_point();
    if (address == CONTROL && strobe[0] && data[0]) begin
      enable_possible = 1'b1;
    end
    axil_awaddr = address;
    axil_awprot = 3'($urandom);
    axil_wdata = data;
    axil_wstrb = strobe;
    for (edges = 0; edges < 4000; edges++) begin
      axil_awvalid = !address_done && address_delay == 0;
      axil_wvalid = !data_done && data_delay == 0;
      axil_bready = address_done && data_done && chance(axi_ready_percent);
      if (address_delay > 0) begin
        address_delay--;
      end
      if (data_delay > 0) begin
        data_delay--;
      end
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        break;
      end
      if (axil_awvalid) begin
        address_wait++;
      end
      if (axil_awvalid && axil_awready) begin
        address_done = 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        data_done = 1'b1;
      end
      if (axil_bvalid && axil_bready) begin
        response = int'(axil_bresp);
        break;
      end
      #(DRIVE_NS);
    end
    if (edges >= 4000) begin
      fail($sformatf("AXI4-Lite write to %h got no response in 4000 cycles", address));
    end
    if (response == RESPONSE_OKAY) begin
      shadow_write(address, data, strobe);
    end
    if (address == CONTROL && strobe[0] && !data[0] && response == RESPONSE_OKAY) begin
      enable_possible = 1'b0;
    end
    #(DRIVE_NS);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output int response);
    bit address_done;
    int edges;

    if (axi_busy) begin
      fail("testbench started two AXI4-Lite accesses at once");
    end
    axi_busy = 1'b1;
    address_done = 1'b0;
    address_wait = 0;
    response = RESPONSE_DROPPED;
    data = '0;
    axi_drive_point();
    axil_araddr = address;
    axil_arprot = 3'($urandom);
    for (edges = 0; edges < 4000; edges++) begin
      axil_arvalid = !address_done;
      axil_rready = chance(axi_ready_percent);
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        break;
      end
      if (axil_arvalid) begin
        address_wait++;
      end
      if (axil_arvalid && axil_arready) begin
        address_done = 1'b1;
      end
      if (axil_rvalid && axil_rready) begin
        response = int'(axil_rresp);
        data = axil_rdata;
        break;
      end
      #(DRIVE_NS);
    end
    if (edges >= 4000) begin
      fail($sformatf("AXI4-Lite read of %h got no data in 4000 cycles", address));
    end
    #(DRIVE_NS);
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int response;

    axil_write(address, data, strobe, response);
    if (response != (register_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR)) begin
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;

    axil_read(address, data, response);
    if (response != (register_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR)) begin
      fail($sformatf("read of %h answered %0d", address, response));
    end
    if (response == RESPONSE_SLVERR && data != 0) begin
      fail($sformatf("read of unmapped %h returned %h with SLVERR", address, data));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;

    read_register(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // CONFIGURATION
  // After a core reset the first write starts in the first axi_clk cycle.
  task automatic configure(input bit after_reset = 1'b0);
    int response;

    for (int i = 0; i < case_write_count; i++) begin
      axil_write(case_write[i][43:32], case_write[i][31:0], 4'hF, response);
      if (response != RESPONSE_OKAY) begin
        fail($sformatf("case %s register write %0d to %h answered %0d", case_name, i, case_write[i][43:32], response));
      end
      if (after_reset && i == 0 && address_wait > 5) begin
        fail($sformatf("first register write after reset waited %0d axi_clk cycles for axil_awready", address_wait));
      end
    end
  endtask

  task automatic check_descriptors(input string what);
    logic [31:0] data;

    for (int word = 0; word < 128; word++) begin
      read_register(12'(4 * word), data);
      if (data != descriptor_word[word]) begin
        fail($sformatf("%s: descriptor register %h reads %h, expected %h", what, 4 * word, data, descriptor_word[word]));
      end
    end
  endtask

  function automatic int spare_volume();
    for (int volume = 15; volume >= 0; volume--) begin
      bit unused;

      unused = 1'b1;
      for (int word = 0; word < 8; word++) begin
        if (descriptor_word[8 * volume + word] != 0) begin
          unused = 1'b0;
        end
      end
      if (unused) begin
        return volume;
      end
    end
    return -1;
  endfunction

  // RESETS
  task automatic lose_outstanding();
    for (int i = 0; i < 65536; i++) begin
      if (tag_state[i] == TAG_OUT) begin
        tag_state[i] = TAG_LOST;
      end
    end
    outstanding = 0;
  endtask

  // Both resets start on an axi_clk edge. A core reset alone starts on the next clk edge.
  task automatic pulse_reset(input bit core, input bit axi, input int core_cycles);
    if (axi) begin
      @(posedge axi_clk);
    end else begin
      @(posedge clk);
    end
    #(DRIVE_NS);
    if (core) begin
      rst_n = 1'b0;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
    end
    repeat (core_cycles) @(posedge clk);
    if (axi) begin
      while (!axi_clk) begin
        @(posedge clk);
      end
    end
    #(DRIVE_NS);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checks_on = 1'b1;
    u_memory.active = 1'b1;
    if (core) begin
      lose_outstanding();
      shadow_reset();
      enable_possible = axi_busy && axil_awaddr == CONTROL && axil_wdata[0] && !axi;
      take_snapshot();
    end
  endtask

  task automatic reset_both(input int cycles = CORE_RESET_CYCLES);
    pulse_reset(1'b1, 1'b1, cycles);
  endtask

  // COUNTERS
  longint snapshot_requests = 0;
  longint snapshot_nan = 0;
  longint snapshot_results = 0;
  longint snapshot_lines = 0;
  longint snapshot_bricks = 0;

  task automatic take_snapshot();
    snapshot_requests = requests_accepted;
    snapshot_nan = nan_accepted;
    snapshot_results = results_received;
    snapshot_lines = u_memory.line_requests;
    snapshot_bricks = u_memory.brick_requests;
  endtask

  task automatic read_counters(output logic [31:0] counter [8]);
    for (int i = 0; i < 8; i++) begin
      read_register(COUNTER_BASE + 12'(4 * i), counter[i]);
    end
  endtask

  task automatic clear_counters();
    int response;

    wait_quiet();
    axil_write(CONTROL, {29'd0, 1'b1, 1'b0, shadow_enable}, 4'hF, response);
    if (response != RESPONSE_OKAY) begin
      fail("COUNTER_CLEAR write failed");
    end
    take_snapshot();
    for (int i = 0; i < 8; i++) begin
      expect_register(COUNTER_BASE + 12'(4 * i), 32'd0, "counter after COUNTER_CLEAR");
    end
  endtask

  // Counters against the testbench's own record, since the last clear or core reset, with the slice idle.
  task automatic check_counters(input string what, output logic [31:0] counter [8]);
    logic [31:0] lines;
    logic [31:0] bricks;
    logic [31:0] status;
    logic [31:0] info;

    read_counters(counter);
    lines = 32'(u_memory.line_requests - snapshot_lines);
    bricks = 32'(u_memory.brick_requests - snapshot_bricks);
    if (counter[REQUESTS] != 32'(requests_accepted - snapshot_requests) || counter[RESULTS] != 32'(results_received - snapshot_results)) begin
      fail($sformatf("%s: REQUESTS %0d RESULTS %0d, testbench saw %0d and %0d", what, counter[REQUESTS], counter[RESULTS],
                     requests_accepted - snapshot_requests, results_received - snapshot_results));
    end
    if (counter[HITS] + counter[MISSES] + 32'(nan_accepted - snapshot_nan) != counter[REQUESTS]) begin
      fail($sformatf("%s: HITS %0d + MISSES %0d + %0d NaN requests is not REQUESTS %0d", what, counter[HITS], counter[MISSES],
                     nan_accepted - snapshot_nan, counter[REQUESTS]));
    end
    if (counter[REISSUES] != counter[MISSES]) begin
      fail($sformatf("%s: REISSUES %0d is not MISSES %0d with the replay queue empty", what, counter[REISSUES], counter[MISSES]));
    end
    if (counter[BRICKS_FILLED] != bricks) begin
      fail($sformatf("%s: BRICKS_FILLED %0d, memory served %0d bricks", what, counter[BRICKS_FILLED], bricks));
    end
    if (counter[WALKS] != counter[WALK_CACHE_HITS] + lines) begin
      fail($sformatf("%s: WALKS %0d is not WALK_CACHE_HITS %0d + %0d directory lines fetched", what, counter[WALKS],
                     counter[WALK_CACHE_HITS], lines));
    end
    if (counter[WALKS] < bricks) begin
      fail($sformatf("%s: WALKS %0d below %0d bricks fetched", what, counter[WALKS], bricks));
    end
    read_register(STATUS, status);
    if (status != 0) begin
      fail($sformatf("%s: STATUS %h with the slice idle", what, status));
    end
    read_register(INFO, info);
    if (info[31:6] != 0 || info[5:0] < 24 || info[5:0] > 32) begin
      fail($sformatf("%s: INFO %h", what, info));
    end
    expect_register(CONTROL, {31'd0, shadow_enable}, what);
    $display("%s: requests %0d hits %0d misses %0d walks %0d walk-cache hits %0d bricks %0d reissues %0d results %0d", what,
             counter[REQUESTS], counter[HITS], counter[MISSES], counter[WALKS], counter[WALK_CACHE_HITS], counter[BRICKS_FILLED],
             counter[REISSUES], counter[RESULTS]);
  endtask

  // WAITING
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit slice_quiet();
    return request_queue.size() == 0 && !req_valid && outstanding == 0 && u_memory.owed == 0 && !mem_valid;
  endfunction

  task automatic wait_quiet(input int limit = 200000);
    int calm;
    int waited;

    calm = 0;
    waited = 0;
    while (calm < 32) begin
      @(posedge clk);
      calm = slice_quiet() ? calm + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("case %s: not idle after %0d cycles, %0d requests queued, req_valid %b, %0d results outstanding, mem_valid %b, %0d beats owed",
                       case_name, limit, request_queue.size(), req_valid, outstanding, mem_valid, u_memory.owed));
      end
    end
  endtask

  task automatic invalidate();
    logic [31:0] data;
    int          polls;

    write_register(CONTROL, {30'd0, 1'b1, shadow_enable});
    polls = 0;
    do begin
      read_register(CONTROL, data);
      polls++;
      if (polls > 2000) begin
        fail("INVALIDATE still reads 1 after 2000 polls");
      end
    end while (data[1]);
  endtask

  task automatic start_case(input string name);
    load_case(name);
    reset_both(CORE_RESET_CYCLES);
    configure(1'b1);
    index_bricks();
  endtask

  task automatic memory_timing(input int latency_min, input int latency_max, input int valid_percent, input int ready_percent);
    u_memory.latency_min = latency_min;
    u_memory.latency_max = latency_max;
    u_memory.valid_percent = valid_percent;
    u_memory.ready_percent = ready_percent;
  endtask

  // PICKING BRICKS
  // Two present bricks whose directory entries share one directory line.
  task automatic pick_line_pair(output int first, output int second);
    first = -1;
    second = -1;
    for (int i = 0; i < brick_present_first.size() && first < 0; i++) begin
      for (int j = i + 1; j < brick_present_first.size(); j++) begin
        if (directory_address(request_brick(case_request[brick_present_first[i]]))[39:4]
            == directory_address(request_brick(case_request[brick_present_first[j]]))[39:4]) begin
          first = brick_present_first[i];
          second = brick_present_first[j];
          break;
        end
      end
    end
    if (first < 0) begin
      fail($sformatf("case %s has no two present bricks in one directory line", case_name));
    end
  endtask

  function automatic int present_brick(input int rank);
    if (brick_present_first.size() == 0) begin
      fail($sformatf("case %s has no present brick", case_name));
      return 0;
    end
    if (rank >= brick_present_first.size()) begin
      fail($sformatf("case %s has only %0d present bricks, the run needs %0d", case_name, brick_present_first.size(), rank + 1));
    end
    return brick_present_first[rank];
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    logic [31:0] counter [8];
    int          rate;
    int          index;

    start_case("workload");
    if (!case_meta[3][0]) begin
      fail("case workload is not marked as hits after warm-up");
    end
    memory_timing(8, 40, 90, 100);

    // warm-up
    clear_counters();
    enqueue_case();
    wait_quiet();
    check_counters("workload warm-up", counter);

    // hits under result back-pressure episodes, then steady state
    clear_counters();
    index = 0;
    for (int i = 0; i < 12288; i++) begin
      enqueue(index, 1'b1);
      index = (index + 1) % case_request_count;
    end
    for (int episode = 0; episode < 64; episode++) begin
      wait_cycles(episode % 4 == 0 ? $urandom_range(40, 4) : 24);
      res_ready_low = 1'b1;
      wait_cycles(episode % 4 == 0 ? $urandom_range(30, 1) : 8);
      res_ready_low = 1'b0;
    end
    wait_cycles(256);
    if (request_queue.size() < 5000) begin
      fail("workload: too few requests left for the steady-state window");
    end
    window_open = 1'b1;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    wait_cycles(4096);
    window_open = 1'b0;
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    @(posedge clk);
    rate = int'((1000 * window_results) / window_cycles);
    $display("FIGURE hit_samples_per_kcycle %0d", rate);
    if (rate < 1000 || window_stalls != 0 || request_queue.size() == 0) begin
      fail($sformatf("workload: %0d results and %0d admission stalls in %0d steady-state cycles", window_results, window_stalls,
                     window_cycles));
    end
    wait_quiet();
    check_counters("workload hits", counter);
    if (counter[MISSES] != 0 || counter[WALKS] != 0) begin
      fail($sformatf("workload: %0d misses and %0d walks after warm-up", counter[MISSES], counter[WALKS]));
    end

    // single requests between idle cycles
    for (int i = 0; i < 32; i++) begin
      enqueue((i * 97) % case_request_count, 1'b1);
      wait_quiet();
      wait_cycles(40);
    end
    check_counters("workload single requests", counter);
    if (timed_results < 8192) begin
      fail($sformatf("workload: only %0d hits were timed", timed_results));
    end
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
  endtask

  // RUN: MISSES
  task automatic run_misses();
    logic [31:0] counter [8];
    logic [31:0] info;
    int          first;
    int          second;
    int          resident [8];
    int          fresh [12];
    longint      start_cycle;
    longint      start_stalls;
    longint      start_requests;
    longint      stalls;
    int          accepted;

    start_case("misses");
    memory_timing(4, 60, 80, 70);

    // walk cache straight after reset
    pick_line_pair(first, second);
    clear_counters();
    enqueue(first);
    wait_quiet();
    check_counters("first walk after reset", counter);
    if (counter[WALKS] != 1 || counter[WALK_CACHE_HITS] != 0) begin
      fail($sformatf("first walk after reset: WALKS %0d WALK_CACHE_HITS %0d", counter[WALKS], counter[WALK_CACHE_HITS]));
    end
    enqueue(second);
    wait_quiet();
    check_counters("walk to the same directory line", counter);
    if (counter[WALKS] != 2 || counter[WALK_CACHE_HITS] != 1) begin
      fail($sformatf("second walk to one directory line: WALKS %0d WALK_CACHE_HITS %0d", counter[WALKS], counter[WALK_CACHE_HITS]));
    end

    // whole case, twice
    clear_counters();
    enqueue_case();
    enqueue_case();
    wait_quiet();
    check_counters("misses", counter);
    read_register(INFO, info);
    if (counter[WALKS] <= RESULT_CREDITS || counter[BRICKS_FILLED] <= info[5:0]) begin
      fail($sformatf("case misses gave %0d walks and %0d bricks for %0d entries", counter[WALKS], counter[BRICKS_FILLED], info[5:0]));
    end

    // single requests between idle cycles
    for (int i = 0; i < 16; i++) begin
      enqueue((i * case_request_count) / 16);
      wait_quiet();
      wait_cycles(40);
    end
    check_counters("misses single requests", counter);

    // fill cost with hits flowing: a fixed pattern of one miss to 256 hits
    invalidate();
    memory_timing(16, 16, 100, 100);
    for (int i = 0; i < 8; i++) begin
      resident[i] = present_brick(i);
      enqueue(resident[i]);
    end
    for (int i = 0; i < 12; i++) begin
      fresh[i] = present_brick(8 + i);
    end
    clear_counters();
    start_cycle = cycle;
    start_stalls = admission_stalls;
    start_requests = requests_accepted;
    for (int i = 0; i < 12; i++) begin
      enqueue(fresh[i]);
      for (int j = 0; j < 256; j++) begin
        enqueue(resident[j % 8]);
      end
    end
    while (request_queue.size() > 0 || req_valid) begin
      @(posedge clk);
    end
    stalls = admission_stalls - start_stalls;
    accepted = int'(requests_accepted - start_requests);
    $display("FIGURE fill_samples_per_kcycle %0d", (1000 * accepted) / (cycle - start_cycle));
    wait_quiet();
    check_counters("fill cost", counter);
    $display("fill cost: %0d admission stalls for %0d bricks and %0d reissues", stalls, counter[BRICKS_FILLED], counter[REISSUES]);
    if (counter[BRICKS_FILLED] != 12 || stalls > 8 * counter[BRICKS_FILLED] + 4 * counter[REISSUES] + 16) begin
      fail($sformatf("fill cost: %0d admission stalls for %0d bricks filled and %0d reissues", stalls, counter[BRICKS_FILLED],
                     counter[REISSUES]));
    end

    run_disabled_while_queued();
  endtask

  // A volume turned off with misses queued returns quiet NaN for them and fetches nothing more.
  task automatic run_disabled_while_queued();
    logic [31:0] counter [8];
    int          volume;
    int          chosen [$];
    longint      requests_before;
    longint      first_cycle;
    int          first_tag;
    int          waited;

    invalidate();
    memory_timing(2, 20, 100, 100);
    volume = int'(case_request[present_brick(0)][99:96]);
    for (int i = 0; i < brick_present_first.size() && chosen.size() < 6; i++) begin
      if (int'(case_request[brick_present_first[i]][99:96]) == volume) begin
        chosen.push_back(brick_present_first[i]);
      end
    end
    if (chosen.size() < 3) begin
      fail($sformatf("case %s has fewer than 3 present bricks in volume %0d", case_name, volume));
    end
    u_memory.hold_requests = 1'b1;
    foreach (chosen[i]) begin
      enqueue(chosen[i]);
    end
    waited = 0;
    while (!mem_valid || request_queue.size() > 0 || req_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("disabled volume: no memory request for the first queued miss");
      end
    end
    wait_cycles(40);
    requests_before = u_memory.requests;
    write_register(12'(32 * volume + 12), 32'd0);

    // The head's walk has begun, so the head may return its sample or quiet NaN. The rest return quiet NaN.
    first_cycle = -1;
    first_tag = -1;
    for (int tag = 0; tag < 65536; tag++) begin
      if (tag_state[tag] == TAG_OUT && (first_cycle < 0 || tag_cycle[tag] < first_cycle)) begin
        first_cycle = tag_cycle[tag];
        first_tag = tag;
      end
    end
    for (int tag = 0; tag < 65536; tag++) begin
      if (tag_state[tag] == TAG_OUT) begin
        if (tag == first_tag) begin
          tag_alternative[tag] = QUIET_NAN;
          tag_has_alternative[tag] = 1'b1;
        end else begin
          tag_expected[tag] = QUIET_NAN;
        end
      end
    end
    u_memory.hold_requests = 1'b0;
    wait_quiet();
    if (u_memory.requests - requests_before > 2) begin
      fail($sformatf("disabled volume: %0d memory requests after VOLUME_ENABLE was cleared", u_memory.requests - requests_before));
    end
    write_register(12'(32 * volume + 12), 32'd1);
    invalidate();
    clear_counters();
    foreach (chosen[i]) begin
      enqueue(chosen[i]);
    end
    wait_quiet();
    check_counters("volume enabled again", counter);
  endtask

  // RUN: CASES
  task automatic run_cases();
    logic [31:0] counter [8];
    string       names [4] = '{"edges", "special", "empty", "disabled"};

    foreach (names[i]) begin
      start_case(names[i]);
      memory_timing(1, 30, 70, 80);
      enqueue_case();
      wait_quiet();
      check_counters({names[i], " first pass"}, counter);
      enqueue_case();
      wait_quiet();
      check_counters({names[i], " second pass"}, counter);
      check_descriptors(names[i]);
    end
    run_register_rules();
  endtask

  task automatic run_register_rules();
    logic [11:0] unmapped [7] = '{12'h20C, 12'h210, 12'h2FC, 12'h320, 12'h400, 12'h800, 12'hFFC};
    logic [31:0] data;
    int          volume;
    logic [11:0] base;

    volume = spare_volume();
    if (volume < 0) begin
      fail("no spare volume for the register checks");
    end
    base = 12'(32 * volume);

    // byte strobes and field masks
    for (int word = 0; word < 8; word++) begin
      write_register(base + 12'(4 * word), 32'hFFFF_FFFF, 4'b0001);
      write_register(base + 12'(4 * word), 32'hA5A5_A5A5, 4'b0100);
      write_register(base + 12'(4 * word), 32'h5A5A_5A5A, 4'b1010);
    end
    check_descriptors("byte strobes");
    for (int word = 0; word < 8; word++) begin
      expect_register(base + 12'(4 * word) + 12'(word % 4), descriptor_word[8 * volume + word], "address bits 1:0");
      write_register(base + 12'(4 * word), 32'd0);
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      read_register(unmapped[i], data);
    end
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(INFO, 32'hFFFF_FFFF);
    write_register(COUNTER_BASE, 32'hFFFF_FFFF);
    expect_register(COUNTER_BASE, 32'(requests_accepted - snapshot_requests), "REQUESTS after a write to it");
    check_descriptors("after unmapped writes");
    expect_register(CONTROL, {31'd0, shadow_enable}, "after unmapped writes");
    expect_register(STATUS, 32'd0, "after unmapped writes");
  endtask

  // RUN: REPLAY
  task automatic run_replay();
    logic [31:0] counter [8];
    logic [31:0] status;
    int          deepest;
    int          polls;
    longint      accepted;

    start_case("replay_full");

    // fill the replay queue
    memory_timing(2, 10, 100, 100);
    u_memory.hold_requests = 1'b1;
    clear_counters();
    enqueue_case();
    deepest = 0;
    polls = 0;
    while (deepest < REPLAY_ENTRIES) begin
      read_register(STATUS, status);
      if (int'(status[7:0]) > deepest) begin
        deepest = int'(status[7:0]);
      end
      if (status[31:10] != 0 || (status[7:0] > REPLAY_ENTRIES)) begin
        fail($sformatf("STATUS %h with the replay queue filling", status));
      end
      polls++;
      if (polls > 1000) begin
        fail($sformatf("replay queue reached only %0d entries", deepest));
      end
    end
    accepted = requests_accepted;
    wait_cycles(200);
    read_register(STATUS, status);
    if (status[7:0] != REPLAY_ENTRIES || requests_accepted != accepted || !req_valid) begin
      fail($sformatf("full replay queue: STATUS %h, %0d requests accepted meanwhile", status, requests_accepted - accepted));
    end
    u_memory.hold_requests = 1'b0;
    wait_quiet();
    check_counters("full replay queue", counter);

    run_same_brick_pair();
    run_walk_under_result_stall();
  endtask

  // Requests A and B to brick X, then C to brick Y, all queued before X arrives.
  task automatic run_same_brick_pair();
    logic [31:0] counter [8];
    int          x_first;
    int          x_second;
    int          y;
    int          timing [4][4] = '{'{1, 1, 100, 100}, '{8, 8, 100, 100}, '{30, 60, 60, 80}, '{0, 4, 40, 50}};

    x_first = present_brick(0);
    x_second = x_first;
    for (int i = 0; i < case_request_count; i++) begin
      if (i != x_first && same_brick(i, x_first)) begin
        x_second = i;
        break;
      end
    end
    y = present_brick(1);
    foreach (timing[variant]) begin
      invalidate();
      clear_counters();
      memory_timing(timing[variant][0], timing[variant][1], timing[variant][2], timing[variant][3]);
      enqueue(x_first);
      enqueue(x_second);
      enqueue(y);
      wait_quiet();
      check_counters($sformatf("A(X) B(X) C(Y) timing %0d", variant), counter);
      if (counter[MISSES] != 3 || counter[WALKS] != 2 || counter[REISSUES] != 3 || counter[RESULTS] != 3 || counter[HITS] != 0) begin
        fail($sformatf("A(X) B(X) C(Y) timing %0d: misses %0d walks %0d reissues %0d results %0d", variant, counter[MISSES],
                       counter[WALKS], counter[REISSUES], counter[RESULTS]));
      end
    end
  endtask

  // res_ready stays low through a walk and its reissues.
  task automatic run_walk_under_result_stall();
    logic [31:0] counter [8];
    int          resident [8];
    int          target;
    longint      walk_requests;
    longint      accepted_at_stall;
    longint      accepted_at_fill;
    longint      bricks;
    int          waited;

    invalidate();
    memory_timing(40, 40, 100, 100);
    for (int i = 0; i < 8; i++) begin
      resident[i] = present_brick(2 + i);
      enqueue(resident[i]);
    end
    target = present_brick(10);
    wait_quiet();
    clear_counters();
    walk_requests = u_memory.requests;
    bricks = u_memory.bricks_sent;
    request_gap_percent = 75;
    enqueue(target);
    enqueue(target);
    for (int i = 0; i < 400; i++) begin
      enqueue(resident[i % 8], 1'b1);
    end
    waited = 0;
    while (u_memory.requests == walk_requests) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("result stall: the walk never reached memory");
      end
    end
    res_ready_low = 1'b1;
    accepted_at_stall = requests_accepted;
    while (u_memory.bricks_sent == bricks) begin
      @(posedge clk);
    end
    accepted_at_fill = requests_accepted;
    wait_cycles(300);
    $display("result stall: %0d hits admitted during the walk, %0d in all with res_ready low", accepted_at_fill - accepted_at_stall,
             requests_accepted - accepted_at_stall);
    if (accepted_at_fill - accepted_at_stall < 4 || requests_accepted - accepted_at_stall > RESULT_CREDITS) begin
      fail($sformatf("result stall: %0d hits admitted during the walk, %0d in all with res_ready low",
                     accepted_at_fill - accepted_at_stall, requests_accepted - accepted_at_stall));
    end
    res_ready_low = 1'b0;
    request_gap_percent = 0;
    wait_quiet();
    check_counters("result stall", counter);
  endtask

  // RUN: BACK-PRESSURE
  task automatic run_backpressure();
    logic [31:0] counter [8];
    logic [31:0] status;

    start_case("misses");
    memory_timing(0, 80, 40, 50);
    res_ready_percent = 55;
    request_gap_percent = 30;
    axi_ready_percent = 40;
    axi_skew = 3;
    clear_counters();
    enqueue_case();
    while (request_queue.size() > 0) begin
      read_register(STATUS, status);
      if (status[31:10] != 0 || status[7:0] > REPLAY_ENTRIES) begin
        fail($sformatf("STATUS %h under back-pressure", status));
      end
      read_counters(counter);
      wait_cycles($urandom_range(200, 20));
    end
    wait_quiet();
    check_counters("back-pressure", counter);
    check_descriptors("back-pressure");
    res_ready_percent = 20;
    u_memory.valid_percent = 25;
    enqueue_case();
    wait_quiet();
    check_counters("heavy back-pressure", counter);
    res_ready_percent = 100;
    request_gap_percent = 0;
    axi_ready_percent = 100;
    axi_skew = 0;
  endtask

  // RUNS: RESETS
  int write_cycles = 0;                 // clk cycles of an undisturbed register write

  task automatic measure_write();
    longint start;
    int     response;

    @(posedge axi_clk);
    start = cycle;
    axil_write(12'(32 * spare_volume() + 28), 32'h0, 4'hF, response);
    write_cycles = int'(cycle - start);
  endtask

  // A few requests after a reset. With fresh set nothing has walked since the reset, so the first walk must fetch its line.
  task automatic traffic_after_reset(input string what, input int rank, input bit fresh);
    logic [31:0] counter [8];

    wait_quiet();
    clear_counters();
    enqueue(present_brick(rank % brick_present_first.size()));
    enqueue(present_brick((rank + 1) % brick_present_first.size()));
    enqueue(present_brick(rank % brick_present_first.size()));
    wait_quiet();
    check_counters(what, counter);
    if (fresh && (counter[WALKS] == 0 || counter[WALK_CACHE_HITS] == counter[WALKS])) begin
      fail($sformatf("%s: %0d walks, %0d of them walk-cache hits", what, counter[WALKS], counter[WALK_CACHE_HITS]));
    end
  endtask

  task automatic recover_core(input string what, input int rank, input bit fresh = 1'b1);
    configure(1'b1);
    traffic_after_reset(what, rank, fresh);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    int          response;
    int          volume;
    int          target;
    int          beat_positions [7] = '{0, 1, 7, 8, 20, 40, 63};
    int          waited;
    int          met_ready;
    logic [31:0] size;

    start_case("misses");
    volume = spare_volume();
    measure_write();

    // mid-traffic
    memory_timing(2, 40, 80, 80);
    enqueue_case();
    for (int i = 0; i < 4; i++) begin
      wait_cycles($urandom_range(1500, 100));
      pulse_reset(1'b1, 1'b0, i == 0 ? CORE_RESET_CYCLES : $urandom_range(20, CORE_RESET_CYCLES));
      configure(1'b1);
    end
    wait_quiet();
    traffic_after_reset("core reset in mid-traffic", 0, 1'b0);

    // req_ready open at the first edge of a core reset
    met_ready = resets_met_ready;
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    if (resets_met_ready == met_ready) begin
      fail("core reset test: req_ready was already low at the first edge of the reset");
    end
    recover_core("core reset with req_ready high", 1);

    // during a directory-line fill
    invalidate();
    memory_timing(2, 2, 100, 100);
    u_memory.line_beat_limit = 0;
    target = present_brick(3);
    enqueue(target);
    waited = 0;
    while (u_memory.owed == 0) begin
      @(posedge clk);
      if (++waited > 5000) fail("core reset test: no directory-line request");
    end
    wait_cycles(6);
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    u_memory.line_beat_limit = 1;
    recover_core("core reset during a directory-line fill", 3);

    // while mem_valid waits for mem_ready
    invalidate();
    u_memory.hold_requests = 1'b1;
    enqueue(present_brick(5));
    waited = 0;
    while (!mem_valid) begin
      @(posedge clk);
      if (++waited > 5000) fail("core reset test: no memory request");
    end
    wait_cycles(4);
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    wait_cycles(20);
    if (!mem_valid) begin
      fail("mem_valid fell after a core reset alone");
    end
    u_memory.hold_requests = 1'b0;
    recover_core("core reset while mem_valid waits", 5);

    // at beat positions of a brick fill
    foreach (beat_positions[i]) begin
      invalidate();
      u_memory.brick_beat_limit = beat_positions[i];
      enqueue(present_brick(7 + i));
      waited = 0;
      while (!(u_memory.owed > 0 && u_memory.beats == 64 && u_memory.sent == beat_positions[i])) begin
        @(posedge clk);
        if (++waited > 5000) fail($sformatf("core reset test: brick fill never reached beat %0d", beat_positions[i]));
      end
      wait_cycles(3);
      pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
      u_memory.brick_beat_limit = 64;
      recover_core($sformatf("core reset after %0d beats of a brick", beat_positions[i]), 7 + i);
    end

    // in each cycle of a register write and read
    memory_timing(2, 20, 100, 100);
    for (int offset = 0; offset <= write_cycles + 2; offset++) begin
      fork
        axil_write(12'(32 * volume + 28), 32'hC0DE_0000 + 32'(4 * offset), 4'hF, response);
        begin
          @(posedge axi_clk);
          wait_cycles(offset);
          pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
        end
      join
      if (response != RESPONSE_OKAY && response != RESPONSE_SLVERR) begin
        fail($sformatf("register write with a core reset %0d cycles in answered %0d", offset, response));
      end
      read_register(12'(32 * volume + 28), data);
      if (data != 0 && !(response == RESPONSE_OKAY && data == 32'hC0DE_0000 + 32'(4 * offset))) begin
        fail($sformatf("register write with a core reset %0d cycles in: response %0d, register reads %h", offset, response, data));
      end
      write_register(12'(32 * volume + 28), 32'd0);
      recover_core($sformatf("core reset %0d cycles into a write", offset), offset);
    end
    volume = int'(case_request[present_brick(0)][99:96]);
    for (int offset = 0; offset <= write_cycles + 2; offset++) begin
      size = descriptor_word[8 * volume];
      fork
        axil_read(12'(32 * volume), data, response);
        begin
          @(posedge axi_clk);
          wait_cycles(offset);
          pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
        end
      join
      if (!(response == RESPONSE_OKAY && (data == size || data == 0)) && !(response == RESPONSE_SLVERR && data == 0)) begin
        fail($sformatf("SIZE_X read with a core reset %0d cycles in: %h, response %0d", offset, data, response));
      end
      recover_core($sformatf("core reset %0d cycles into a read", offset), offset);
    end
  endtask

  task automatic run_reset_axi();
    logic [31:0] counter [8];
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] misses;
    int          response;
    int          volume;
    int          resident;

    start_case("misses");
    volume = spare_volume();
    measure_write();
    memory_timing(2, 40, 80, 80);

    // mid-traffic, with and without an access under way, after one clear and one invalidate
    invalidate();
    clear_counters();
    enqueue_case();
    for (int i = 0; i < 6; i++) begin
      wait_cycles($urandom_range(800, 50));
      fork
        begin
          if (i % 2 == 1) begin
            axil_read(STATUS, data, response);
          end
        end
        begin
          @(posedge axi_clk);
          wait_cycles($urandom_range(12, 0));
          pulse_reset(1'b0, 1'b1, i == 0 ? 2 * AXI_RESET_CYCLES : 2 * $urandom_range(10, AXI_RESET_CYCLES));
        end
      join
      axil_read(CONTROL, data, response);
      if (response != RESPONSE_OKAY || data != 32'd1 || address_wait > 5) begin
        fail($sformatf("first read after axi_rst_n: CONTROL %h response %0d after %0d cycles", data, response, address_wait));
      end
    end
    wait_quiet();
    check_counters("axi_rst_n in mid-traffic", counter);

    // in each cycle of a register write and read
    resident = present_brick(0);
    enqueue(resident);
    wait_quiet();
    previous = 32'd0;
    for (int offset = 0; offset <= write_cycles / 2 + 2; offset++) begin
      read_register(COUNTER_BASE + 12'(4 * MISSES), misses);
      fork
        axil_write(12'(32 * volume + 28), 32'hBEEF_0000 + 32'(4 * offset), 4'hF, response);
        begin
          @(posedge axi_clk);
          repeat (offset) @(posedge axi_clk);
          pulse_reset(1'b0, 1'b1, 2 * AXI_RESET_CYCLES);
        end
      join
      axil_read(12'(32 * volume + 28), data, response);
      if (response != RESPONSE_OKAY || (data != previous && data != 32'hBEEF_0000 + 32'(4 * offset))) begin
        fail($sformatf("write with axi_rst_n %0d cycles in: register reads %h, response %0d", offset, data, response));
      end
      previous = data;
      descriptor_word[8 * volume + 7] = data;
      expect_register(CONTROL, 32'd1, "CONTROL after axi_rst_n");
      enqueue(resident);
      wait_quiet();
      expect_register(COUNTER_BASE + 12'(4 * MISSES), misses, "MISSES after axi_rst_n, showing no invalidate");
      check_counters($sformatf("axi_rst_n %0d cycles into a write", offset), counter);
    end
    for (int offset = 0; offset <= write_cycles / 2 + 2; offset++) begin
      fork
        axil_read(COUNTER_BASE + 12'(4 * REQUESTS), data, response);
        begin
          @(posedge axi_clk);
          repeat (offset) @(posedge axi_clk);
          pulse_reset(1'b0, 1'b1, 2 * AXI_RESET_CYCLES);
        end
      join
      if (response != RESPONSE_DROPPED && (response != RESPONSE_OKAY || data != 32'(requests_accepted - snapshot_requests))) begin
        fail($sformatf("read with axi_rst_n %0d cycles in: %h, response %0d", offset, data, response));
      end
      check_counters($sformatf("axi_rst_n %0d cycles into a read", offset), counter);
    end
    write_register(12'(32 * volume + 28), 32'd0);
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    int          response;
    int          volume;

    start_case("misses");
    volume = spare_volume();
    measure_write();

    // random start states
    for (int i = 0; i < 6; i++) begin
      memory_timing(0, 60, 60, 60);
      res_ready_percent = 70;
      enqueue_case();
      wait_cycles($urandom_range(3000, 20));
      if (i % 2 == 1) begin
        @(posedge clk);
        #(DRIVE_NS);
        rst_n = 1'b0;
      end
      reset_both(i == 0 ? CORE_RESET_CYCLES : 2 * $urandom_range(8, 4));
      request_queue.delete();
      res_ready_percent = 100;
      configure(1'b1);
      traffic_after_reset($sformatf("both resets from random state %0d", i), i, 1'b0);
    end

    // in each cycle of a register write and read
    memory_timing(2, 20, 100, 100);
    for (int offset = 0; offset <= write_cycles / 2 + 2; offset++) begin
      fork
        axil_write(12'(32 * volume + 28), 32'hFACE_0000, 4'hF, response);
        begin
          @(posedge axi_clk);
          repeat (offset) @(posedge axi_clk);
          reset_both();
        end
      join
      axil_read(12'(32 * volume + 28), data, response);
      if (response != RESPONSE_OKAY || data != 0) begin
        fail($sformatf("write with both resets %0d cycles in: register reads %h, response %0d", offset, data, response));
      end
      recover_core($sformatf("both resets %0d cycles into a write", offset), offset);
    end
    for (int offset = 0; offset <= write_cycles / 2 + 2; offset++) begin
      fork
        axil_read(COUNTER_BASE + 12'(4 * REQUESTS), data, response);
        begin
          @(posedge axi_clk);
          repeat (offset) @(posedge axi_clk);
          reset_both();
        end
      join
      recover_core($sformatf("both resets %0d cycles into a read", offset), offset);
    end
  endtask

  // VICTIM ORDER
  // A walk takes the first invalid entry, else the next entry in round robin from entry 0 after reset.
  // Five walks into invalid entries come first, so a pointer that they moved would start at entry 5.
  task automatic run_victim_order();
    logic [31:0] counter [8];
    logic [31:0] info;
    int          entries;
    int          partial;

    read_register(INFO, info);
    entries = int'(info[5:0]);
    partial = 5;

    // partial fill, then invalidate
    for (int i = 0; i < partial; i++) begin
      enqueue(present_brick(i));
    end
    wait_quiet();
    invalidate();

    // every entry filled in order, then one brick more
    for (int i = 0; i < entries; i++) begin
      enqueue(present_brick(i));
    end
    wait_quiet();
    clear_counters();
    enqueue(present_brick(entries));
    wait_quiet();
    check_counters("victim order, first eviction", counter);
    if (counter[MISSES] != 1 || counter[WALKS] != 1) begin
      fail($sformatf("victim order: brick %0d gave %0d misses and %0d walks", entries, counter[MISSES], counter[WALKS]));
    end

    // the first eviction took entry 0
    clear_counters();
    enqueue(present_brick(0));
    wait_quiet();
    check_counters("victim order, brick of entry 0", counter);
    if (counter[MISSES] != 1 || counter[WALKS] != 1) begin
      fail($sformatf("victim order with %0d entries: the brick evicted from entry 0 gave %0d misses and %0d walks", entries,
                     counter[MISSES], counter[WALKS]));
    end

    // the second eviction took entry 1, and every other brick stayed
    clear_counters();
    for (int i = 2; i <= entries; i++) begin
      enqueue(present_brick(i));
    end
    enqueue(present_brick(0));
    wait_quiet();
    check_counters("victim order, resident bricks", counter);
    if (counter[MISSES] != 0 || counter[WALKS] != 0) begin
      fail($sformatf("victim order: resident bricks gave %0d misses and %0d walks", counter[MISSES], counter[WALKS]));
    end
    clear_counters();
    enqueue(present_brick(1));
    wait_quiet();
    check_counters("victim order, brick of entry 1", counter);
    if (counter[MISSES] != 1 || counter[WALKS] != 1) begin
      fail($sformatf("victim order: the brick evicted from entry 1 gave %0d misses and %0d walks", counter[MISSES], counter[WALKS]));
    end
    invalidate();
  endtask

  // RUN: INVALIDATE
  task automatic run_invalidate();
    logic [31:0] counter [8];
    logic [31:0] data;
    logic [31:0] entry;
    logic [30:0] key;
    int          target;
    int          response;
    int          waited;

    start_case("misses");
    memory_timing(2, 2, 100, 100);
    run_victim_order();

    // INVALIDATE reads 1 until the walk ends
    target = present_brick(0);
    u_memory.brick_beat_limit = 10;
    enqueue(target);
    waited = 0;
    while (!(u_memory.beats == 64 && u_memory.sent == 10)) begin
      @(posedge clk);
      if (++waited > 5000) fail("invalidate test: brick fill never started");
    end
    write_register(CONTROL, 32'd3);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(20);
      expect_register(CONTROL, 32'd3, "CONTROL while the walk holds off the invalidate");
      read_register(STATUS, data);
      if (data[9:8] != 2'b11) begin
        fail($sformatf("STATUS %h while an invalidate waits for the walker", data));
      end
    end
    u_memory.brick_beat_limit = 64;
    waited = 0;
    do begin
      read_register(CONTROL, data);
      if (++waited > 2000) fail("INVALIDATE never cleared after the walk");
    end while (data[1]);
    wait_quiet();

    // walk cache empty after the invalidate
    invalidate();
    clear_counters();
    enqueue(target);
    wait_quiet();
    check_counters("walk after invalidate", counter);
    if (counter[WALKS] != 1 || counter[WALK_CACHE_HITS] != 0 || counter[MISSES] != 1) begin
      fail($sformatf("walk after invalidate: misses %0d walks %0d walk-cache hits %0d", counter[MISSES], counter[WALKS],
                     counter[WALK_CACHE_HITS]));
    end

    // a directory change is seen after the invalidate
    key = request_brick(case_request[target]);
    entry = directory_entry(key);
    set_directory_entry(key, entry & ~PRESENT);
    invalidate();
    for (int i = 0; i < case_request_count; i++) begin
      if (same_brick(i, target)) begin
        enqueue_expecting(i, 32'h0000_0000);
      end
    end
    wait_quiet();
    set_directory_entry(key, entry);
    invalidate();
    for (int i = 0; i < case_request_count; i++) begin
      if (same_brick(i, target)) begin
        enqueue(i);
      end
    end
    wait_quiet();

    // invalidate in every cycle around the last beat of a brick, with a second request queued behind
    for (int offset = -8; offset <= 32; offset++) begin
      invalidate();
      u_memory.brick_beat_limit = 63;
      enqueue(target);
      enqueue(present_brick(1));
      waited = 0;
      while (!(u_memory.beats == 64 && u_memory.sent == 63 && !fill_valid)) begin
        @(posedge clk);
        if (++waited > 5000) fail("invalidate sweep: brick fill never reached beat 63");
      end
      if (offset <= 0) begin
        fork
          axil_write(CONTROL, 32'd3, 4'hF, response);
          begin
            @(posedge axi_clk);
            wait_cycles(-offset);
            u_memory.brick_beat_limit = 64;
          end
        join
      end else begin
        @(posedge clk);
        if (axi_clk != ((offset % 2) == 0)) begin
          @(posedge clk);
        end
        u_memory.brick_beat_limit = 64;
        wait_cycles(offset);
        axil_write(CONTROL, 32'd3, 4'hF, response);
      end
      waited = 0;
      do begin
        read_register(CONTROL, data);
        if (++waited > 2000) fail($sformatf("invalidate %0d cycles from the last beat never completes", offset));
      end while (data[1]);
      wait_quiet();
    end
    clear_counters();
    enqueue_case();
    wait_quiet();
    check_counters("after the invalidate sweep", counter);
  endtask

  // GRID VOLUME
  // Volume 0 is 300 voxels a side with every directory entry PRESENT. All voxels of a stored brick hold
  // one FP16 value of its own, so every sample of that brick returns the value whatever its weights.
  localparam int          MEMORY_BEATS = 1 << 18;
  localparam int          GRID_SIZE = 300;
  localparam int          GRID_BRICKS = 43;             // floor((300 - 1) / 7) + 1 per axis
  localparam int          GRID_SLOTS = 512;             // stored bricks, shared out over the directory
  localparam logic [39:0] GRID_DIRECTORY = 40'h00_0000_0000;
  localparam logic [39:0] GRID_STORE = 40'h00_0010_0000;

  function automatic logic [30:0] grid_key(input int x, input int y, input int z);
    return {4'd0, 9'(z), 9'(y), 9'(x)};
  endfunction

  function automatic int grid_slot(input logic [30:0] key);
    return (int'(key[8:0]) + GRID_BRICKS * int'(key[17:9]) + GRID_BRICKS * GRID_BRICKS * int'(key[26:18])) % GRID_SLOTS;
  endfunction

  function automatic logic [39:0] grid_brick_address(input logic [30:0] key);
    return GRID_STORE + 40'(1024 * grid_slot(key));
  endfunction

  // 1.0 plus the slot number in the mantissa, exact in FP16 and in FP32
  function automatic logic [15:0] grid_voxel(input int slot);
    return 16'h3C00 + 16'(slot);
  endfunction

  function automatic logic [31:0] grid_sample(input logic [30:0] key);
    return 32'h3F80_0000 + (32'(grid_slot(key)) << 13);
  endfunction

  function automatic logic [39:0] grid_line_address(input logic [30:0] key);
    return {directory_address(key)[39:4], 4'b0000};
  endfunction

  task automatic configure_grid();
    logic [30:0] key;

    case_name = "grid";
    for (int axis = 0; axis < 3; axis++) begin
      write_register(12'(4 * axis), 32'(GRID_SIZE));
    end
    write_register(12'h010, GRID_DIRECTORY[31:0]);
    write_register(12'h014, {24'd0, GRID_DIRECTORY[39:32]});
    write_register(12'h018, 32'(4 * GRID_BRICKS));
    write_register(12'h01C, 32'(4 * GRID_BRICKS * GRID_BRICKS));
    write_register(12'h00C, 32'd1);
    write_register(CONTROL, 32'd1);

    for (int i = 0; i < MEMORY_BEATS; i++) begin
      u_memory.image[i] = '0;
    end

    // Flat loops, since Verilator unrolls short nested loops and would emit every iteration.
    for (int beat = 0; beat < 64 * GRID_SLOTS; beat++) begin
      u_memory.image[int'(GRID_STORE[21:4]) + beat] = {8{grid_voxel(beat / 64)}};
    end
    for (int brick = 0; brick < GRID_BRICKS * GRID_BRICKS * GRID_BRICKS; brick++) begin
      key = grid_key(brick % GRID_BRICKS, (brick / GRID_BRICKS) % GRID_BRICKS, brick / (GRID_BRICKS * GRID_BRICKS));
      set_directory_entry(key, PRESENT | 32'(grid_brick_address(key) >> 10));
    end
  endtask

  // Coordinate whose voxel is 7 * brick + offset with the given weight on an axis of GRID_SIZE voxels.
  function automatic logic [31:0] grid_coordinate(input int brick, input int offset, input int weight);
    longint position;
    longint fraction;
    int     top;

    position = longint'(7 * brick + offset) * 256 + longint'(weight);
    fraction = (position * 65536 + longint'(GRID_SIZE - 2)) / longint'(GRID_SIZE - 1);
    if (fraction == 0) begin
      return 32'd0;
    end
    top = 23;
    while (fraction < (longint'(1) << top)) begin
      top--;
    end
    return {1'b0, 8'(103 + top), 23'(fraction << (23 - top))};
  endfunction

  function automatic request_t grid_item(input logic [30:0] key, input bit timed);
    request_t     item;
    logic [127:0] data;

    data = '0;
    for (int axis = 0; axis < 3; axis++) begin
      data[32 * axis +: 32] = grid_coordinate(int'(key[9 * axis +: 9]), $urandom_range(6, 0), $urandom_range(255, 0));
    end
    data[99:96] = key[30:27];
    if (request_brick(data) != key) begin
      fail($sformatf("grid request %h lands in brick %h, not %h", data, request_brick(data), key));
    end
    item.data = data;
    item.expected = (directory_entry(key) & PRESENT) != 0 ? grid_sample(key) : 32'h0000_0000;
    item.alternative = '0;
    item.has_alternative = 1'b0;
    item.timed = timed;
    item.index = '0;
    return item;
  endfunction

  // MEMORY REQUESTS FOR ONE BRICK
  logic [39:0] watch_brick = '0;
  logic [39:0] watch_line = '0;
  int          watch_brick_requests = 0;
  int          watch_line_requests = 0;
  longint      last_fill_edge = 0;

  always @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      last_fill_edge = cycle;
    end
    if (mem_valid && mem_ready && mem_data[47:40] == 8'd64 && mem_data[39:0] == watch_brick) begin
      watch_brick_requests++;
    end
    if (mem_valid && mem_ready && mem_data[47:40] == 8'd1 && mem_data[39:0] == watch_line) begin
      watch_line_requests++;
    end
  end

  // RESULT ORDER
  longint result_rank [65536];
  longint result_edge [65536];
  longint results_ranked = 0;

  always @(posedge clk) begin
    if (checks_on && res_valid && res_ready) begin
      results_ranked++;
      result_rank[res_data[47:32]] = results_ranked;
      result_edge[res_data[47:32]] = cycle;
    end
  end

  // RUN: INVALIDATE REPEAT
  localparam int REPEAT_CASE_CYCLES = 20000;
  localparam int REPEAT_MIN_COMPLETED = 2;
  localparam int REPEAT_LEADS = 32;

  // One miss while software writes INVALIDATE again as soon as it reads 0. The walk that the head
  // starts must serve it, so its brick and its directory line are fetched at most once.
  task automatic repeat_case(input string what, input logic [30:0] key, input int latency, input int lead,
                             input int minimum_completed, output int completed);
    logic [31:0] counter [8];
    logic [31:0] data;
    longint      start;
    longint      bricks_before;
    longint      written_edge;
    int          written;
    int          straddled;
    bit          present;

    present = (directory_entry(key) & PRESENT) != 0;
    invalidate();
    memory_timing(latency, latency, 100, 100);
    clear_counters();
    watch_brick = grid_brick_address(key);
    watch_line = grid_line_address(key);
    watch_brick_requests = 0;
    watch_line_requests = 0;
    bricks_before = u_memory.brick_requests;
    request_queue.push_back(grid_item(key, 1'b0));
    while (outstanding == 0) begin
      @(posedge clk);
    end
    start = cycle;
    repeat (lead) @(posedge clk);

    // invalidate loop
    completed = 0;
    written = 0;
    straddled = 0;
    while (outstanding > 0) begin
      write_register(CONTROL, 32'd3);
      written_edge = cycle;
      written++;
      do begin
        read_register(CONTROL, data);
        if (watch_brick_requests > 1 || watch_line_requests > 1 || (!present && u_memory.brick_requests != bricks_before)) begin
          fail($sformatf("%s: %0d brick fetches, %0d directory line fetches and %0d other brick fetches for one request, %0d invalidates completed meanwhile",
                         what, watch_brick_requests, watch_line_requests,
                         u_memory.brick_requests - bricks_before - longint'(watch_brick_requests), completed));
        end
        if (cycle - start > REPEAT_CASE_CYCLES) begin
          fail($sformatf("%s: no result after %0d cycles, %0d invalidates written and %0d completed", what, cycle - start, written,
                         completed));
        end
      end while (data[1]);
      if (outstanding > 0) begin
        completed++;
      end

      // Only the walk fills, so an invalidate written before a later fill beat was pending as the walk ended.
      if (last_fill_edge > written_edge) begin
        straddled++;
      end
    end
    $display("%s: result after %0d cycles, %0d invalidates written, %0d completed with the request outstanding, %0d pending at the walk's last fill beat",
             what, cycle - start, written, completed, straddled);

    wait_quiet();
    check_counters(what, counter);
    if (counter[MISSES] != 1 || counter[WALKS] != 1 || counter[RESULTS] != 1 || counter[BRICKS_FILLED] != 32'(present)) begin
      fail($sformatf("%s: misses %0d walks %0d results %0d bricks %0d", what, counter[MISSES], counter[WALKS], counter[RESULTS],
                     counter[BRICKS_FILLED]));
    end
    if (watch_brick_requests != int'(present) || watch_line_requests > 1) begin
      fail($sformatf("%s: brick fetched %0d times, directory line %0d times", what, watch_brick_requests, watch_line_requests));
    end
    if (completed < minimum_completed || straddled == 0) begin
      fail($sformatf("%s: %0d invalidates completed while the request was outstanding, %0d pending at the walk's last fill beat", what,
                     completed, straddled));
    end
  endtask

  task automatic run_invalidate_repeat();
    int          latencies [8] = '{0, 1, 2, 5, 9, 14, 20, 300};
    int          empty_latencies [3] = '{0, 6, 20};
    logic [30:0] key;
    logic [31:0] entry;
    int          completed;
    int          total;

    reset_both();
    configure_grid();
    total = 0;
    foreach (latencies[i]) begin
      repeat_case($sformatf("invalidate repeat, latency %0d", latencies[i]), grid_key(20 + i, 5, 7), latencies[i], 0,
                  REPEAT_MIN_COMPLETED, completed);
      total += completed;
    end

    // walk that ends on an empty entry
    foreach (empty_latencies[i]) begin
      key = grid_key(30 + 4 * i, 9, 3);
      entry = directory_entry(key);
      set_directory_entry(key, entry & ~PRESENT);
      repeat_case($sformatf("invalidate repeat, empty entry, latency %0d", empty_latencies[i]), key, empty_latencies[i], 0,
                  REPEAT_MIN_COMPLETED, completed);
      set_directory_entry(key, entry);
      total += completed;
    end

    // The first write is delayed cycle by cycle, so that it lands on each axi_clk edge around the
    // walk's start. One that lands with the start waits for the walk and the head's reissue, so the
    // request may return before any invalidate completes.
    for (int lead = 0; lead < REPEAT_LEADS; lead++) begin
      repeat_case($sformatf("invalidate repeat, first write %0d cycles after the handshake", lead), grid_key(lead, 21, 13), 0,
                  lead, 0, completed);
      total += completed;
    end
    $display("invalidate repeat: %0d invalidates completed with a request outstanding in %0d cases", total,
             $size(latencies) + $size(empty_latencies) + REPEAT_LEADS);
  endtask

  // RUN: FILL EDGE
  // Edge F is the first edge after the 64th beat of brick X at which req_ready is low, the slot of the
  // brick's last fill hole. Requests to X accepted at F + 1 and F + 2 must hit.
  localparam int EDGE_IDLE = 0;
  localparam int EDGE_ARMED = 1;                // waiting for the brick request
  localparam int EDGE_BEATS = 2;
  localparam int EDGE_SEEK = 3;                 // all 64 beats in, looking for F
  localparam int EDGE_AFTER = 4;
  localparam int EDGE_DONE = 5;
  localparam int EDGE_TARGET_BEAT = 48;         // requests to X are offered from this beat on
  localparam int EDGE_TARGET_TAIL = 16;         // and up to this many edges after F

  int          edge_phase = EDGE_IDLE;
  logic [30:0] edge_brick = '0;
  logic [39:0] edge_address = '0;
  int          edge_beats = 0;
  longint      edge_last_beat = 0;
  longint      edge_fill = 0;
  logic [15:0] edge_tag [4];                    // last other request before F + 1, F + 1, F + 2, the next one
  logic [15:0] edge_other_tag = '0;
  bit          stream_on = 1'b0;
  bit          stream_target = 1'b0;
  bit          stream_miss = 1'b0;
  logic [30:0] stream_resident [8];
  int          stream_next = 0;

  always @(posedge clk) begin
    bit handshake;
    bit to_target;

    handshake = req_valid && req_ready;
    to_target = handshake && !request_nan(req_data) && request_brick(req_data) == edge_brick;
    case (edge_phase)
      EDGE_ARMED: begin
        if (mem_valid && mem_ready && mem_data[47:40] == 8'd64 && mem_data[39:0] == edge_address) begin
          edge_beats = 0;
          edge_phase = EDGE_BEATS;
        end
      end
      EDGE_BEATS: begin
        if (fill_valid && fill_ready) begin
          edge_beats++;
          if (edge_beats == EDGE_TARGET_BEAT) begin
            stream_target = 1'b1;
          end
          if (edge_beats == 64) begin
            edge_last_beat = cycle;
            edge_phase = EDGE_SEEK;
          end
        end
      end
      EDGE_SEEK: begin
        if (!req_ready) begin
          edge_fill = cycle;
          edge_phase = EDGE_AFTER;
        end
      end
      EDGE_AFTER: begin
        if (cycle <= edge_fill + 2) begin
          if (!to_target) begin
            fail($sformatf("fill edge: no request to brick %h accepted at F + %0d (req_valid %b, req_ready %b)", edge_brick,
                           cycle - edge_fill, req_valid, req_ready));
          end
          edge_tag[cycle - edge_fill] = req_data[115:100];
          if (cycle == edge_fill + 1) begin
            edge_tag[0] = edge_other_tag;
          end
        end else if (handshake) begin
          edge_tag[3] = req_data[115:100];
          edge_phase = EDGE_DONE;
        end
      end
      default: begin
      end
    endcase
    if (handshake && !to_target) begin
      edge_other_tag = req_data[115:100];
    end
  end

  // Keeps a few requests ahead of the driver, so that a change of target shows within a few cycles.
  always @(posedge clk) begin
    if (stream_on) begin
      while (request_queue.size() < 3) begin
        if (stream_miss) begin
          request_queue.push_back(grid_item(edge_brick, 1'b0));
          stream_miss = 1'b0;
        end else if (stream_target) begin
          request_queue.push_back(grid_item(edge_brick, 1'b0));
        end else begin
          request_queue.push_back(grid_item(stream_resident[stream_next % 8], 1'b1));
          stream_next++;
        end
      end
    end
  end

  task automatic fill_edge_case(input string what, input logic [30:0] brick, output int latency_first, output int latency_second);
    int waited;

    edge_brick = brick;
    edge_address = grid_brick_address(brick);
    edge_phase = EDGE_ARMED;
    stream_miss = 1'b1;
    waited = 0;
    while (edge_phase != EDGE_DONE) begin
      @(posedge clk);
      if (++waited > 20000) begin
        fail($sformatf("%s: fill of brick %h stuck in phase %0d after %0d beats", what, brick, edge_phase, edge_beats));
      end
    end
    while (cycle < edge_fill + EDGE_TARGET_TAIL) begin
      @(posedge clk);
    end
    stream_target = 1'b0;

    waited = 0;
    while (tag_state[edge_tag[0]] == TAG_OUT || tag_state[edge_tag[1]] == TAG_OUT || tag_state[edge_tag[2]] == TAG_OUT
           || tag_state[edge_tag[3]] == TAG_OUT) begin
      @(posedge clk);
      if (++waited > 5000) begin
        fail($sformatf("%s: results around F still outstanding after 5000 cycles", what));
      end
    end
    latency_first = int'(result_edge[edge_tag[1]] - tag_cycle[edge_tag[1]]);
    latency_second = int'(result_edge[edge_tag[2]] - tag_cycle[edge_tag[2]]);
    $display("%s: F %0d edges after the 64th beat, results at F + 1 and F + 2 after %0d and %0d cycles", what,
             edge_fill - edge_last_beat, latency_first, latency_second);
    if (result_rank[edge_tag[1]] < result_rank[edge_tag[0]]) begin
      fail($sformatf("%s: the request at F + 1 (tag %0d) returned ahead of the hit accepted before it (tag %0d)", what, edge_tag[1],
                     edge_tag[0]));
    end
    if (result_rank[edge_tag[2]] < result_rank[edge_tag[1]]) begin
      fail($sformatf("%s: the request at F + 1 (tag %0d) returned after the one at F + 2 (tag %0d), so it missed", what, edge_tag[1],
                     edge_tag[2]));
    end
    if (result_rank[edge_tag[3]] < result_rank[edge_tag[2]]) begin
      fail($sformatf("%s: the request at F + 2 (tag %0d) returned after the next one (tag %0d), so it missed", what, edge_tag[2],
                     edge_tag[3]));
    end
    if (latency_first > HIT_LATENCY_LIMIT || latency_second > HIT_LATENCY_LIMIT) begin
      fail($sformatf("%s: results at F + 1 and F + 2 took %0d and %0d cycles", what, latency_first, latency_second));
    end
  endtask

  task automatic run_fill_edge();
    logic [31:0] counter [8];
    int          timing [8][2] = '{'{0, 100}, '{1, 100}, '{4, 100}, '{17, 100}, '{0, 60}, '{1, 60}, '{4, 60}, '{17, 60}};
    int          fills_per_timing = 3;
    int          latency_first;
    int          latency_second;
    int          worst;
    int          fills;
    string       what;

    reset_both();
    configure_grid();
    foreach (stream_resident[i]) begin
      stream_resident[i] = grid_key(i, 0, 0);
    end
    worst = 0;
    fills = 0;
    foreach (timing[variant]) begin
      invalidate();
      memory_timing(timing[variant][0], timing[variant][0], timing[variant][1], 100);
      foreach (stream_resident[i]) begin
        request_queue.push_back(grid_item(stream_resident[i], 1'b0));
      end
      wait_quiet();
      clear_counters();
      stream_on = 1'b1;
      for (int i = 0; i < fills_per_timing; i++) begin
        what = $sformatf("fill edge, latency %0d, beats %0d%%, fill %0d", timing[variant][0], timing[variant][1], i);
        fill_edge_case(what, grid_key(8 + fills_per_timing * variant + i, 11, 4), latency_first, latency_second);
        worst = latency_first > worst ? latency_first : worst;
        worst = latency_second > worst ? latency_second : worst;
        fills++;
      end
      stream_on = 1'b0;
      wait_quiet();
      check_counters($sformatf("fill edge, latency %0d, beats %0d%%", timing[variant][0], timing[variant][1]), counter);
      if (counter[WALKS] != 32'(fills_per_timing) || counter[BRICKS_FILLED] != 32'(fills_per_timing)) begin
        fail($sformatf("fill edge: %0d walks and %0d bricks for %0d fills", counter[WALKS], counter[BRICKS_FILLED], fills_per_timing));
      end
    end
    $display("fill edge: %0d fills, worst result latency at F + 1 and F + 2 %0d cycles", fills, worst);
  endtask

  // WATCHDOG
  initial begin
    longint limit;

    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 1000000;
    end
    forever begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", limit));
      end
      if ((outstanding > 0 || request_queue.size() > 0) && cycle - last_progress > 20000) begin
        fail($sformatf("watchdog: no transfer for 20000 cycles with %0d results outstanding and %0d requests queued", outstanding,
                       request_queue.size()));
      end
    end
  end

  // SEQUENCE
  initial begin
    string test;
    int    seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_root));
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    case (test)
      "workload":          run_workload();
      "misses":            run_misses();
      "cases":             run_cases();
      "replay":            run_replay();
      "backpressure":      run_backpressure();
      "reset_core":        run_reset_core();
      "reset_axi":         run_reset_axi();
      "reset_both":        run_reset_both();
      "invalidate":        run_invalidate();
      "invalidate_repeat": run_invalidate_repeat();
      "fill_edge":         run_fill_edge();
      default:             fail($sformatf("unknown test %s", test));
    endcase

    wait_quiet();
    if (outstanding != 0) begin
      fail($sformatf("%0d results never returned", outstanding));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d requests, %0d results, every tag returned once", requests_accepted, results_received);
    $display("BENCH PASS");
    $finish;
  end

endmodule
