module rc_out_buffer #(
  parameter DEPTH = 10
) (
  input          clk,
  input          reset,
  input          test_enable,

  input          beat_valid,
  input  [127:0] beat_data,
  input          beat_last,
  output         take,

  output         out_valid,
  output [127:0] out_data,
  output         out_last,
  input          out_ready
);

  localparam INDEX_BITS = (DEPTH > 8) ? 4 : 3;
  localparam [INDEX_BITS-1:0] LAST_INDEX = DEPTH - 1;

  // entries, written in turn from the east end of the chain
  reg [INDEX_BITS-1:0] write_index;
  reg                  write_lap;
  reg [INDEX_BITS-1:0] read_index;
  reg                  read_lap;
  wire [129*DEPTH-1:0] entries;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      localparam [INDEX_BITS-1:0] INDEX = i;
      reg [128:0] entry;
      wire        entry_clk;

      rc_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid && (write_index == INDEX)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {beat_last, beat_data};
      end

      assign entries[129*i +: 129] = entry;
    end
  endgenerate

  wire         head_valid = (read_index != write_index) || (read_lap != write_lap);
  wire [128:0] head = entries[129*read_index +: 129];

  // the head moves on whenever the skid register is empty, into the output
  // register or the skid register, so no ready reaches the pointers
  reg          skid_valid;
  reg  [128:0] skid;
  wire         skid_clk;

  assign take = head_valid && !skid_valid;

  always @(posedge clk) begin
    if (reset) begin
      write_index <= {INDEX_BITS{1'b0}};
      write_lap <= 1'b0;
      read_index <= {INDEX_BITS{1'b0}};
      read_lap <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_index <= (write_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
        write_lap <= write_lap ^ (write_index == LAST_INDEX);
      end
      if (take) begin
        read_index <= (read_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
        read_lap <= read_lap ^ (read_index == LAST_INDEX);
      end
    end
  end

  rc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid <= head;
  end

  // output register; out_ready reaches only its clock gate and the valid,
  // last and skid flops
  reg          output_valid;
  reg          output_last;
  reg  [127:0] output_data;
  wire         output_clk;
  wire         output_load = !output_valid || out_ready;
  wire [128:0] output_next = skid_valid ? skid : head;

  always @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      output_valid <= !output_load || skid_valid || head_valid;
      if (output_load)
        output_last <= output_next[128] && (skid_valid || head_valid);
      skid_valid <= !output_load && (skid_valid || head_valid);
    end
  end

  rc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    output_data <= output_next[127:0];
  end

  assign out_valid = output_valid;
  assign out_data = output_data;
  assign out_last = output_last;

endmodule
