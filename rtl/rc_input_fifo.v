module rc_input_fifo (
  input          dec_clk,
  input          write_reset,
  input          test_enable,
  input          inst_valid,
  input  [127:0] inst_data,
  output         inst_ready,

  input          core_clk,
  input          read_reset,
  input          lookup_ready,
  output         head_valid,
  output [127:0] head_data,
  input          pop
);

  // write side
  reg  [3:0] write_count;
  reg  [3:0] write_gray;
  reg        ready;
  wire [3:0] read_gray_sync;
  wire       core_ready_sync;

  wire       write = inst_valid && ready;
  wire [3:0] write_count_next = write_count + {3'b000, write};
  wire [3:0] write_gray_next = write_count_next ^ {1'b0, write_count_next[3:1]};
  wire [3:0] full_gray = {~read_gray_sync[3:2], read_gray_sync[1:0]};

  always @(posedge dec_clk) begin
    if (write_reset) begin
      write_count <= 4'h0;
      write_gray <= 4'h0;
      ready <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_gray_next;
      ready <= core_ready_sync && (write_gray_next != full_gray);
    end
  end

  assign inst_ready = ready;

  // storage, one clock gate per word
  wire [1023:0] words;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_word
      localparam [2:0] INDEX = i;
      wire        word_clk;
      reg [127:0] word;

      rc_clock_gate u_gate (
        .clk         (dec_clk),
        .enable      (write && (write_count[2:0] == INDEX)),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word <= inst_data;
      end

      assign words[128*i +: 128] = word;
    end
  endgenerate

  // read side
  reg  [3:0] read_count;
  reg  [3:0] read_gray;
  reg        core_ready;
  wire [3:0] write_gray_sync;

  wire [3:0] read_count_next = read_count + {3'b000, pop};
  wire [3:0] read_gray_next = read_count_next ^ {1'b0, read_count_next[3:1]};

  always @(posedge core_clk) begin
    if (read_reset) begin
      read_count <= 4'h0;
      read_gray <= 4'h0;
      core_ready <= 1'b0;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_gray_next;
      core_ready <= lookup_ready;
    end
  end

  assign head_valid = (read_gray != write_gray_sync);
  assign head_data = words[128*read_count[2:0] +: 128];

  // crossings
  rc_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (!read_reset),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  rc_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (dec_clk),
    .rst_n (!write_reset),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  rc_sync u_core_ready_sync (
    .clk   (dec_clk),
    .rst_n (!write_reset),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

endmodule
