module rc_input_fifo (
  input          dec_clk,
  input          dec_reset_sync,
  input          test_enable,
  input          inst_valid,
  input  [127:0] inst_data,
  output         inst_ready,

  input          core_clk,
  input          core_reset_sync,
  input          core_reset,
  input          lookup_ready,
  output         head_valid,
  output [127:0] head_data,
  input          pop
);

  // write side
  reg        dec_reset;
  reg  [3:0] write_count;
  reg  [3:0] write_gray;
  reg        ready;
  reg        acknowledge;
  wire [3:0] read_gray_sync;
  wire       core_ready_sync;
  wire       flush_sync;
  wire       core_reset_seen;

  wire       write = inst_valid && ready;
  wire [3:0] write_count_next = write_count + {3'b000, write};
  wire [3:0] write_gray_next = write_count_next ^ {1'b0, write_count_next[3:1]};
  wire [3:0] full_gray = {~read_gray_sync[3:2], read_gray_sync[1:0]};

  always @(posedge dec_clk) begin
    dec_reset <= dec_reset_sync;
  end

  // flush handshake, write side
  always @(posedge dec_clk) begin
    acknowledge <= flush_sync;
  end

  always @(posedge dec_clk) begin
    if (flush_sync) begin
      write_count <= 4'h0;
      write_gray <= 4'h0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_gray_next;
    end
  end

  // a dec reset closes the port and nothing else. The pointers and words are
  // kept, so the packets taken before it still reach the lookup. ready falls
  // on the synchronized core reset without waiting for the flush, so that the
  // port changes only at dec_clk edges
  always @(posedge dec_clk) begin
    ready <= !dec_reset_sync && !dec_reset && !core_reset_seen && !flush_sync && core_ready_sync && (write_gray_next != full_gray);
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
  reg        blocked;
  reg        flush;
  reg  [3:0] read_count;
  reg  [3:0] read_gray;
  reg        core_ready;
  wire [3:0] write_gray_sync;
  wire       acknowledge_sync;

  wire [3:0] read_count_next = read_count + {3'b000, pop};
  wire [3:0] read_gray_next = read_count_next ^ {1'b0, read_count_next[3:1]};

  // flush handshake, read side. Pops stop and the write pointer copy is
  // held at 0 while flush is raised. The read pointer is cleared once the
  // write side acknowledges, which it does after clearing its own pointer
  // and while it holds its copy of the read pointer at 0. Pops resume once
  // the write side has seen flush fall.
  always @(posedge core_clk) begin
    if (core_reset) begin
      blocked <= 1'b1;
      flush <= 1'b1;
    end else if (flush) begin
      if (acknowledge_sync)
        flush <= 1'b0;
    end else if (!acknowledge_sync) begin
      blocked <= 1'b0;
    end
  end

  wire clear = flush && acknowledge_sync;

  always @(posedge core_clk) begin
    if (clear) begin
      read_count <= 4'h0;
      read_gray <= 4'h0;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_gray_next;
    end
    core_ready <= lookup_ready && !blocked;
  end

  assign head_valid = !blocked && (read_gray != write_gray_sync);
  assign head_data = words[128*read_count[2:0] +: 128];

  // crossings
  rc_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (!blocked),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  rc_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (dec_clk),
    .rst_n (!flush_sync),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  rc_sync u_core_ready_sync (
    .clk   (dec_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  rc_sync u_core_reset_seen_sync (
    .clk   (dec_clk),
    .rst_n (1'b1),
    .d     (core_reset_sync),
    .q     (core_reset_seen)
  );

  rc_sync u_flush_sync (
    .clk   (dec_clk),
    .rst_n (1'b1),
    .d     (flush),
    .q     (flush_sync)
  );

  rc_sync u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

endmodule
