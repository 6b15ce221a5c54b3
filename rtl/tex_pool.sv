// Brick pool of eight banks, one per voxel parity class, with write registers and word select.
module tex_pool (
  input  logic         clk,
  input  logic         clk_lane,    // gated clock of register 6
  input  logic         clk_voxel,   // gated clock of register 7
  input  logic         reset,
  input  logic         scan_en,

  // cycle 6 read, from register 5
  input  logic         read,
  input  logic [4:0]   read_slot,
  input  logic [2:0]   offset_x,
  input  logic [2:0]   offset_y,
  input  logic [2:0]   offset_z,

  // fill beats and the cycle 6 write
  input  logic         fill_beat_load,
  input  logic [2:0]   fill_beat_bank,
  input  logic [127:0] fill_data,
  input  logic         pool_write,
  input  logic [4:0]   pool_write_slot,
  input  logic [2:0]   pool_write_word,

  output logic [15:0]  bank_voxel [8]  // register 7
);

  // BEAT STAGING
  // A beat's handshake settles too late in the cycle to drive a clock gate, so every beat is staged
  // for one cycle and written into its bank's register from there. The fill hole that reads a word
  // comes several cycles after the word's last beat, so the extra cycle costs nothing.
  logic [127:0] beat_data_q;
  logic [7:0]   beat_load_q;

  always_ff @(posedge clk) begin
    beat_data_q <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_load_q <= 8'd0;
    end else begin
      beat_load_q <= fill_beat_load ? 8'd1 << fill_beat_bank : 8'd0;
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_bank
    // CORNER POSITION
    // The bank's corner on an axis is offset or offset + 1, whichever has the bank's parity.
    logic [1:0] half_x;
    logic [1:0] half_y;
    logic [1:0] half_z;
    logic [2:0] word;
    logic [2:0] lane;

    assign half_x = n[0] ? offset_x[2:1] : 2'((offset_x + 3'd1) >> 1);
    assign half_y = n[1] ? offset_y[2:1] : 2'((offset_y + 3'd1) >> 1);
    assign half_z = n[2] ? offset_z[2:1] : 2'((offset_z + 3'd1) >> 1);
    assign word = {half_z, half_y[1]};
    assign lane = {half_y[0], half_x};

    // WRITE REGISTER
    logic         clk_write;
    logic [127:0] write_word;

    // The write registers carry no reset, so the gate need not open in reset.
    tex_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (beat_load_q[n]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_write)
    );

    always_ff @(posedge clk_write) begin
      write_word <= beat_data_q;
    end

    // BANK
    logic         chip_enable;
    logic [7:0]   address;
    logic [127:0] read_data;

    assign chip_enable = read | pool_write;
    assign address = pool_write ? {pool_write_slot, pool_write_word} : {read_slot, word};

    tex_sram_256x128 u_bank (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (pool_write),
      .address      (address),
      .write_data   (write_word),
      .read_data    (read_data)
    );

    // WORD SELECT
    logic [2:0] lane_q;

    always_ff @(posedge clk_lane) begin
      lane_q <= lane;
    end

    always_ff @(posedge clk_voxel) begin
      bank_voxel[n] <= read_data[16 * lane_q +: 16];
    end
  end

endmodule
