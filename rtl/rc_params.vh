`ifndef RC_PARAMS_VH
`define RC_PARAMS_VH

// pixels composited per slice per cycle: 32 or 16
`define RC_SLICE_PIXELS 16

`define RC_ROWS_PER_CYCLE (`RC_SLICE_PIXELS / 16)
`define RC_ISSUE_INTERVAL (64 / `RC_SLICE_PIXELS)
`define RC_ROT_BITS (8 * `RC_SLICE_PIXELS)

`endif
