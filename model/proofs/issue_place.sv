module issue_place (
  input clk
);
  (* anyseq *)   wire       reset;
  (* anyconst *) wire [1:0] slice_id;
  (* anyseq *)   wire       want_issue;
  (* anyseq *)   wire       next_marker;
  (* anyseq *)   wire [7:0] next_slot;
  (* anyseq *)   wire [8:0] next_x;
  (* anyseq *)   wire [5:0] next_y;
  (* anyseq *)   wire       next_last_band;
  (* anyseq *)   wire       next_polarity;

  // The lookup's issue register loads only on an issue or a reset, and
  // issues come a full interval apart. The lookup and the slices register
  // the same partition reset.
  reg       iss_valid = 1'b0;
  reg       iss_marker = 1'b0;
  reg [7:0] iss_slot = 8'd0;
  reg [8:0] iss_x = 9'd0;
  reg [5:0] iss_y = 6'd0;
  reg       iss_last_band = 1'b0;
  reg       iss_polarity = 1'b0;
  reg [1:0] slot_wait = 2'd0;

`ifdef FREE_BUS
  wire issue = want_issue;
  wire load = 1'b1;
`else
  wire issue = want_issue && (slot_wait == 2'd0);
  wire load = issue;
`endif

  always @(posedge clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
      slot_wait <= 2'd0;
      iss_marker <= 1'b0;
      iss_slot <= 8'd0;
      iss_x <= 9'd0;
      iss_y <= 6'd0;
      iss_last_band <= 1'b0;
      iss_polarity <= 1'b0;
    end else begin
      iss_valid <= issue;
      if (issue)
        slot_wait <= 2'd3;
      else if (slot_wait != 2'd0)
        slot_wait <= slot_wait - 2'd1;
      if (load) begin
        iss_marker <= next_marker;
        iss_slot <= next_slot;
        iss_x <= next_x;
        iss_y <= next_y;
        iss_last_band <= next_last_band;
        iss_polarity <= next_polarity;
      end
    end
  end

  wire  [3:0] tile_read_a, tile_read_b;
  wire [31:0] tile_slot_a, tile_slot_b;
  wire  [3:0] rot_step_a, rot_step_b;
  wire        rot_in_load_a, rot_in_load_b;
  wire  [7:0] read_a, read_b;
  wire  [2:0] offset_a, offset_b;
  wire  [7:0] pick_a, pick_b;
  wire [11:0] high_a, high_b;
  wire  [5:0] row_a, row_b;
  wire  [1:0] source_a, source_b;
  wire        polarity_a, polarity_b;

  rc_slice_issue u_a (
    .clk (clk), .reset (reset), .slice_id (slice_id),
    .iss_valid (iss_valid), .iss_marker (iss_marker), .iss_slot (iss_slot), .iss_x (iss_x),
    .iss_y (iss_y), .iss_last_band (iss_last_band), .iss_polarity (iss_polarity),
    .tile_read (tile_read_a), .tile_slot (tile_slot_a), .rot_step (rot_step_a), .rot_in_load (rot_in_load_a),
    .place_read (read_a), .place_offset (offset_a), .place_pick (pick_a), .place_high (high_a),
    .place_row (row_a), .place_source (source_a), .place_polarity (polarity_a)
  );

  `ISSUE_B u_b (
    .clk (clk), .reset (reset), .slice_id (slice_id),
    .iss_valid (iss_valid), .iss_marker (iss_marker), .iss_slot (iss_slot), .iss_x (iss_x),
    .iss_y (iss_y), .iss_last_band (iss_last_band), .iss_polarity (iss_polarity),
    .tile_read (tile_read_b), .tile_slot (tile_slot_b), .rot_step (rot_step_b), .rot_in_load (rot_in_load_b),
    .place_read (read_b), .place_offset (offset_b), .place_pick (pick_b), .place_high (high_b),
    .place_row (row_b), .place_source (source_b), .place_polarity (polarity_b)
  );

  // The band takes offset and polarity only into a lane that reads in that
  // cycle, so they are compared only then.
  always @* begin
    assert (tile_read_a == tile_read_b);
    assert (tile_slot_a == tile_slot_b);
    assert (rot_step_a == rot_step_b);
    assert (rot_in_load_a == rot_in_load_b);
    assert (read_a == read_b);
    assert (pick_a == pick_b);
    assert (high_a == high_b);
    assert (row_a == row_b);
    assert (source_a == source_b);
    assert (read_a == 8'd0 || offset_a == offset_b);
    assert (read_a == 8'd0 || polarity_a == polarity_b);
  end
endmodule
