module rc_slice_lane (
  input         clk,
  input         reset,
  input         test_enable,

  input         comp_read,
  input   [5:0] comp_address,
  input  [63:0] comp_coverage,
  input         comp_polarity,

  input         drain_read,
  input   [5:0] drain_address,
  output        drain_ready,
  output [63:0] drain_word
);

  reg  [63:0] word_valid_q;
  reg         write_q;
  reg         drain_q;
  reg   [5:0] write_address_q;
  reg         polarity_q;
  reg         forward_q;
  reg         stored_valid_q;
  reg  [63:0] cover_q;
  reg  [63:0] last_write_q;

  wire [63:0] read_data;
  wire [63:0] result;

  // one read a cycle, compositing first
  wire       read = comp_read || drain_read;
  wire [5:0] read_address = comp_read ? comp_address : drain_address;

  // the register file returns the old word for an address written at the
  // same edge, so such a read takes the write data in the next cycle
  wire forward = comp_read && write_q && (comp_address == write_address_q);

  always @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      write_q <= comp_read;
      drain_q <= drain_read;
    end
  end

  always @(posedge clk) begin
    write_address_q <= comp_address;
    polarity_q <= comp_polarity;
    forward_q <= forward;
    stored_valid_q <= word_valid_q[read_address];
  end

  // coverage for the write cycle
  wire cover_clk;

  rc_clock_gate u_cover_gate (
    .clk         (clk),
    .enable      (comp_read),
    .test_enable (test_enable),
    .gated_clk   (cover_clk)
  );

  always @(posedge cover_clk) begin
    cover_q <= comp_coverage;
  end

  // word valid bits
  always @(posedge clk) begin
    if (reset) begin
      word_valid_q <= 64'd0;
    end else begin
      if (write_q)
        word_valid_q[write_address_q] <= 1'b1;
      if (drain_read)
        word_valid_q[drain_address] <= 1'b0;
    end
  end

  // forward, add or subtract, saturate
  wire [63:0] stored = read_data & {64{stored_valid_q}};
  wire [63:0] operand = forward_q ? last_write_q : stored;

  genvar pixel;
  generate
    for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : g_pixel
      wire [7:0] value = operand[8*pixel +: 8];
      wire [7:0] coverage = cover_q[8*pixel +: 8];
      wire [8:0] sum = {1'b0, value} + {1'b0, coverage};
      wire [8:0] difference = {1'b0, value} - {1'b0, coverage};
      wire [7:0] dark = sum[7:0] | {8{sum[8]}};
      wire [7:0] clear = difference[7:0] & {8{!difference[8]}};

      assign result[8*pixel +: 8] = polarity_q ? dark : clear;
    end
  endgenerate

  wire last_write_clk;

  rc_clock_gate u_last_write_gate (
    .clk         (clk),
    .enable      (write_q),
    .test_enable (test_enable),
    .gated_clk   (last_write_clk)
  );

  always @(posedge last_write_clk) begin
    last_write_q <= result;
  end

  rc_band_ram u_band_ram (
    .clk           (clk),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data),
    .write         (write_q),
    .write_address (write_address_q),
    .write_data    (result)
  );

  assign drain_ready = drain_q;
  assign drain_word = read_data & {64{drain_q && stored_valid_q}};

endmodule
