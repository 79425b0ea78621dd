`include "rc_params.vh"

module rc_drain #(
  parameter CAPACITY = 10
) (
  input         clk,
  input         reset,

  input         iss_valid,
  input         iss_marker,
  input  [11:0] iss_row,
  input         iss_polarity,

  output [11:0] drn_base,
  output        drn_claim,
  output        drn_swath,

  output  [3:0] drn_row_valid,
  output  [3:0] drn_row,
  output  [3:0] drn_credit,
  input   [3:0] drn_out_valid,

  output        last_expected,
  input         last_entered,
  input         buffer_take
);

  // a marker issued in cycle 3 closes at the end of cycle 11, or 13 at 16 pixels
  localparam CLOSE_STAGES = (`RC_SLICE_PIXELS == 32) ? 7 : 9;

  localparam [1:0] STATE_BOUNDARY = 2'd0;
  localparam [1:0] STATE_RUN = 2'd1;
  localparam [1:0] STATE_LAST = 2'd2;

  // marker in cycle 5 + t
  reg     [CLOSE_STAGES-1:0] close_valid;
  reg  [12*CLOSE_STAGES-1:0] close_row;
  reg     [CLOSE_STAGES-1:0] close_swath;

  always @(posedge clk) begin
    if (reset)
      close_valid <= {CLOSE_STAGES{1'b0}};
    else
      close_valid <= {close_valid[CLOSE_STAGES-2:0], iss_valid && iss_marker};
  end

  // a marker with polarity 1 ends the swath
  always @(posedge clk) begin
    close_row <= {close_row[12*CLOSE_STAGES-13:0], iss_row};
    close_swath <= {close_swath[CLOSE_STAGES-2:0], iss_polarity};
  end

  wire        close = close_valid[CLOSE_STAGES-1];
  wire        close_end = close && close_swath[CLOSE_STAGES-1];
  wire [12:0] close_limit = {1'b0, close_row[12*CLOSE_STAGES-1 -: 12]} + 13'd1;

  // tile-row bounds: base is the oldest not drained, closed is one past
  // the highest closed. Both have 13 bits, so that a marker for tile-row
  // 4095 closes up to 4096.
  reg  [1:0] state;
  reg [12:0] base;
  reg [12:0] closed;
  reg        swath_pending;
  reg        swath_level;

  // tile-row boundary: the last tile-row has entered the output buffer and
  // no row of the next one has been requested. A drain hold acts here.
  // whether a closed tile-row waits is registered from the next values of
  // base and closed, because start fans out to registers along the band
  reg pending;

  wire at_boundary = (state == STATE_BOUNDARY);
  wire start = at_boundary && pending;

  // swath end: once every tile-row up to the flagged marker has left, base
  // and closed return to 0 and the level to the lookup toggles
  wire swath_done = at_boundary && swath_pending && !pending;

  always @(posedge clk) begin
    if (reset) begin
      swath_pending <= 1'b0;
      swath_level <= 1'b0;
    end else begin
      if (swath_done)
        swath_pending <= 1'b0;
      else if (close_end)
        swath_pending <= 1'b1;
      if (swath_done)
        swath_level <= !swath_level;
    end
  end

  // markers issue in order with rising tile-rows, so a close only moves
  // the bound up
  always @(posedge clk) begin
    if (reset) begin
      closed <= 13'd0;
    end else begin
      if (swath_done)
        closed <= 13'd0;
      else if (close)
        closed <= close_limit;
    end
  end

  // turns: slice 0 to 3 for each of the four row steps
  reg  [1:0] step;
  reg  [1:0] turn;
  reg  [4:0] given;
  reg  [3:0] sent;
  reg  [4:0] outstanding;
  reg  [3:0] row_valid;
  reg  [3:0] row;
  reg  [3:0] credit;

  wire       running = (state == STATE_RUN);
  wire       beat_sent = running && (|drn_out_valid);
  wire       turn_end = beat_sent && (sent == 4'd15);

  // the end of a turn is registered before it steers credits and rows,
  // since the beat valid comes from up to four slices away
  reg        turn_done;
  reg        last_seen;

  always @(posedge clk) begin
    if (reset) begin
      turn_done <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      turn_done <= turn_end;
      last_seen <= last_entered;
    end
  end

  // issue slots are claimed once the slice whose turn it is has held a
  // credit for 31 cycles without a beat, since compositing has priority on
  // the banks and can keep the fetch off one for as long as instances come.
  // with x spread the wait rarely gets that long, and at 16 pixels never.
  reg  [4:0] fetch_wait;
  reg        claim;

  wire       credit_held = running && (given > {1'b0, sent});

  always @(posedge clk) begin
    if (reset || !credit_held || beat_sent)
      fetch_wait <= 5'd0;
    else
      fetch_wait <= fetch_wait + {4'd0, !(&fetch_wait)};
  end

  always @(posedge clk) begin
    if (reset)
      claim <= 1'b0;
    else
      claim <= &fetch_wait;
  end

  wire       final_turn = (step == 2'd3) && (turn == 2'd3);
  wire       pass_turn = turn_done && !final_turn;
  wire [1:0] next_turn = turn + 2'd1;

  // every credited beat not yet out of the buffer holds a buffer entry
  wire       room = (outstanding < CAPACITY);

  // the next slice gets no credit before the last beat of the current one
  // is seen, so beats never pass each other on the chain
  wire       give = running && room && (pass_turn || (!turn_done && (given != 5'd16)));
  wire [1:0] target = pass_turn ? next_turn : turn;

  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_BOUNDARY;
      base <= 13'd0;
      step <= 2'd0;
      turn <= 2'd0;
      given <= 5'd0;
      sent <= 4'd0;
    end else begin
      case (state)
        STATE_BOUNDARY: begin
          if (swath_done)
            base <= 13'd0;
          if (start) begin
            state <= STATE_RUN;
            step <= 2'd0;
            turn <= 2'd0;
            given <= 5'd0;
            sent <= 4'd0;
          end
        end
        STATE_RUN: begin
          if (turn_end)
            sent <= 4'd0;
          else
            sent <= sent + {3'd0, beat_sent};
          if (turn_done) begin
            given <= {4'd0, give};
            if (final_turn) begin
              state <= STATE_LAST;
            end else begin
              turn <= next_turn;
              if (turn == 2'd3)
                step <= step + 2'd1;
            end
          end else begin
            given <= given + {4'd0, give};
          end
        end
        default: begin
          if (last_seen) begin
            state <= STATE_BOUNDARY;
            base <= base + 13'd1;
          end
        end
      endcase
    end
  end

  wire        base_step = (state == STATE_LAST) && last_seen;
  wire [12:0] base_next = swath_done ? 13'd0 : base + {12'd0, base_step};
  wire [12:0] closed_next = swath_done ? 13'd0 : (close ? close_limit : closed);

  always @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else
      pending <= (base_next != closed_next);
  end

  // row requests: all four slices at the start, then each slice its next
  // row once it has sent the current one
  wire [1:0] slot = base[1:0];
  wire       prefetch = turn_done && (step != 2'd3);

  always @(posedge clk) begin
    if (reset) begin
      row_valid <= 4'b0000;
      row <= 4'h0;
      credit <= 4'b0000;
      outstanding <= 5'd0;
    end else begin
      if (start) begin
        row_valid <= 4'b1111;
        row <= {slot, 2'd0};
      end else if (prefetch) begin
        row_valid <= 4'b0001 << turn;
        row <= {slot, step + 2'd1};
      end else begin
        row_valid <= 4'b0000;
      end
      credit <= give ? (4'b0001 << target) : 4'b0000;
      outstanding <= outstanding + {4'd0, give} - {4'd0, buffer_take};
    end
  end

  assign last_expected = running && final_turn && (sent == 4'd15);

  // a copy of base drives the lookup at the west end, so that base itself
  // stays beside the drain's turn logic. The swath level is copied with it,
  // so that the lookup sees the toggle and base 0 in the same cycle.
  reg [11:0] base_copy;
  reg        swath_copy;

  always @(posedge clk) begin
    if (reset) begin
      base_copy <= 12'h000;
      swath_copy <= 1'b0;
    end else begin
      base_copy <= base[11:0];
      swath_copy <= swath_level;
    end
  end

  assign drn_base = base_copy;
  assign drn_claim = claim;
  assign drn_swath = swath_copy;
  assign drn_row_valid = row_valid;
  assign drn_row = row;
  assign drn_credit = credit;

endmodule
