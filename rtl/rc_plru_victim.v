module rc_plru_victim (
  input  [3:0] valid,
  input  [3:0] locked,
  input  [2:0] plru,
  output       found,
  output [1:0] way
);

  wire [3:0] free_invalid = ~valid & ~locked;

  // tree choice, its sibling, the other half's choice, its sibling
  wire       half = plru[0];
  wire       other_half = ~plru[0];
  wire [1:0] tree_way = {half, half ? plru[2] : plru[1]};
  wire [1:0] tree_sibling = {half, ~tree_way[0]};
  wire [1:0] other_way = {other_half, other_half ? plru[2] : plru[1]};
  wire [1:0] other_sibling = {other_half, ~other_way[0]};

  reg       pick_found;
  reg [1:0] pick_way;

  always @(*) begin
    pick_found = 1'b1;
    if (free_invalid[0]) begin
      pick_way = 2'd0;
    end else if (free_invalid[1]) begin
      pick_way = 2'd1;
    end else if (free_invalid[2]) begin
      pick_way = 2'd2;
    end else if (free_invalid[3]) begin
      pick_way = 2'd3;
    end else if (!locked[tree_way]) begin
      pick_way = tree_way;
    end else if (!locked[tree_sibling]) begin
      pick_way = tree_sibling;
    end else if (!locked[other_way]) begin
      pick_way = other_way;
    end else begin
      pick_way = other_sibling;
      pick_found = !locked[other_sibling];
    end
  end

  assign found = pick_found;
  assign way = pick_way;

endmodule
