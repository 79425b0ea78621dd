`include "rc_params.vh"

module rc_slice_tile (
  input                           clk,
  input                           reset,
  input                           test_enable,
  input                     [1:0] slice_id,

  input                           fwr_valid,
  input                     [7:0] fwr_slot,
  input                     [3:0] fwr_row,
  input                   [127:0] fwr_data,

  input                     [3:0] tile_read,
  input                    [31:0] tile_slot,
  input  [`RC_ISSUE_INTERVAL-1:0] rot_step,
  output       [`RC_ROT_BITS-1:0] rot_out_data
);

  localparam STEPS = `RC_ISSUE_INTERVAL;
  localparam ROT = `RC_ROT_BITS;

  // fill input register, loaded only for this slice's tile rows
  wire fill_here = fwr_valid && (fwr_row[1:0] == slice_id);
  wire fill_clk;

  reg         fill_new_q;
  reg   [1:0] fill_sram_q;
  reg   [7:0] fill_slot_q;
  reg [127:0] fill_data_q;

  always @(posedge clk) begin
    if (reset)
      fill_new_q <= 1'b0;
    else
      fill_new_q <= fill_here;
  end

  rc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_here),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  // the rows of one slice come at least four beats apart, so this register
  // still holds a deferred write's data in the cycle after
  always @(posedge fill_clk) begin
    fill_sram_q <= fwr_row[3:2];
    fill_slot_q <= fwr_slot;
    fill_data_q <= fwr_data;
  end

  // a tile read wins, the fill write waits one cycle
  reg  fill_wait_q;
  wire fill_pending = fill_new_q || fill_wait_q;
  wire fill_blocked = tile_read[fill_sram_q];

  always @(posedge clk) begin
    if (reset)
      fill_wait_q <= 1'b0;
    else
      fill_wait_q <= fill_pending && fill_blocked;
  end

  // SRAM j holds tile row slice_id + 4j
  wire [511:0] tile_data;

  genvar sram;
  generate
    for (sram = 0; sram < 4; sram = sram + 1) begin : g_sram
      localparam [1:0] SRAM = sram;
      wire       write = fill_pending && (fill_sram_q == SRAM) && !tile_read[sram];
      wire [7:0] address = tile_read[sram] ? tile_slot[8*sram +: 8] : fill_slot_q;

      rc_tile_ram u_tile_ram (
        .clk        (clk),
        .enable     (tile_read[sram] || write),
        .write      (write),
        .address    (address),
        .write_data (fill_data_q),
        .read_data  (tile_data[128*sram +: 128])
      );
    end
  endgenerate

  // output register, straight from the SRAMs
  reg [ROT-1:0] rot_d;
  integer step;

  always @* begin
    rot_d = {ROT{1'b0}};
    for (step = 0; step < STEPS; step = step + 1)
      rot_d = rot_d | (tile_data[ROT*step +: ROT] & {ROT{rot_step[step]}});
  end

  wire          rot_clk;
  reg [ROT-1:0] rot_out_q;

  rc_clock_gate u_rot_gate (
    .clk         (clk),
    .enable      (|rot_step),
    .test_enable (test_enable),
    .gated_clk   (rot_clk)
  );

  always @(posedge rot_clk) begin
    rot_out_q <= rot_d;
  end

  assign rot_out_data = rot_out_q;

endmodule
