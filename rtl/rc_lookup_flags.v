module rc_lookup_flags (
  input        clk,
  input        reset,

  input        clear,
  input        allocate,
  input  [7:0] allocate_slot,
  input        touch,
  input  [7:0] touch_slot,
  input        complete,
  input  [7:0] complete_slot,

  input  [5:0] read_set,
  output [3:0] read_valid,
  output [3:0] read_pending,
  output [2:0] read_plru
);

  reg [255:0] valid_bits;
  reg [255:0] pending_bits;
  reg [191:0] plru_bits;

  wire [5:0] touch_set = touch_slot[7:2];
  wire [1:0] touch_way = touch_slot[1:0];

  // every probe that uses a way points the tree away from it
  function [2:0] plru_after_touch;
    input [2:0] plru;
    input [1:0] way;
    begin
      plru_after_touch = plru;
      plru_after_touch[0] = ~way[1];
      if (way[1]) begin
        plru_after_touch[2] = ~way[0];
      end else begin
        plru_after_touch[1] = ~way[0];
      end
    end
  endfunction

  integer set;

  always @(posedge clk) begin
    if (reset || clear) begin
      valid_bits <= {256{1'b0}};
      pending_bits <= {256{1'b0}};
      plru_bits <= {192{1'b0}};
    end else begin
      if (allocate) begin
        valid_bits[allocate_slot] <= 1'b1;
        pending_bits[allocate_slot] <= 1'b1;
      end
      if (complete) begin
        pending_bits[complete_slot] <= 1'b0;
      end
      for (set = 0; set < 64; set = set + 1) begin
        if (touch && (touch_set == set[5:0])) begin
          plru_bits[set*3 +: 3] <= plru_after_touch(plru_bits[set*3 +: 3], touch_way);
        end
      end
    end
  end

  // read with the updates of this edge applied
  wire [3:0] stored_valid = valid_bits[read_set*4 +: 4];
  wire [3:0] stored_pending = pending_bits[read_set*4 +: 4];
  wire [2:0] stored_plru = plru_bits[read_set*3 +: 3];

  wire [3:0] allocate_here = (allocate && (allocate_slot[7:2] == read_set)) ? (4'b0001 << allocate_slot[1:0]) : 4'b0000;
  wire [3:0] complete_here = (complete && (complete_slot[7:2] == read_set)) ? (4'b0001 << complete_slot[1:0]) : 4'b0000;
  wire       touch_here = touch && (touch_set == read_set);

  assign read_valid = clear ? 4'b0000 : (stored_valid | allocate_here);
  assign read_pending = clear ? 4'b0000 : ((stored_pending | allocate_here) & ~complete_here);
  assign read_plru = clear ? 3'b000 : (touch_here ? plru_after_touch(stored_plru, touch_way) : stored_plru);

endmodule
