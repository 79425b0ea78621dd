module rc_scoreboard_entry (
  input         clk,
  input         reset,
  input         test_enable,

  input         insert,
  input         insert_marker,
  input   [8:0] insert_x,
  input  [15:0] insert_y,
  input         insert_polarity,
  input   [7:0] insert_slot,
  input         insert_present,
  input         insert_open,
  input  [31:0] insert_blocked_by,
  input         issue,

  input         complete_valid,
  input   [7:0] complete_slot,
  input  [12:0] open_limit,

  input         probe_marker,
  input   [8:0] probe_x,
  input  [15:0] probe_y,
  input   [5:0] probe_column_before,
  input   [5:0] probe_column_after,
  input  [12:0] probe_row_before,
  input  [12:0] probe_row_after,
  input         probe_polarity,
  input   [5:0] probe_set,

  input  [31:0] waiting_vector,
  input  [31:0] older_vector,

  output        waiting,
  output        eligible,
  output        probe_blocked,
  output  [3:0] referenced_ways,
  output        marker,
  output  [8:0] x,
  output [15:0] y,
  output        polarity,
  output  [7:0] slot
);

  wire entry_clk;

  reg        marker_q;
  reg  [8:0] x_q;
  reg [15:0] y_q;
  reg        polarity_q;
  reg  [7:0] slot_q;
  reg [31:0] blocked_by_q;

  reg waiting_q;
  reg present_q;
  reg open_q;
  reg eligible_q;

  // payload, written only on insert
  rc_clock_gate u_gate (
    .clk         (clk),
    .enable      (insert),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    marker_q <= insert_marker;
    x_q <= insert_x;
    y_q <= insert_y;
    polarity_q <= insert_polarity;
    slot_q <= insert_slot;
    blocked_by_q <= insert_blocked_by;
  end

  // state
  wire complete_here = complete_valid && (complete_slot == slot_q);
  wire spans_two_rows = (y_q[3:0] != 4'h0);
  wire rows_open = spans_two_rows ? ({1'b0, y_q[15:4]} < open_limit) : ({1'b0, y_q[15:4]} <= open_limit);

  // a stale dependence on a reused entry is masked by the age order
  wire blocked = |(blocked_by_q & older_vector & waiting_vector);

  always @(posedge clk) begin
    if (reset) begin
      waiting_q <= 1'b0;
      present_q <= 1'b0;
      open_q <= 1'b0;
      eligible_q <= 1'b0;
    end else begin
      if (insert) begin
        waiting_q <= 1'b1;
      end else if (issue) begin
        waiting_q <= 1'b0;
      end
      if (insert) begin
        present_q <= insert_present;
        open_q <= insert_open;
      end else begin
        present_q <= present_q || complete_here;
        open_q <= marker_q || rows_open;
      end
      eligible_q <= waiting_q && !blocked && (marker_q || present_q) && open_q;
    end
  end

  // probe against this entry
  wire overlaps;

  rc_lookup_overlap u_overlap (
    .probe_marker        (probe_marker),
    .probe_x             (probe_x),
    .probe_y             (probe_y),
    .probe_column_before (probe_column_before),
    .probe_column_after  (probe_column_after),
    .probe_row_before    (probe_row_before),
    .probe_row_after     (probe_row_after),
    .probe_polarity      (probe_polarity),
    .entry_marker        (marker_q),
    .entry_x             (x_q),
    .entry_y             (y_q),
    .entry_polarity      (polarity_q),
    .blocks              (overlaps)
  );

  assign probe_blocked = waiting_q && overlaps;

  wire refers_to_set = waiting_q && !marker_q && (slot_q[7:2] == probe_set);

  assign referenced_ways[0] = refers_to_set && (slot_q[1:0] == 2'd0);
  assign referenced_ways[1] = refers_to_set && (slot_q[1:0] == 2'd1);
  assign referenced_ways[2] = refers_to_set && (slot_q[1:0] == 2'd2);
  assign referenced_ways[3] = refers_to_set && (slot_q[1:0] == 2'd3);

  assign waiting = waiting_q;
  assign eligible = eligible_q;
  assign marker = marker_q;
  assign x = x_q;
  assign y = y_q;
  assign polarity = polarity_q;
  assign slot = slot_q;

endmodule
