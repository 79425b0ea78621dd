module rc_scoreboard (
  input         clk,
  input         reset,
  input         test_enable,

  input         probe_marker,
  input   [8:0] probe_x,
  input  [15:0] probe_y,
  input   [5:0] probe_column_before,
  input   [5:0] probe_column_after,
  input  [12:0] probe_row_before,
  input  [12:0] probe_row_after,
  input         probe_polarity,
  input   [5:0] probe_set,
  output [31:0] probe_blocked,
  output  [3:0] referenced_ways,

  input         insert_valid,
  input         insert_marker,
  input   [8:0] insert_x,
  input  [15:0] insert_y,
  input         insert_polarity,
  input   [7:0] insert_slot,
  input         insert_present,
  input         insert_open,
  input  [31:0] insert_blocked_by,

  input         complete_valid,
  input   [7:0] complete_slot,
  input  [12:0] open_limit,

  input         issue_entry,
  output        any_eligible,
  output        issue_marker,
  output  [8:0] issue_x,
  output [15:0] issue_y,
  output        issue_polarity,
  output  [7:0] issue_slot,

  output  [5:0] waiting_count
);

  wire [31:0] waiting;
  wire [31:0] eligible;
  wire [31:0] grant;
  wire [31:0] insert_here;
  wire [32*32-1:0] older;
  wire [32*4-1:0] entry_ways;
  wire [31:0] entry_marker;
  wire [32*9-1:0] entry_x;
  wire [32*16-1:0] entry_y;
  wire [31:0] entry_polarity;
  wire [32*8-1:0] entry_slot;

  // lowest free entry, valid at every issue edge
  reg [31:0] free_onehot;
  reg [31:0] lowest_free;
  integer scan;

  always @(*) begin
    lowest_free = 32'h00000000;
    for (scan = 31; scan >= 0; scan = scan - 1) begin
      if (!waiting[scan]) begin
        lowest_free = 32'h00000001 << scan;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      free_onehot <= 32'h00000001;
    end else begin
      free_onehot <= lowest_free;
    end
  end

  assign insert_here = insert_valid ? free_onehot : 32'h00000000;

  // bit (i, j) of the age matrix is set when entry j is older than entry i.
  // Only the pairs with j below i are stored, and the rest are their complement.
  reg [495:0] column_first;

  genvar row;
  genvar column;

  generate
    for (row = 1; row < 32; row = row + 1) begin : g_age_row
      for (column = 0; column < row; column = column + 1) begin : g_age_column
        always @(posedge clk) begin
          if (insert_here[row]) begin
            column_first[row*(row-1)/2+column] <= 1'b1;
          end else if (insert_here[column]) begin
            column_first[row*(row-1)/2+column] <= 1'b0;
          end
        end
      end
    end

    for (row = 0; row < 32; row = row + 1) begin : g_older_row
      for (column = 0; column < 32; column = column + 1) begin : g_older_column
        if (column < row) begin : g_below
          assign older[row*32+column] = column_first[row*(row-1)/2+column];
        end else if (column > row) begin : g_above
          assign older[row*32+column] = !column_first[column*(column-1)/2+row];
        end else begin : g_self
          assign older[row*32+column] = 1'b0;
        end
      end
    end
  endgenerate

  // oldest eligible entry
  generate
    for (row = 0; row < 32; row = row + 1) begin : g_grant
      assign grant[row] = eligible[row] && !(|(eligible & older[row*32 +: 32]));
    end
  endgenerate

  assign any_eligible = |eligible;

  // entries
  generate
    for (row = 0; row < 32; row = row + 1) begin : g_entry
      rc_scoreboard_entry u_entry (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (test_enable),
        .insert              (insert_here[row]),
        .insert_marker       (insert_marker),
        .insert_x            (insert_x),
        .insert_y            (insert_y),
        .insert_polarity     (insert_polarity),
        .insert_slot         (insert_slot),
        .insert_present      (insert_present),
        .insert_open         (insert_open),
        .insert_blocked_by   (insert_blocked_by),
        .issue               (issue_entry && grant[row]),
        .complete_valid      (complete_valid),
        .complete_slot       (complete_slot),
        .open_limit          (open_limit),
        .probe_marker        (probe_marker),
        .probe_x             (probe_x),
        .probe_y             (probe_y),
        .probe_column_before (probe_column_before),
        .probe_column_after  (probe_column_after),
        .probe_row_before    (probe_row_before),
        .probe_row_after     (probe_row_after),
        .probe_polarity      (probe_polarity),
        .probe_set           (probe_set),
        .waiting_vector      (waiting),
        .older_vector        (older[row*32 +: 32]),
        .waiting             (waiting[row]),
        .eligible            (eligible[row]),
        .probe_blocked       (probe_blocked[row]),
        .referenced_ways     (entry_ways[row*4 +: 4]),
        .marker              (entry_marker[row]),
        .x                   (entry_x[row*9 +: 9]),
        .y                   (entry_y[row*16 +: 16]),
        .polarity            (entry_polarity[row]),
        .slot                (entry_slot[row*8 +: 8])
      );
    end
  endgenerate

  // locks and issue select
  reg  [3:0] ways_or;
  reg        select_marker;
  reg  [8:0] select_x;
  reg [15:0] select_y;
  reg        select_polarity;
  reg  [7:0] select_slot;
  integer entry;

  always @(*) begin
    ways_or = 4'h0;
    select_marker = 1'b0;
    select_x = 9'h000;
    select_y = 16'h0000;
    select_polarity = 1'b0;
    select_slot = 8'h00;
    for (entry = 0; entry < 32; entry = entry + 1) begin
      ways_or = ways_or | entry_ways[entry*4 +: 4];
      select_marker = select_marker | (grant[entry] & entry_marker[entry]);
      select_x = select_x | ({9{grant[entry]}} & entry_x[entry*9 +: 9]);
      select_y = select_y | ({16{grant[entry]}} & entry_y[entry*16 +: 16]);
      select_polarity = select_polarity | (grant[entry] & entry_polarity[entry]);
      select_slot = select_slot | ({8{grant[entry]}} & entry_slot[entry*8 +: 8]);
    end
  end

  assign referenced_ways = ways_or;
  assign issue_marker = select_marker;
  assign issue_x = select_x;
  assign issue_y = select_y;
  assign issue_polarity = select_polarity;
  assign issue_slot = select_slot;

  // occupancy
  reg [5:0] count;
  wire issue_any = issue_entry && any_eligible;

  always @(posedge clk) begin
    if (reset) begin
      count <= 6'd0;
    end else if (insert_valid && !issue_any) begin
      count <= count + 6'd1;
    end else if (!insert_valid && issue_any) begin
      count <= count - 6'd1;
    end
  end

  assign waiting_count = count;

endmodule
