module rc_slice_drain (
  input          clk,
  input          reset,
  input          test_enable,

  input          drn_row_valid,
  input    [3:0] drn_row,
  input          drn_credit,
  output         drn_out_valid,
  output [127:0] drn_out_data,

  output   [3:0] drain_request,
  output         drain_group,
  output  [23:0] drain_address,
  input    [3:0] drain_grant,
  input    [3:0] drain_valid,
  input  [255:0] drain_data
);

  // drain input registers
  reg       start_q;
  reg       credit_q;
  reg [3:0] row_q;

  always @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      start_q <= drn_row_valid;
      credit_q <= drn_credit;
    end
  end

  always @(posedge clk) begin
    if (drn_row_valid)
      row_q <= drn_row;
  end

  reg       busy_q;
  reg [3:0] beat_q;
  reg [4:0] credits_q;

  wire          fetching = start_q || busy_q;
  wire   [15:0] loaded_all;
  wire [2047:0] queue;

  // beat j takes entry j / 2 of banks 0 and 1 (j even) or of banks 2 and 3
  wire [3:0] entry = {1'b0, beat_q[3:1]};
  wire [3:0] low_loaded = beat_q[0] ? loaded_all[11:8] : loaded_all[3:0];
  wire [3:0] high_loaded = beat_q[0] ? loaded_all[15:12] : loaded_all[7:4];
  wire       words_here = (low_loaded > entry) && (high_loaded > entry);
  wire       send = busy_q && (credits_q != 5'd0) && words_here;
  wire       last_beat = send && (beat_q == 4'd15);

  assign drain_group = row_q[0];

  // bank queues, eight words each
  genvar bank;
  genvar slot;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      reg [3:0] fetched_q;
      reg [3:0] loaded_q;

      assign drain_request[bank] = fetching && !fetched_q[3];
      assign drain_address[6*bank +: 6] = {row_q[3:1], fetched_q[2:0]};
      assign loaded_all[4*bank +: 4] = loaded_q;

      always @(posedge clk) begin
        if (reset || last_beat) begin
          fetched_q <= 4'd0;
          loaded_q <= 4'd0;
        end else begin
          if (drain_grant[bank])
            fetched_q <= fetched_q + 4'd1;
          if (drain_valid[bank])
            loaded_q <= loaded_q + 4'd1;
        end
      end

      for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
        localparam [2:0] SLOT = slot;
        wire       word_clk;
        reg [63:0] word_q;

        rc_clock_gate u_gate (
          .clk         (clk),
          .enable      (drain_valid[bank] && (loaded_q[2:0] == SLOT)),
          .test_enable (test_enable),
          .gated_clk   (word_clk)
        );

        always @(posedge word_clk) begin
          word_q <= drain_data[64*bank +: 64];
        end

        assign queue[64*(8*bank+slot) +: 64] = word_q;
      end
    end
  endgenerate

  // beat select
  reg [63:0] low_word;
  reg [63:0] high_word;
  integer index;

  always @* begin
    low_word = 64'd0;
    high_word = 64'd0;
    for (index = 0; index < 8; index = index + 1) begin
      if (index[2:0] == beat_q[3:1]) begin
        low_word = beat_q[0] ? queue[64*(16+index) +: 64] : queue[64*index +: 64];
        high_word = beat_q[0] ? queue[64*(24+index) +: 64] : queue[64*(8+index) +: 64];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      beat_q <= 4'd0;
      credits_q <= 5'd0;
    end else begin
      if (start_q)
        busy_q <= 1'b1;
      else if (last_beat)
        busy_q <= 1'b0;
      if (send)
        beat_q <= beat_q + 4'd1;
      credits_q <= credits_q + {4'd0, credit_q} - {4'd0, send};
    end
  end

  // output register
  wire          out_clk;
  reg           out_valid_q;
  reg   [127:0] out_data_q;

  always @(posedge clk) begin
    if (reset)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= send;
  end

  rc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data_q <= {high_word, low_word};
  end

  assign drn_out_valid = out_valid_q;
  assign drn_out_data = out_data_q;

endmodule
