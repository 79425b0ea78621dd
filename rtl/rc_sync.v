module rc_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_stage1;
  reg [WIDTH-1:0] sync_stage2;

  always @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= {WIDTH{1'b0}};
      sync_stage2 <= {WIDTH{1'b0}};
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
