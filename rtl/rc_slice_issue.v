`include "rc_params.vh"

module rc_slice_issue (
  input                           clk,
  input                           reset,
  input                     [1:0] slice_id,

  input                           iss_valid,
  input                           iss_marker,
  input                     [7:0] iss_slot,
  input                     [8:0] iss_x,
  input                     [5:0] iss_y,
  input                           iss_last_band,
  input                           iss_polarity,

  output                    [3:0] tile_read,
  output                   [31:0] tile_slot,
  output [`RC_ISSUE_INTERVAL-1:0] rot_step,
  output                          rot_in_load,

  output                    [7:0] place_read,
  output                    [2:0] place_offset,
  output                    [7:0] place_pick,
  output                   [11:0] place_high,
  output                    [5:0] place_row,
  output                    [1:0] place_source,
  output                          place_polarity
);

  localparam ROWS = `RC_ROWS_PER_CYCLE;
  localparam STEPS = `RC_ISSUE_INTERVAL;
  localparam STAGES = 3 + STEPS;
  localparam [3:0] ROW_STEP = (ROWS == 2) ? 4'd2 : 4'd1;
  localparam [1:0] LAST_STEP = (STEPS == 2) ? 2'd1 : 2'd3;

  // issue input register, cycle 5
  reg       valid_q;
  reg       marker_q;
  reg [7:0] slot_q;
  reg [8:0] x_q;
  reg [5:0] y_q;
  reg       last_band_q;
  reg       polarity_q;

  always @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= iss_valid;
  end

  always @(posedge clk) begin
    marker_q <= iss_marker;
    slot_q <= iss_slot;
    x_q <= iss_x;
    y_q <= iss_y;
    last_band_q <= iss_last_band;
    polarity_q <= iss_polarity;
  end

  // instance in cycle 5 + t, markers dropped
  wire [STAGES-1:0] live;
  reg  [STAGES-1:1] live_q;

  assign live = {live_q, valid_q && !marker_q};

  always @(posedge clk) begin
    if (reset)
      live_q <= {(STAGES-1){1'b0}};
    else
      live_q <= live[STAGES-2:0];
  end

  // slot in cycle 5 + t
  wire [8*STEPS-1:0] slots;
  reg  [8*STEPS-1:8] slot_line_q;

  assign slots = {slot_line_q, slot_q};

  always @(posedge clk) begin
    slot_line_q <= slots[8*STEPS-9:0];
  end

  // tile reads and output register steps
  genvar sram;
  generate
    for (sram = 0; sram < 4; sram = sram + 1) begin : g_sram
      assign tile_read[sram] = live[sram / ROWS];
      assign tile_slot[8*sram +: 8] = slots[8*(sram / ROWS) +: 8];
    end
  endgenerate

  assign rot_step = live[STEPS:1];
  assign rot_in_load = |live[STEPS+2:3];

  // First local row, from the first band row at or after y that belongs
  // here. Local rows 16 and up lie in the next band; in the last band of
  // the swath's rows (y 65472 to 65535) they are rows past 65535, which are
  // dropped.
  wire       round_up = (y_q[1:0] > slice_id);
  wire [4:0] first_row = {1'b0, y_q[5:2]} + {4'b0000, round_up};

  // destination side, delayed to cycle 8
  reg [8:0] x_c6;
  reg [8:0] x_c7;
  reg [8:0] x_c8;
  reg [4:0] row_c6;
  reg [4:0] row_c7;
  reg [4:0] row_c8;
  reg       last_band_c6;
  reg       last_band_c7;
  reg       last_band_c8;
  reg       polarity_c6;
  reg       polarity_c7;
  reg       polarity_c8;

  always @(posedge clk) begin
    x_c6 <= x_q;
    x_c7 <= x_c6;
    x_c8 <= x_c7;
    row_c6 <= first_row;
    row_c7 <= row_c6;
    row_c8 <= row_c7;
    last_band_c6 <= last_band_q;
    last_band_c7 <= last_band_c6;
    last_band_c8 <= last_band_c7;
    polarity_c6 <= polarity_q;
    polarity_c7 <= polarity_c6;
    polarity_c8 <= polarity_c7;
  end

  // bank controls for cycle 9
  wire  [5:0] first_word = x_c8[8:3];
  wire  [2:0] offset = x_c8[2:0];
  wire  [1:0] last_pick = (offset == 3'd0) ? 2'd1 : 2'd2;
  wire  [3:0] enable_d;
  wire  [7:0] pick_d;
  wire [11:0] high_d;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      localparam [1:0] BANK = bank;
      localparam [3:0] CARRY = 4'b1110 << bank;
      wire [1:0] pick = BANK - first_word[1:0];
      wire       carry = CARRY[first_word[1:0]];
      wire [4:0] word_high = {first_word[5], first_word[5:2]} + {4'b0000, carry};

      // words outside 0 to 31 are dropped
      assign enable_d[bank] = (pick <= last_pick) && (word_high[4:3] == 2'b00);
      assign pick_d[2*bank +: 2] = pick;
      assign high_d[3*bank +: 3] = word_high[2:0];
    end
  endgenerate

  // row steps, pair A then pair B or one row a cycle
  reg        place_valid_q;
  reg  [1:0] place_step_q;
  reg  [4:0] place_base_q;
  reg        place_last_band_q;
  reg  [5:0] place_row_q;
  reg  [7:0] place_read_q;
  reg  [1:0] place_source_q;
  reg  [2:0] place_offset_q;
  reg  [3:0] place_enable_q;
  reg  [7:0] place_pick_q;
  reg [11:0] place_high_q;
  reg        place_polarity_q;

  wire       place_start = live[3];
  wire       place_more = place_valid_q && (place_step_q != LAST_STEP);
  wire       place_next = place_start || place_more;
  wire [4:0] base_d = place_start ? row_c8 : place_base_q + {1'b0, ROW_STEP};
  wire       last_band_d = place_start ? last_band_c8 : place_last_band_q;

  // group g takes whichever of rows base and base + 1 has parity g
  wire [2:0] group0_row = base_d[3:1] + {2'b00, base_d[0]};
  wire [2:0] group1_row = base_d[3:1];
  wire [1:0] source_d = {!base_d[0], base_d[0]};
  wire [1:0] active_d = (ROWS == 2) ? 2'b11 : {base_d[0], !base_d[0]};
  wire [3:0] banks_d = place_start ? enable_d : place_enable_q;

  // a group's row past local row 15 in the last band is not written: the
  // even row of the step is base + base[0], the odd row base | 1
  wire [4:0] even_row = base_d + {4'b0000, base_d[0]};
  wire [1:0] kept_d = {!(last_band_d && base_d[4]), !(last_band_d && even_row[4])};

  // register file reads of the next cycle, lane 4 * group + bank
  wire [7:0] read_d = {banks_d & {4{active_d[1] && kept_d[1]}}, banks_d & {4{active_d[0] && kept_d[0]}}};

  always @(posedge clk) begin
    if (reset) begin
      place_valid_q <= 1'b0;
      place_read_q <= 8'd0;
    end else begin
      place_valid_q <= place_next;
      place_read_q <= read_d & {8{place_next}};
    end
  end

  always @(posedge clk) begin
    if (place_next) begin
      place_step_q <= place_start ? 2'd0 : place_step_q + 2'd1;
      place_base_q <= base_d;
      place_last_band_q <= last_band_d;
      place_row_q <= {group1_row, group0_row};
      place_source_q <= source_d;
    end
    if (place_start) begin
      place_offset_q <= offset;
      place_enable_q <= enable_d;
      place_pick_q <= pick_d;
      place_high_q <= high_d;
      place_polarity_q <= polarity_c8;
    end
  end

  assign place_read = place_read_q;
  assign place_offset = place_offset_q;
  assign place_pick = place_pick_q;
  assign place_high = place_high_q;
  assign place_row = place_row_q;
  assign place_source = place_source_q;
  assign place_polarity = place_polarity_q;

endmodule
