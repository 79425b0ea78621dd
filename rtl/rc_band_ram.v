module rc_band_ram (
  input         clk,
  input         read,
  input   [5:0] read_address,
  output [63:0] read_data,
  input         write,
  input   [5:0] write_address,
  input  [63:0] write_data
);

  // whole words only
  fakeregfile_64x64 u_ram (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read),
    .rclk      (clk),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule
