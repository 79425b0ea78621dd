`include "rc_params.vh"

module rc_slice (
  input                     core_clk,
  input                     rst_n,
  input                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input               [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output              [3:0] scan_out,
  input               [1:0] slice_id,

  input                     iss_valid,
  input                     iss_marker,
  input               [7:0] iss_slot,
  input               [8:0] iss_x,
  input               [5:0] iss_y,
  input                     iss_last_band,
  input                     iss_polarity,

  input                     fwr_valid,
  input               [7:0] fwr_slot,
  input               [3:0] fwr_row,
  input             [127:0] fwr_data,

  output [`RC_ROT_BITS-1:0] rot_out_data,
  input  [`RC_ROT_BITS-1:0] rot_in_data,

  input                     drn_row_valid,
  input               [3:0] drn_row,
  input                     drn_credit,
  output                    drn_out_valid,
  output            [127:0] drn_out_data
);

  // reset from the top, registered once more
  reg  reset_n_q;
  wire reset = !reset_n_q;

  always @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // chains are stitched at synthesis
  assign scan_out = 4'b0000;

  wire                    [3:0] tile_read;
  wire                   [31:0] tile_slot;
  wire [`RC_ISSUE_INTERVAL-1:0] rot_step;
  wire                          rot_in_load;
  wire                    [7:0] place_read;
  wire                    [2:0] place_offset;
  wire                    [7:0] place_pick;
  wire                   [11:0] place_high;
  wire                    [5:0] place_row;
  wire                    [1:0] place_source;
  wire                          place_polarity;
  wire                    [3:0] drain_request;
  wire                          drain_group;
  wire                   [23:0] drain_address;
  wire                    [3:0] drain_grant;
  wire                    [3:0] drain_valid;
  wire                  [255:0] drain_data;

  rc_slice_issue u_issue (
    .clk            (core_clk),
    .reset          (reset),
    .slice_id       (slice_id),
    .iss_valid      (iss_valid),
    .iss_marker     (iss_marker),
    .iss_slot       (iss_slot),
    .iss_x          (iss_x),
    .iss_y          (iss_y),
    .iss_last_band  (iss_last_band),
    .iss_polarity   (iss_polarity),
    .tile_read      (tile_read),
    .tile_slot      (tile_slot),
    .rot_step       (rot_step),
    .rot_in_load    (rot_in_load),
    .place_read     (place_read),
    .place_offset   (place_offset),
    .place_pick     (place_pick),
    .place_high     (place_high),
    .place_row      (place_row),
    .place_source   (place_source),
    .place_polarity (place_polarity)
  );

  rc_slice_tile u_tile (
    .clk          (core_clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .slice_id     (slice_id),
    .fwr_valid    (fwr_valid),
    .fwr_slot     (fwr_slot),
    .fwr_row      (fwr_row),
    .fwr_data     (fwr_data),
    .tile_read    (tile_read),
    .tile_slot    (tile_slot),
    .rot_step     (rot_step),
    .rot_out_data (rot_out_data)
  );

  rc_slice_band u_band (
    .clk            (core_clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .rot_in_data    (rot_in_data),
    .rot_in_load    (rot_in_load),
    .place_read     (place_read),
    .place_offset   (place_offset),
    .place_pick     (place_pick),
    .place_high     (place_high),
    .place_row      (place_row),
    .place_source   (place_source),
    .place_polarity (place_polarity),
    .drain_request  (drain_request),
    .drain_group    (drain_group),
    .drain_address  (drain_address),
    .drain_grant    (drain_grant),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data)
  );

  rc_slice_drain u_drain (
    .clk           (core_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .drn_row_valid (drn_row_valid),
    .drn_row       (drn_row),
    .drn_credit    (drn_credit),
    .drn_out_valid (drn_out_valid),
    .drn_out_data  (drn_out_data),
    .drain_request (drain_request),
    .drain_group   (drain_group),
    .drain_address (drain_address),
    .drain_grant   (drain_grant),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data)
  );

endmodule
