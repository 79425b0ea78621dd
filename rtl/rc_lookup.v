`include "rc_params.vh"

module rc_lookup (
  input          core_clk,
  input          rst_n,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input    [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output   [3:0] scan_out,

  input          pkt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [127:0] pkt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output         pkt_ready,
  output         pkt_init_done,
  input    [4:0] cfg_miss_limit,

  output         miss_valid,
  output  [71:0] miss_data,
  input          miss_ready,

  input          fill_valid,
  input    [3:0] fill_id,
  output         fwr_valid,
  output   [7:0] fwr_slot,
  output   [3:0] fwr_row,

  output         iss_valid,
  output         iss_marker,
  output   [7:0] iss_slot,
  output   [8:0] iss_x,
  output  [15:0] iss_y,
  output         iss_polarity,

  input   [11:0] drn_base,
  input          drn_claim,
  input          drn_swath
);

  localparam [1:0] KIND_INSTANCE = 2'd0;
  localparam [1:0] KIND_CONFIG = 2'd1;
  localparam [1:0] KIND_INVALIDATE = 2'd1;
  localparam [1:0] KIND_MARKER = 2'd2;
  localparam [1:0] KIND_RESERVED = 2'd3;

  localparam [7:0] ADDRESS_INVALIDATE = 8'h01;
  localparam [7:0] ADDRESS_SWATH = 8'h03;

  wire clk = core_clk;

  assign scan_out = 4'h0;

  // reset and port registers
  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  wire reset = !rst_q;

  reg  [4:0] miss_limit_q;
  reg        fill_valid_q;
  reg  [3:0] fill_id_q;
  reg [11:0] drain_base_q;
  reg        drain_claim_q;
  reg        drain_swath_q;
  reg [12:0] open_limit;

  always @(posedge clk) begin
    if (reset) begin
      miss_limit_q <= 5'd16;
      fill_valid_q <= 1'b0;
      drain_base_q <= 12'h000;
      drain_claim_q <= 1'b0;
      drain_swath_q <= 1'b0;
      open_limit <= 13'd3;
    end else begin
      miss_limit_q <= cfg_miss_limit;
      fill_valid_q <= fill_valid;
      drain_base_q <= drn_base;
      drain_claim_q <= drn_claim;
      drain_swath_q <= drn_swath;
      open_limit <= {1'b0, drain_base_q} + 13'd3;
    end
  end

  always @(posedge clk) begin
    fill_id_q <= fill_id;
  end

  wire [4:0] miss_limit = (miss_limit_q == 5'd0) ? 5'd1 : ((miss_limit_q > 5'd16) ? 5'd16 : miss_limit_q);

  // probe edges are the odd edges after reset, tag writes use the even ones
  reg phase;

  always @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  wire probe_cycle = phase;
  wire write_cycle = !phase;

  // zero-key walk after reset
  reg [6:0] walk_set;
  reg       init_done;

  wire walking = !walk_set[6];

  always @(posedge clk) begin
    if (reset) begin
      walk_set <= 7'd0;
      init_done <= 1'b0;
    end else begin
      if (walking && write_cycle) begin
        walk_set <= walk_set + 7'd1;
      end
      init_done <= !walking;
    end
  end

  assign pkt_init_done = init_done;

  // pipeline state
  reg         s0_valid;
  reg   [1:0] s0_kind;
  reg  [82:0] s0_fields;

  reg         s1_valid;
  reg   [1:0] s1_kind;
  reg         s1_drop;
  reg         s1_swath;
  reg  [56:0] s1_key;
  reg         s1_polarity;
  reg   [8:0] s1_x;
  reg  [15:0] s1_y;
  reg   [5:0] s1_column_before;
  reg   [5:0] s1_column_after;
  reg  [12:0] s1_row_before;
  reg  [12:0] s1_row_after;
  reg  [12:0] s1_row_end;
  reg   [5:0] s1_set;
  reg   [3:0] s1_way_valid;
  reg   [3:0] s1_way_pending;
  reg   [2:0] s1_plru;

  reg         s2_valid;
  reg         s2_marker;
  reg         s2_allocate;
  reg  [56:0] s2_key;
  reg         s2_polarity;
  reg   [8:0] s2_x;
  reg  [15:0] s2_y;
  reg   [5:0] s2_set;
  reg   [1:0] s2_way;
  reg   [3:0] s2_id;
  reg         s2_present;
  reg         s2_open;
  reg         s2_unblocked;
  reg  [31:0] s2_blocked_by;
  reg [255:0] s2_set_data;

  reg  [12:0] marker_limit;
  reg  [12:0] ring_limit;
  reg  [12:0] swath_limit;
  reg         swath_parity;
  reg         pkt_ready_q;

  // cycle 0, input register
  wire s0_clk;

  rc_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (pkt_ready_q),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always @(posedge s0_clk) begin
    s0_kind <= pkt_data[127:126];
    s0_fields <= pkt_data[82:0];
  end

  wire s0_move = probe_cycle && s0_valid && !s1_valid;

  always @(posedge clk) begin
    if (reset) begin
      s0_valid <= 1'b0;
    end else if (pkt_ready_q) begin
      s0_valid <= pkt_valid;
    end else if (s0_move) begin
      s0_valid <= 1'b0;
    end
  end

  // cycle 1, set index, drop check, tag and flag read
  wire [56:0] s0_key = s0_fields[56:0];
  wire        s0_polarity = s0_fields[57];
  wire  [8:0] s0_x = s0_fields[66:58];
  wire [15:0] s0_y = s0_fields[82:67];
  wire [11:0] s0_tile_row = s0_fields[11:0];
  wire  [7:0] s0_address = s0_fields[7:0];
  wire        s0_instance = (s0_kind == KIND_INSTANCE);
  wire        s0_marker = (s0_kind == KIND_MARKER);
  wire        s0_config = (s0_kind == KIND_CONFIG);
  wire        s0_invalidate = s0_config && (s0_address == ADDRESS_INVALIDATE);
  wire        s0_swath = s0_config && (s0_address == ADDRESS_SWATH);
  wire        s0_closes = s0_marker || s0_swath;
  wire        s0_spans = (s0_y[3:0] != 4'h0);

  wire [5:0] s0_set = s0_key[5:0] ^ s0_key[11:6] ^ s0_key[17:12] ^ s0_key[23:18] ^ s0_key[29:24] ^ s0_key[35:30] ^ s0_key[41:36] ^ s0_key[47:42] ^ s0_key[53:48] ^ {3'b000, s0_key[56:54]};

  // a swath end closes every tile-row up to the last one named or touched.
  // Tile-row 4096 holds no row of the swath, so it is clamped to 4095.
  wire [12:0] swath_last = swath_limit - 13'd1;
  wire [11:0] swath_row = swath_last[12] ? 12'hfff : swath_last[11:0];

  // late instances and markers, and instances beyond the band ring
  wire [11:0] s0_first_row = s0_marker ? s0_tile_row : s0_y[15:4];
  wire        s0_late = ({1'b0, s0_first_row} < marker_limit);
  wire        s0_ahead = s0_spans ? ({1'b0, s0_y[15:4]} >= ring_limit) : ({1'b0, s0_y[15:4]} > ring_limit);

  reg s0_drop;

  always @(*) begin
    if (s0_swath) begin
      s0_drop = (swath_limit == 13'd0);
    end else if (s0_invalidate) begin
      s0_drop = 1'b0;
    end else if (s0_instance) begin
      s0_drop = s0_late || s0_ahead;
    end else begin
      s0_drop = s0_late;
    end
  end

  // a swath end goes on as a marker, any other write but INVALIDATE as a
  // reserved packet
  wire [1:0] s0_path_kind = s0_swath ? KIND_MARKER : ((s0_config && !s0_invalidate) ? KIND_RESERVED : s0_kind);
  wire [1:0] s0_end_step = (s0_instance && s0_spans) ? 2'd2 : 2'd1;

  wire s1_clk;

  rc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_move),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_kind <= s0_path_kind;
    s1_drop <= s0_drop;
    s1_swath <= s0_swath;
    s1_key <= s0_key;
    s1_polarity <= s0_closes ? s0_swath : s0_polarity;
    s1_x <= s0_closes ? 9'h000 : s0_x;
    s1_y <= s0_swath ? {swath_row, 4'h0} : (s0_marker ? {s0_tile_row, 4'h0} : s0_y);
    s1_set <= s0_closes ? 6'd0 : s0_set;
    s1_column_before <= {s0_x[8], s0_x[8:4]} - 6'd1;
    s1_column_after <= {s0_x[8], s0_x[8:4]} + 6'd1;
    s1_row_before <= {1'b0, s0_y[15:4]} - 13'd1;
    s1_row_after <= {1'b0, s0_y[15:4]} + 13'd1;
    s1_row_end <= {1'b0, s0_first_row} + {11'd0, s0_end_step};
  end

  // a held packet probes again, so its tags and flags are always fresh
  wire [5:0] read_set = s1_valid ? s1_set : s0_set;
  wire       probe_read = probe_cycle && (s1_valid || s0_valid);

  wire       flags_clear;
  wire       flags_allocate;
  wire       flags_touch;
  wire [7:0] s2_slot = {s2_set, s2_way};
  wire       complete_valid;
  wire [7:0] complete_slot;
  wire [3:0] read_valid;
  wire [3:0] read_pending;
  wire [2:0] read_plru;

  rc_lookup_flags u_flags (
    .clk           (clk),
    .reset         (reset),
    .clear         (flags_clear),
    .allocate      (flags_allocate),
    .allocate_slot (s2_slot),
    .touch         (flags_touch),
    .touch_slot    (s2_slot),
    .complete      (complete_valid),
    .complete_slot (complete_slot),
    .read_set      (read_set),
    .read_valid    (read_valid),
    .read_pending  (read_pending),
    .read_plru     (read_plru)
  );

  always @(posedge clk) begin
    if (probe_cycle) begin
      s1_way_valid <= read_valid;
      s1_way_pending <= read_pending;
      s1_plru <= read_plru;
    end
  end

  // tag array port
  wire         tag_write = write_cycle && (walking || (s2_valid && s2_allocate));
  wire         tag_enable = probe_read || tag_write;
  wire   [5:0] tag_address = write_cycle ? (walking ? walk_set[5:0] : s2_set) : read_set;
  wire [255:0] tag_write_data;

  // the new key goes into its way as the set is written
  genvar field;

  generate
    for (field = 0; field < 4; field = field + 1) begin : g_write_field
      wire [63:0] allocated_field = (s2_way == field) ? {7'h00, s2_key} : s2_set_data[64*field +: 64];
      assign tag_write_data[64*field +: 64] = walking ? 64'h0 : allocated_field;
    end
  endgenerate

  wire [255:0] tag_read_data;

  rc_tag_ram u_tag_ram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // cycle 2, compare, victim and overlap vector
  wire s1_instance = s1_valid && (s1_kind == KIND_INSTANCE) && !s1_drop;
  wire s1_marker = s1_valid && (s1_kind == KIND_MARKER) && !s1_drop;
  wire s1_invalidate = s1_valid && (s1_kind == KIND_INVALIDATE);

  // the allocation ahead reaches the array only at the end of this cycle.
  // Its set and key are compared in the probe cycle, while it is in cycle 3.
  reg  [3:0] bypass_way;
  reg        bypass_match;

  wire [56:0] read_key = s1_valid ? s1_key : s0_key;

  always @(posedge clk) begin
    if (reset) begin
      bypass_way <= 4'b0000;
    end else if (probe_cycle && s2_valid && s2_allocate && (s2_set == read_set)) begin
      bypass_way <= 4'b0001 << s2_way;
    end else begin
      bypass_way <= 4'b0000;
    end
  end

  always @(posedge clk) begin
    bypass_match <= (s2_key == read_key);
  end

  wire   [3:0] key_match;
  wire [255:0] probed_set;

  genvar way;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire [56:0] stored_key = tag_read_data[64*way +: 57];
      assign key_match[way] = bypass_way[way] ? bypass_match : (stored_key == s1_key);
      assign probed_set[64*way +: 64] = bypass_way[way] ? {7'h00, s2_key} : tag_read_data[64*way +: 64];
    end
  endgenerate

  wire [3:0] hit_ways = s1_way_valid & key_match;
  wire       hit = |hit_ways;
  wire [1:0] hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};

  wire [3:0] scoreboard_ways;
  wire [3:0] inflight_ways;
  wire [3:0] locked_ways = s1_way_pending | scoreboard_ways | inflight_ways;
  wire       victim_found;
  wire [1:0] victim_way;

  rc_plru_victim u_victim (
    .valid  (s1_way_valid),
    .locked (locked_ways),
    .plru   (s1_plru),
    .found  (victim_found),
    .way    (victim_way)
  );

  wire       miss_free_found;
  wire [3:0] miss_free_id;
  wire [4:0] miss_in_use;
  wire       miss_queue_space;
  wire [5:0] waiting_count;
  wire       inflight_empty;

  wire miss = s1_instance && !hit;
  wire can_allocate = victim_found && miss_free_found && (miss_in_use < miss_limit) && miss_queue_space;
  wire invalidate_ready = (waiting_count == 6'd0) && (miss_in_use == 5'd0) && inflight_empty;
  wire hold = (miss && !can_allocate) || (s1_invalidate && !invalidate_ready);
  wire advance = write_cycle && s1_valid && !hold;

  wire [1:0] s1_way = miss ? victim_way : hit_way;
  wire [3:0] complete_ways = (complete_valid && (complete_slot[7:2] == s1_set)) ? (4'b0001 << complete_slot[1:0]) : 4'b0000;
  wire [3:0] present_ways = ~s1_way_pending | complete_ways;
  wire       s1_present = |(hit_ways & present_ways);
  wire       s1_spans = (s1_y[3:0] != 4'h0);
  // a marker writes no band row, so only instances wait for an open ring slot
  wire       s1_open = s1_marker || (s1_spans ? ({1'b0, s1_y[15:4]} < open_limit) : ({1'b0, s1_y[15:4]} <= open_limit));

  wire [31:0] probe_blocked;
  wire        s1_unblocked = !(|probe_blocked) && s1_open;

  assign flags_clear = write_cycle && s1_invalidate && invalidate_ready;

  // tile-row state of the swath
  wire swath_end = write_cycle && s1_marker && s1_swath;

  always @(posedge clk) begin
    if (reset || swath_end) begin
      marker_limit <= 13'd0;
      ring_limit <= 13'd3;
    end else if (write_cycle && s1_marker) begin
      marker_limit <= {1'b0, s1_y[15:4]} + 13'd1;
      ring_limit <= {1'b0, s1_y[15:4]} + 13'd4;
    end
  end

  always @(posedge clk) begin
    if (reset || swath_end) begin
      swath_limit <= 13'd0;
    end else if (write_cycle && (s1_instance || s1_marker) && (s1_row_end > swath_limit)) begin
      swath_limit <= s1_row_end;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      swath_parity <= 1'b0;
    end else if (swath_end) begin
      swath_parity <= !swath_parity;
    end
  end

  wire s2_clk;

  rc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (write_cycle && s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_marker <= s1_marker;
    s2_allocate <= miss;
    s2_key <= s1_key;
    s2_polarity <= s1_polarity;
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_set <= s1_set;
    s2_way <= s1_marker ? 2'd0 : s1_way;
    s2_id <= miss_free_id;
    s2_present <= s1_present;
    s2_open <= s1_open;
    s2_unblocked <= s1_unblocked;
    s2_blocked_by <= probe_blocked;
    s2_set_data <= probed_set;
  end

  always @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (probe_cycle) begin
      s1_valid <= s1_valid || s0_valid;
    end else begin
      s1_valid <= s1_valid && hold;
      s2_valid <= advance && (s1_instance || s1_marker);
    end
  end

  // cycle 3, issue decision and table updates
  wire s2_active = probe_cycle && s2_valid;

  // issue slots float, and the next one is the first probe edge a full
  // interval after the last issue, so a lone hit always issues in cycle 3
  localparam integer SLOT_GAP = `RC_ISSUE_INTERVAL - 1;

  reg [1:0] slot_wait;
  wire      issue;

  always @(posedge clk) begin
    if (reset) begin
      slot_wait <= 2'd0;
    end else if (issue) begin
      slot_wait <= SLOT_GAP[1:0];
    end else if (slot_wait != 2'd0) begin
      slot_wait <= slot_wait - 2'd1;
    end
  end

  wire slot_open = probe_cycle && (slot_wait == 2'd0) && !drain_claim_q;

  wire        any_eligible;
  wire        entry_marker;
  wire  [8:0] entry_x;
  wire [15:0] entry_y;
  wire        entry_polarity;
  wire  [7:0] entry_slot;

  wire issue_entry = slot_open && any_eligible;
  wire issue_new = slot_open && !any_eligible && s2_active && s2_unblocked && (s2_marker || s2_present);
  wire insert = s2_active && !issue_new;
  wire insert_present = s2_present || (complete_valid && (complete_slot == s2_slot));

  assign flags_allocate = s2_active && s2_allocate;
  assign flags_touch = s2_active && !s2_marker;

  rc_scoreboard u_scoreboard (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .probe_marker        (s1_marker),
    .probe_x             (s1_x),
    .probe_y             (s1_y),
    .probe_column_before (s1_column_before),
    .probe_column_after  (s1_column_after),
    .probe_row_before    (s1_row_before),
    .probe_row_after     (s1_row_after),
    .probe_polarity      (s1_polarity),
    .probe_set           (s1_set),
    .probe_blocked       (probe_blocked),
    .referenced_ways     (scoreboard_ways),
    .insert_valid        (insert),
    .insert_marker       (s2_marker),
    .insert_x            (s2_x),
    .insert_y            (s2_y),
    .insert_polarity     (s2_polarity),
    .insert_slot         (s2_slot),
    .insert_present      (insert_present),
    .insert_open         (s2_open),
    .insert_blocked_by   (s2_blocked_by),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot),
    .open_limit          (open_limit),
    .issue_entry         (issue_entry),
    .any_eligible        (any_eligible),
    .issue_marker        (entry_marker),
    .issue_x             (entry_x),
    .issue_y             (entry_y),
    .issue_polarity      (entry_polarity),
    .issue_slot          (entry_slot),
    .waiting_count       (waiting_count)
  );

  // issue register
  reg        iss_valid_q;
  reg        iss_marker_q;
  reg  [7:0] iss_slot_q;
  reg  [8:0] iss_x_q;
  reg [15:0] iss_y_q;
  reg        iss_polarity_q;

  assign issue = issue_entry || issue_new;
  wire issue_clk;

  rc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      iss_valid_q <= 1'b0;
    end else begin
      iss_valid_q <= issue;
    end
  end

  always @(posedge issue_clk) begin
    if (reset) begin
      iss_marker_q <= 1'b0;
      iss_slot_q <= 8'h00;
      iss_x_q <= 9'h000;
      iss_y_q <= 16'h0000;
      iss_polarity_q <= 1'b0;
    end else begin
      iss_marker_q <= issue_entry ? entry_marker : s2_marker;
      iss_slot_q <= issue_entry ? entry_slot : s2_slot;
      iss_x_q <= issue_entry ? entry_x : s2_x;
      iss_y_q <= issue_entry ? entry_y : s2_y;
      iss_polarity_q <= issue_entry ? entry_polarity : s2_polarity;
    end
  end

  assign iss_valid = iss_valid_q;
  assign iss_marker = iss_marker_q;
  assign iss_slot = iss_slot_q;
  assign iss_x = iss_x_q;
  assign iss_y = iss_y_q;
  assign iss_polarity = iss_polarity_q;

  wire issue_instance = issue_entry ? !entry_marker : (issue_new && !s2_marker);

  rc_lookup_inflight u_inflight (
    .clk             (clk),
    .reset           (reset),
    .issue           (issue_instance),
    .issue_slot      (issue_entry ? entry_slot : s2_slot),
    .probe_set       (s1_set),
    .referenced_ways (inflight_ways),
    .empty           (inflight_empty)
  );

  // misses and fills
  rc_miss_table u_miss_table (
    .clk            (clk),
    .reset          (reset),
    .allocate       (flags_allocate),
    .allocate_id    (s2_id),
    .allocate_slot  (s2_slot),
    .free_found     (miss_free_found),
    .free_id        (miss_free_id),
    .in_use         (miss_in_use),
    .fill_valid     (fill_valid_q),
    .fill_id        (fill_id_q),
    .fwr_valid      (fwr_valid),
    .fwr_slot       (fwr_slot),
    .fwr_row        (fwr_row),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot)
  );

  rc_miss_queue u_miss_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .push        (flags_allocate),
    .push_data   ({3'b000, s2_id, s2_set, s2_way, s2_key}),
    .has_space   (miss_queue_space),
    .miss_valid  (miss_valid),
    .miss_data   (miss_data),
    .miss_ready  (miss_ready)
  );

  // a packet is taken only in a write cycle, and only when the input
  // register will be free and the scoreboard has room for every packet
  // already in the pipeline.
  wire [5:0] pipeline_count = {5'd0, s0_valid} + {5'd0, s1_valid} + {5'd0, s2_valid} + 6'd1;
  wire       room = ({1'b0, waiting_count} + {1'b0, pipeline_count}) <= 7'd32;

  // nothing follows a swath end until the drain has emptied the swath
  wire       swath_wait = (s0_valid && s0_swath) || (drain_swath_q != swath_parity);

  always @(posedge clk) begin
    if (reset) begin
      pkt_ready_q <= 1'b0;
    end else begin
      pkt_ready_q <= probe_cycle && init_done && (!s0_valid || !s1_valid) && room && !swath_wait;
    end
  end

  assign pkt_ready = pkt_ready_q;

endmodule
