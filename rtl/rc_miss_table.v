module rc_miss_table (
  input        clk,
  input        reset,

  input        allocate,
  input  [3:0] allocate_id,
  input  [7:0] allocate_slot,
  output       free_found,
  output [3:0] free_id,
  output [4:0] in_use,

  input        fill_valid,
  input  [3:0] fill_id,
  output       fwr_valid,
  output [7:0] fwr_slot,
  output [3:0] fwr_row,

  output       complete_valid,
  output [7:0] complete_slot
);

  reg [15:0] entry_valid;
  reg  [7:0] entry_slot [0:15];
  reg  [4:0] count;

  // lowest free id
  reg       found;
  reg [3:0] lowest;
  integer scan;

  always @(*) begin
    found = 1'b0;
    lowest = 4'd0;
    for (scan = 15; scan >= 0; scan = scan - 1) begin
      if (!entry_valid[scan]) begin
        found = 1'b1;
        lowest = scan[3:0];
      end
    end
  end

  assign free_found = found;
  assign free_id = lowest;
  assign in_use = count;

  // fill beats
  reg       done_1;
  reg       done_2;
  reg       done_3;
  reg [3:0] done_id_1;
  reg [3:0] done_id_2;
  reg [3:0] done_id_3;
  reg [7:0] done_slot_1;
  reg [7:0] done_slot_2;
  reg [7:0] done_slot_3;
  reg [3:0] beat;
  reg       fwr_valid_q;
  reg [7:0] fwr_slot_q;
  reg [3:0] fwr_row_q;

  // ownership is decided at the first beat and kept for the whole fill, so
  // that a fill for an id with no pending miss never writes a slot that
  // the id is given while its beats are still arriving
  reg        fill_owned;
  wire       closing_id = (done_1 && (done_id_1 == fill_id)) || (done_2 && (done_id_2 == fill_id)) || (done_3 && (done_id_3 == fill_id));
  wire       first_owned = entry_valid[fill_id] && !closing_id;
  wire       beat_owned = fill_valid && ((beat == 4'd0) ? first_owned : fill_owned);
  wire [7:0] beat_slot = entry_slot[fill_id];

  always @(posedge clk) begin
    if (reset) begin
      beat <= 4'd0;
      fill_owned <= 1'b0;
      fwr_valid_q <= 1'b0;
    end else begin
      if (fill_valid) begin
        beat <= beat + 4'd1;
      end
      if (fill_valid && (beat == 4'd0)) begin
        fill_owned <= first_owned;
      end
      fwr_valid_q <= beat_owned;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      fwr_slot_q <= 8'h00;
      fwr_row_q <= 4'h0;
    end else if (fill_valid) begin
      fwr_slot_q <= beat_slot;
      fwr_row_q <= beat;
    end
  end

  assign fwr_valid = fwr_valid_q;
  assign fwr_slot = fwr_slot_q;
  assign fwr_row = fwr_row_q;

  // the way turns present four cycles after the last beat, once the slices
  // have written it

  always @(posedge clk) begin
    if (reset) begin
      done_1 <= 1'b0;
      done_2 <= 1'b0;
      done_3 <= 1'b0;
    end else begin
      done_1 <= beat_owned && (beat == 4'd15);
      done_2 <= done_1;
      done_3 <= done_2;
    end
  end

  always @(posedge clk) begin
    done_id_1 <= fill_id;
    done_id_2 <= done_id_1;
    done_id_3 <= done_id_2;
    done_slot_1 <= beat_slot;
    done_slot_2 <= done_slot_1;
    done_slot_3 <= done_slot_2;
  end

  assign complete_valid = done_3;
  assign complete_slot = done_slot_3;

  // entries
  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 16'h0000;
    end else begin
      if (allocate) begin
        entry_valid[allocate_id] <= 1'b1;
      end
      if (done_3) begin
        entry_valid[done_id_3] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (allocate) begin
      entry_slot[allocate_id] <= allocate_slot;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      count <= 5'd0;
    end else if (allocate && !done_3) begin
      count <= count + 5'd1;
    end else if (!allocate && done_3) begin
      count <= count - 5'd1;
    end
  end

endmodule
