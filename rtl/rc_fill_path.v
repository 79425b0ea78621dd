module rc_fill_path (
  input          clk,
  input          reset,
  input          test_enable,

  input          fill_valid,
  input  [127:0] fill_data,
  output [127:0] fwr_data
);

  reg         port_valid;
  reg [127:0] port_data;
  reg [127:0] band_data;
  wire        port_clk;
  wire        band_clk;

  // port register, cycle f
  rc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_data <= fill_data;
  end

  always @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= fill_valid;
  end

  // band register beside the lookup fwr outputs, cycle f+1
  rc_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (test_enable),
    .gated_clk   (band_clk)
  );

  always @(posedge band_clk) begin
    band_data <= port_data;
  end

  assign fwr_data = band_data;

endmodule
