module rc_config (
  input          clk,
  input          reset,

  input          head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [127:0] head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output         pop,

  output         pkt_valid,
  input          pkt_ready,
  output   [4:0] cfg_miss_limit
);

  localparam [1:0] KIND_INSTANCE = 2'd0;
  localparam [1:0] KIND_CONFIG = 2'd1;
  localparam [1:0] KIND_MARKER = 2'd2;

  localparam [7:0] ADDRESS_CTRL = 8'h00;
  localparam [7:0] ADDRESS_INVALIDATE = 8'h01;
  localparam [7:0] ADDRESS_MISS_LIMIT = 8'h02;
  localparam [7:0] ADDRESS_SWATH = 8'h03;

  reg       enable;
  reg [4:0] miss_limit;

  // head decode
  wire [1:0] kind = head_data[127:126];
  wire [7:0] address = head_data[7:0];
  wire [8:0] x = head_data[66:58];

  wire is_instance = (kind == KIND_INSTANCE);
  wire is_config = (kind == KIND_CONFIG);
  wire is_marker = (kind == KIND_MARKER);
  wire is_invalidate = is_config && (address == ADDRESS_INVALIDATE);
  wire is_swath = is_config && (address == ADDRESS_SWATH);

  // x below -15 covers no column of the pipe
  wire left_of_pipe = x[8] && (x[7:0] < 8'hf1);

  // INVALIDATE and SWATH go on to the lookup in stream order
  wire forward = (is_instance && enable && !left_of_pipe) || is_marker || is_invalidate || is_swath;

  // everything else leaves the head in one cycle
  assign pkt_valid = head_valid && forward;
  assign pop = head_valid && (!forward || pkt_ready);

  // registers
  wire write = head_valid && is_config;

  always @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
      miss_limit <= 5'd16;
    end else if (write) begin
      if (address == ADDRESS_CTRL)
        enable <= head_data[8];
      if (address == ADDRESS_MISS_LIMIT)
        miss_limit <= head_data[12:8];
    end
  end

  assign cfg_miss_limit = miss_limit;

endmodule
