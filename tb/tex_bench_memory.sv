`timescale 1ns/1ps

module tex_bench_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         mem_valid,
  output logic         mem_ready,
  input  logic [63:0]  mem_data,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [127:0] fill_data
);

  localparam int BEATS = 1 << 18;

  logic [127:0] image [BEATS];

  // SETTINGS
  int ready_percent = 100;
  int valid_percent = 100;
  int latency_min = 2;
  int latency_max = 2;
  bit hold_requests = 1'b0;            // mem_ready stays low
  int line_beat_limit = 1;             // beats of a directory line sent before the model pauses
  int brick_beat_limit = 64;           // beats of a brick sent before the model pauses

  // STATE
  bit          active = 1'b0;          // set once the first reset has acted
  int          owed = 0;
  int          sent = 0;               // beats of the current request
  int          beats = 0;
  int          latency = 0;
  logic [17:0] index = '0;

  // EVENTS
  longint requests = 0;
  longint line_requests = 0;
  longint brick_requests = 0;
  longint bricks_sent = 0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < BEATS; i++) begin
      image[i] = '0;
    end
    $readmemh(path, image);
  endtask

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  initial begin
    mem_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
  end

  always @(posedge clk) begin
    int          owed_next;
    int          sent_next;
    int          latency_next;
    logic [17:0] index_next;
    int          limit;

    owed_next = owed;
    sent_next = sent;
    latency_next = latency;
    index_next = index;

    if (!active || (!rst_n && !axi_rst_n)) begin
      // Both resets drop the request and every owed beat.
      owed <= 0;
      sent <= 0;
      latency <= 0;
      mem_ready <= 1'b0;
      fill_valid <= 1'b0;
    end else begin

      // REQUEST PORT
      if (mem_valid && owed != 0) begin
        fail($sformatf("mem_valid high while %0d fill beats are still owed", owed));
      end
      if (fill_ready && owed == 0) begin
        fail("fill_ready high while no fill beat is owed");
      end
      if (mem_valid && mem_ready) begin
        if (mem_data[63:48] != 0 || mem_data[3:0] != 0) begin
          fail($sformatf("memory request %h has reserved or low address bits set", mem_data));
        end
        if (mem_data[47:40] != 1 && mem_data[47:40] != 64) begin
          fail($sformatf("memory request %h asks for %0d beats", mem_data, mem_data[47:40]));
        end
        if (mem_data[47:40] == 64 && mem_data[9:0] != 0) begin
          fail($sformatf("brick request %h is not 1,024-byte aligned", mem_data));
        end
        if (36'(mem_data[39:4]) + 36'(mem_data[47:40]) > 36'(BEATS)) begin
          fail($sformatf("memory request %h lies outside the 4 MiB image", mem_data));
        end
        owed_next = int'(mem_data[47:40]);
        beats <= int'(mem_data[47:40]);
        sent_next = 0;
        index_next = mem_data[21:4];
        latency_next = $urandom_range(latency_max, latency_min);
        requests <= requests + 1;
        if (mem_data[47:40] == 1) begin
          line_requests <= line_requests + 1;
        end else begin
          brick_requests <= brick_requests + 1;
        end
      end

      // FILL PORT
      if (fill_valid && fill_ready) begin
        owed_next = owed_next - 1;
        sent_next = sent_next + 1;
        index_next = index_next + 1;
        if (owed_next == 0 && beats == 64) begin
          bricks_sent <= bricks_sent + 1;
        end
      end

      if (latency_next > 0) begin
        latency_next = latency_next - 1;
      end
      limit = (owed_next + sent_next == 1) ? line_beat_limit : brick_beat_limit;

      if (fill_valid && !fill_ready) begin
        fill_valid <= 1'b1;
      end else if (owed_next > 0 && latency_next == 0 && sent_next < limit && chance(valid_percent)) begin
        fill_valid <= 1'b1;
        fill_data <= image[index_next];
      end else begin
        fill_valid <= 1'b0;
      end
      mem_ready <= owed_next == 0 && !hold_requests && chance(ready_percent);

      owed <= owed_next;
      sent <= sent_next;
      latency <= latency_next;
      index <= index_next;
    end
  end

endmodule
