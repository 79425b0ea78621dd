module rc_drain_chain (
  input          clk,
  input          reset,
  input          test_enable,

  input    [3:0] drn_out_valid,
  input  [511:0] drn_out_data,
  input          last_expected,

  output         beat_valid,
  output [127:0] beat_data,
  output         beat_last
);

  // one stage above each slice, the slice beat joins at its own stage
  reg    [3:0] stage_valid;
  reg          stage_last;
  wire [511:0] stage_data;

  wire [3:0] upstream_valid = {stage_valid[2:0], 1'b0};
  wire [3:0] load = drn_out_valid | upstream_valid;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 4'b0000;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= load;
      stage_last <= drn_out_valid[3] && last_expected;
    end
  end

  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : g_stage
      reg [127:0] data;
      wire        data_clk;
      wire [127:0] incoming;

      if (position == 0) begin : g_first
        assign incoming = drn_out_data[127:0];
      end else begin : g_next
        assign incoming = drn_out_valid[position] ? drn_out_data[128*position +: 128] : stage_data[128*(position-1) +: 128];
      end

      rc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[position]),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        data <= incoming;
      end

      assign stage_data[128*position +: 128] = data;
    end
  endgenerate

  assign beat_valid = stage_valid[3];
  assign beat_data = stage_data[511:384];
  assign beat_last = stage_last;

endmodule
