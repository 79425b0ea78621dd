`include "rc_params.vh"

module rc_slice_band (
  input                     clk,
  input                     reset,
  input                     test_enable,

  input  [`RC_ROT_BITS-1:0] rot_in_data,
  input                     rot_in_load,

  input               [7:0] place_read,
  input               [2:0] place_offset,
  input               [7:0] place_pick,
  input              [11:0] place_high,
  input               [5:0] place_row,
  input               [1:0] place_source,
  input                     place_polarity,

  input               [3:0] drain_request,
  input                     drain_group,
  input              [23:0] drain_address,
  output              [3:0] drain_grant,
  output              [3:0] drain_valid,
  output            [255:0] drain_data
);

  localparam ROT = `RC_ROT_BITS;

  // rotation input register
  wire          rot_in_clk;
  reg [ROT-1:0] rot_in_q;

  rc_clock_gate u_rot_in_gate (
    .clk         (clk),
    .enable      (rot_in_load),
    .test_enable (test_enable),
    .gated_clk   (rot_in_clk)
  );

  always @(posedge rot_in_clk) begin
    rot_in_q <= rot_in_data;
  end

  wire [127:0] first_row = rot_in_q[127:0];
  wire [127:0] second_row;

  generate
    if (ROT == 256) begin : g_pair
      assign second_row = rot_in_q[255:128];
    end else begin : g_single
      assign second_row = rot_in_q[127:0];
    end
  endgenerate

  // eight lanes, index 4 * group + bank
  wire   [7:0] grant_all;
  wire   [7:0] ready_all;
  wire [511:0] word_all;

  genvar group;
  genvar bank;
  generate
    for (group = 0; group < 2; group = group + 1) begin : g_group
      localparam GROUP = group;

      // shift into word position
      wire [127:0] row = place_source[group] ? second_row : first_row;
      wire [191:0] window = {64'd0, row} << {place_offset, 3'b000};

      for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        localparam LANE = 4 * group + bank;
        wire [1:0] pick = place_pick[2*bank +: 2];
        reg [63:0] coverage;

        always @* begin
          case (pick)
            2'd0: coverage = window[63:0];
            2'd1: coverage = window[127:64];
            2'd2: coverage = window[191:128];
            default: coverage = 64'd0;
          endcase
        end

        wire       comp_read = place_read[LANE];
        wire [5:0] comp_address = {place_row[3*group +: 3], place_high[3*bank +: 3]};
        wire       drain_read = drain_request[bank] && (drain_group == GROUP[0]) && !comp_read;

        rc_slice_lane u_lane (
          .clk           (clk),
          .reset         (reset),
          .test_enable   (test_enable),
          .comp_read     (comp_read),
          .comp_address  (comp_address),
          .comp_coverage (coverage),
          .comp_polarity (place_polarity),
          .drain_read    (drain_read),
          .drain_address (drain_address[6*bank +: 6]),
          .drain_ready   (ready_all[LANE]),
          .drain_word    (word_all[64*LANE +: 64])
        );

        assign grant_all[LANE] = drain_read;
      end
    end
  endgenerate

  // the drain reads one group at a time
  assign drain_grant = grant_all[3:0] | grant_all[7:4];
  assign drain_valid = ready_all[3:0] | ready_all[7:4];
  assign drain_data = word_all[255:0] | word_all[511:256];

endmodule
