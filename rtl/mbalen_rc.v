`include "rc_params.vh"

module mbalen_rc (
  input          core_clk,
  input          dec_clk,
  input          core_rst_n,
  input          dec_rst_n,

  input          inst_valid,
  input  [127:0] inst_data,
  output         inst_ready,

  output         miss_valid,
  output  [71:0] miss_data,
  input          miss_ready,

  input          fill_valid,
  input  [127:0] fill_data,
  input    [3:0] fill_id,
  output         fill_ready,

  output         out_valid,
  output [127:0] out_data,
  output         out_last,
  input          out_ready,

  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input    [6:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output   [6:0] scan_out
);

  localparam ROT = `RC_ROT_BITS;
  localparam OUT_DEPTH = 10;

  // resets
  wire core_reset_sync;
  wire dec_reset_sync;

  rc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst       (core_reset_sync)
  );

  // a second core synchronizer at the east end gates out_valid, so that
  // the gate is local to the output register
  wire out_reset_sync;

  rc_reset_sync u_out_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst       (out_reset_sync)
  );

  // the dec reset only closes inst_ready, and the FIFO passes the core reset
  // to its write side through synchronizers
  rc_reset_sync u_dec_reset_sync (
    .clk       (dec_clk),
    .raw_rst_n (dec_rst_n),
    .rst       (dec_reset_sync)
  );

  reg core_reset;
  reg partition_rst_n;
  reg port_open;
  reg out_open;
  reg fill_open;

  // reset registers, plain flip-flops
  always @(posedge core_clk) begin
    core_reset <= core_reset_sync;
    partition_rst_n <= !core_reset;
  end

  // handshake outputs close just after the first core edge of a reset,
  // ahead of the reset registers, and change only at core edges. Fills open
  // once the lookup has left its reset register.
  always @(posedge core_clk) begin
    port_open <= !core_reset_sync;
    out_open <= !out_reset_sync;
    fill_open <= !core_reset_sync && !core_reset && partition_rst_n;
  end

  wire lookup_miss_valid;
  wire buffer_out_valid;

  assign fill_ready = fill_open;
  assign miss_valid = lookup_miss_valid & port_open;
  assign out_valid = buffer_out_valid & out_open;

  // input FIFO and configuration
  wire         head_valid;
  wire [127:0] head_data;
  wire         head_pop;
  wire         pkt_valid;
  wire         pkt_ready;
  wire         pkt_init_done;
  wire   [4:0] cfg_miss_limit;

  rc_input_fifo u_input_fifo (
    .dec_clk         (dec_clk),
    .dec_reset_sync  (dec_reset_sync),
    .test_enable     (scan_en),
    .inst_valid      (inst_valid),
    .inst_data       (inst_data),
    .inst_ready      (inst_ready),
    .core_clk        (core_clk),
    .core_reset_sync (core_reset_sync),
    .core_reset      (core_reset),
    .lookup_ready    (pkt_init_done && partition_rst_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (head_pop)
  );

  rc_config u_config (
    .clk            (core_clk),
    .reset          (core_reset),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (head_pop),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .cfg_miss_limit (cfg_miss_limit)
  );

  // lookup
  wire         fwr_valid;
  wire   [7:0] fwr_slot;
  wire   [3:0] fwr_row;
  wire         iss_valid;
  wire         iss_marker;
  wire   [7:0] iss_slot;
  wire   [8:0] iss_x;
  wire  [15:0] iss_y;
  wire         iss_polarity;
  wire  [11:0] drn_base;
  wire         drn_claim;
  wire         drn_swath;
  wire   [3:0] lookup_scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  wire  [71:0] lookup_miss_data;
  /* verilator lint_on UNUSEDSIGNAL */

  rc_lookup u_lookup (
    .core_clk       (core_clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (lookup_scan_out),
    .pkt_valid      (pkt_valid),
    .pkt_data       (head_data),
    .pkt_ready      (pkt_ready),
    .pkt_init_done  (pkt_init_done),
    .cfg_miss_limit (cfg_miss_limit),
    .miss_valid     (lookup_miss_valid),
    .miss_data      (lookup_miss_data),
    .miss_ready     (miss_ready),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fwr_valid      (fwr_valid),
    .fwr_slot       (fwr_slot),
    .fwr_row        (fwr_row),
    .iss_valid      (iss_valid),
    .iss_marker     (iss_marker),
    .iss_slot       (iss_slot),
    .iss_x          (iss_x),
    .iss_y          (iss_y),
    .iss_polarity   (iss_polarity),
    .drn_base       (drn_base),
    .drn_claim      (drn_claim),
    .drn_swath      (drn_swath)
  );

  // The lookup's top three miss bits are constants, so its timing view has
  // no arcs to them. They are tied here, where the top's timing sees the
  // constants.
  assign miss_data = {3'b000, lookup_miss_data[68:0]};

  // fill data to the band
  wire [127:0] fwr_data;

  rc_fill_path u_fill_path (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fwr_data    (fwr_data)
  );

  // rotation
  wire [4*ROT-1:0] rot_out_data;
  wire [4*ROT-1:0] rot_in_data;

  rc_rotation u_rotation (
    .clk          (core_clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .iss_valid    (iss_valid),
    .iss_marker   (iss_marker),
    .iss_y        (iss_y[1:0]),
    .rot_out_data (rot_out_data),
    .rot_in_data  (rot_in_data)
  );

  // drain
  wire   [3:0] drn_row_valid;
  wire   [3:0] drn_row;
  wire   [3:0] drn_credit;
  wire   [3:0] drn_out_valid;
  wire [511:0] drn_out_data;
  wire         last_expected;
  wire         beat_valid;
  wire [127:0] beat_data;
  wire         beat_last;
  wire         buffer_take;

  rc_drain #(
    .CAPACITY (OUT_DEPTH)
  ) u_drain (
    .clk           (core_clk),
    .reset         (core_reset),
    .iss_valid     (iss_valid),
    .iss_marker    (iss_marker),
    .iss_row       (iss_y[15:4]),
    .iss_polarity  (iss_polarity),
    .drn_base      (drn_base),
    .drn_claim     (drn_claim),
    .drn_swath     (drn_swath),
    .drn_row_valid (drn_row_valid),
    .drn_row       (drn_row),
    .drn_credit    (drn_credit),
    .drn_out_valid (drn_out_valid),
    .last_expected (last_expected),
    .last_entered  (beat_valid && beat_last),
    .buffer_take   (buffer_take)
  );

  rc_drain_chain u_drain_chain (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .drn_out_valid (drn_out_valid),
    .drn_out_data  (drn_out_data),
    .last_expected (last_expected),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last)
  );

  rc_out_buffer #(
    .DEPTH (OUT_DEPTH)
  ) u_out_buffer (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .take        (buffer_take),
    .out_valid   (buffer_out_valid),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_ready   (out_ready)
  );

  // An instance in the last band of the swath's rows (y 65472 to 65535): the
  // slices drop its rows past 65535, which would wrap into the band's first
  // rows (Mbalen-RC specification, Compositing).
  wire iss_last_band = &iss_y[15:6];

  // slices, west to east; scan_in and scan_out 4 to 6 are stitched by the
  // flow after synthesis
  wire [3:0] slice0_scan_out;
  wire [3:0] slice1_scan_out;
  wire [3:0] slice2_scan_out;
  wire [3:0] slice3_scan_out;

  // Chains 0 to 3 end in slice 3 at the east end and leave at the west
  // edge. Their outputs are held low while scan_en is low, so that the
  // crossing of the band is timed in shift mode only: in func mode it
  // missed output setup by 140.6 ps at SS (run R9).
  assign scan_out = {3'b000, slice3_scan_out & {4{scan_en}}};

  rc_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (lookup_scan_out),
    .scan_out      (slice0_scan_out),
    .slice_id      (2'd0),
    .iss_valid     (iss_valid),
    .iss_marker    (iss_marker),
    .iss_slot      (iss_slot),
    .iss_x         (iss_x),
    .iss_y         (iss_y[5:0]),
    .iss_last_band (iss_last_band),
    .iss_polarity  (iss_polarity),
    .fwr_valid     (fwr_valid),
    .fwr_slot      (fwr_slot),
    .fwr_row       (fwr_row),
    .fwr_data      (fwr_data),
    .rot_out_data  (rot_out_data[0*ROT +: ROT]),
    .rot_in_data   (rot_in_data[0*ROT +: ROT]),
    .drn_row_valid (drn_row_valid[0]),
    .drn_row       (drn_row),
    .drn_credit    (drn_credit[0]),
    .drn_out_valid (drn_out_valid[0]),
    .drn_out_data  (drn_out_data[0*128 +: 128])
  );

  rc_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice0_scan_out),
    .scan_out      (slice1_scan_out),
    .slice_id      (2'd1),
    .iss_valid     (iss_valid),
    .iss_marker    (iss_marker),
    .iss_slot      (iss_slot),
    .iss_x         (iss_x),
    .iss_y         (iss_y[5:0]),
    .iss_last_band (iss_last_band),
    .iss_polarity  (iss_polarity),
    .fwr_valid     (fwr_valid),
    .fwr_slot      (fwr_slot),
    .fwr_row       (fwr_row),
    .fwr_data      (fwr_data),
    .rot_out_data  (rot_out_data[1*ROT +: ROT]),
    .rot_in_data   (rot_in_data[1*ROT +: ROT]),
    .drn_row_valid (drn_row_valid[1]),
    .drn_row       (drn_row),
    .drn_credit    (drn_credit[1]),
    .drn_out_valid (drn_out_valid[1]),
    .drn_out_data  (drn_out_data[1*128 +: 128])
  );

  rc_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice1_scan_out),
    .scan_out      (slice2_scan_out),
    .slice_id      (2'd2),
    .iss_valid     (iss_valid),
    .iss_marker    (iss_marker),
    .iss_slot      (iss_slot),
    .iss_x         (iss_x),
    .iss_y         (iss_y[5:0]),
    .iss_last_band (iss_last_band),
    .iss_polarity  (iss_polarity),
    .fwr_valid     (fwr_valid),
    .fwr_slot      (fwr_slot),
    .fwr_row       (fwr_row),
    .fwr_data      (fwr_data),
    .rot_out_data  (rot_out_data[2*ROT +: ROT]),
    .rot_in_data   (rot_in_data[2*ROT +: ROT]),
    .drn_row_valid (drn_row_valid[2]),
    .drn_row       (drn_row),
    .drn_credit    (drn_credit[2]),
    .drn_out_valid (drn_out_valid[2]),
    .drn_out_data  (drn_out_data[2*128 +: 128])
  );

  rc_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice2_scan_out),
    .scan_out      (slice3_scan_out),
    .slice_id      (2'd3),
    .iss_valid     (iss_valid),
    .iss_marker    (iss_marker),
    .iss_slot      (iss_slot),
    .iss_x         (iss_x),
    .iss_y         (iss_y[5:0]),
    .iss_last_band (iss_last_band),
    .iss_polarity  (iss_polarity),
    .fwr_valid     (fwr_valid),
    .fwr_slot      (fwr_slot),
    .fwr_row       (fwr_row),
    .fwr_data      (fwr_data),
    .rot_out_data  (rot_out_data[3*ROT +: ROT]),
    .rot_in_data   (rot_in_data[3*ROT +: ROT]),
    .drn_row_valid (drn_row_valid[3]),
    .drn_row       (drn_row),
    .drn_credit    (drn_credit[3]),
    .drn_out_valid (drn_out_valid[3]),
    .drn_out_data  (drn_out_data[3*128 +: 128])
  );

endmodule
