`include "rc_params.vh"

module rc_lookup_inflight (
  input        clk,
  input        reset,
  input        issue,
  input  [7:0] issue_slot,
  input  [5:0] probe_set,
  output [3:0] referenced_ways,
  output       empty
);

  // an issued instance reads its tile up to cycle 4 + interval, which is
  // 1 + interval cycles after its issue edge, so two trackers are enough
  localparam integer HOLD_CYCLES = 1 + `RC_ISSUE_INTERVAL;

  reg [2:0] remaining_0;
  reg [2:0] remaining_1;
  reg [7:0] slot_0;
  reg [7:0] slot_1;
  reg       next_tracker;

  wire busy_0 = (remaining_0 != 3'd0);
  wire busy_1 = (remaining_1 != 3'd0);

  always @(posedge clk) begin
    if (reset) begin
      remaining_0 <= 3'd0;
      remaining_1 <= 3'd0;
      next_tracker <= 1'b0;
    end else begin
      if (issue && !next_tracker) begin
        remaining_0 <= HOLD_CYCLES[2:0];
      end else if (busy_0) begin
        remaining_0 <= remaining_0 - 3'd1;
      end
      if (issue && next_tracker) begin
        remaining_1 <= HOLD_CYCLES[2:0];
      end else if (busy_1) begin
        remaining_1 <= remaining_1 - 3'd1;
      end
      if (issue) begin
        next_tracker <= !next_tracker;
      end
    end
  end

  always @(posedge clk) begin
    if (issue && !next_tracker) begin
      slot_0 <= issue_slot;
    end
    if (issue && next_tracker) begin
      slot_1 <= issue_slot;
    end
  end

  wire [3:0] ways_0 = (busy_0 && (slot_0[7:2] == probe_set)) ? (4'b0001 << slot_0[1:0]) : 4'b0000;
  wire [3:0] ways_1 = (busy_1 && (slot_1[7:2] == probe_set)) ? (4'b0001 << slot_1[1:0]) : 4'b0000;

  assign referenced_ways = ways_0 | ways_1;
  assign empty = !busy_0 && !busy_1;

endmodule
