module rc_miss_queue (
  input         clk,
  input         reset,
  input         test_enable,

  input         push,
  input  [71:0] push_data,
  output        has_space,

  output        miss_valid,
  output [71:0] miss_data,
  input         miss_ready
);

  localparam DEPTH = 4;

  wire [72*DEPTH-1:0] queue_data;
  reg   [1:0] head;
  reg   [1:0] tail;
  reg   [2:0] count;
  reg         out_valid;
  reg  [71:0] out_data;

  wire queue_empty = (count == 3'd0);

  // the output register is refilled only from empty, so the ready input
  // reaches nothing but the valid flop, and a miss leaves at most every
  // second cycle
  wire load_out = !out_valid && (!queue_empty || push);
  wire pop = !out_valid && !queue_empty;
  wire push_to_queue = push && !(load_out && queue_empty);

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_valid) begin
      out_valid <= !miss_ready;
    end else begin
      out_valid <= load_out;
    end
  end

  wire out_clk;

  rc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out || reset),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    if (reset) begin
      out_data <= 72'h0;
    end else begin
      out_data <= queue_empty ? push_data : queue_data[head*72 +: 72];
    end
  end

  // queue
  genvar index;

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_slot
      wire slot_clk;
      reg [71:0] stored;

      rc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_to_queue && (tail == index)),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        stored <= push_data;
      end

      assign queue_data[index*72 +: 72] = stored;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push_to_queue) begin
        tail <= tail + 2'd1;
      end
      if (push_to_queue && !pop) begin
        count <= count + 3'd1;
      end else if (!push_to_queue && pop) begin
        count <= count - 3'd1;
      end
    end
  end

  assign has_space = (count < DEPTH);
  assign miss_valid = out_valid;
  assign miss_data = out_data;

endmodule
