module rc_lookup_overlap (
  input        probe_marker,
  input  [8:0] probe_x,
  input [15:0] probe_y,
  input  [5:0] probe_column_before,
  input  [5:0] probe_column_after,
  input [12:0] probe_row_before,
  input [12:0] probe_row_after,
  /* verilator lint_off UNUSEDSIGNAL */
  input        probe_polarity,
  input        entry_polarity,
  /* verilator lint_on UNUSEDSIGNAL */
  input        entry_marker,
  input  [8:0] entry_x,
  input [15:0] entry_y,
  output       blocks
);

  // rows y to y+15 and columns x to x+15 meet when the tile-rows (or the
  // 16-column groups) are equal, or adjacent with the low nibbles in the
  // right order. The probe's neighbours come precomputed, so there is no
  // carry chain here.
  wire [12:0] entry_row = {1'b0, entry_y[15:4]};
  wire  [5:0] entry_column = {entry_x[8], entry_x[8:4]};

  wire rows_near = (probe_y[15:4] == entry_y[15:4])
                || ((entry_row == probe_row_before) && (probe_y[3:0] < entry_y[3:0]))
                || ((entry_row == probe_row_after) && (entry_y[3:0] < probe_y[3:0]));

  wire columns_near = (probe_x[8:4] == entry_x[8:4])
                   || ((entry_column == probe_column_before) && (probe_x[3:0] < entry_x[3:0]))
                   || ((entry_column == probe_column_after) && (entry_x[3:0] < probe_x[3:0]));

  wire pixels_shared = rows_near && columns_near;

  // a marker covers every tile-row up to its own, all columns
  wire marker_covers_entry = entry_marker || (entry_y[15:4] <= probe_y[15:4]);

  // the polarity inputs are unused while the order is strict. An instance
  // that arrives after the marker of its first tile-row is dropped, so an
  // older marker never holds an instance.
  assign blocks = probe_marker ? marker_covers_entry : (!entry_marker && pixels_shared);

endmodule
