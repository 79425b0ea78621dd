module rc_reset_sync (
  input  clk,
  input  raw_rst_n,
  output rst
);

  wire stage1_qn;

  // stage 1 is set while the raw reset is low and loads 0 after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (stage1_qn),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (raw_rst_n),
    .CLK    (clk)
  );

  // stage 2 is cleared while the raw reset is low, so its QN is high
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (rst),
    .D      (stage1_qn),
    .RESETN (raw_rst_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

endmodule
