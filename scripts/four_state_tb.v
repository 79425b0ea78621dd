`timescale 1ns/1ps
module four_state_tb;

  localparam CONTROLS = 13;
  localparam CHECKED_CYCLES = 400;

  // both clocks at their functional periods
  reg core_clk = 1'b0;
  reg dec_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  always #0.6665 dec_clk = ~dec_clk;

  // Every input other than the resets and handshakes stays X, so that a
  // control output that depends on data or scan inputs shows it.
  reg core_rst_n = 1'b0;
  reg dec_rst_n = 1'b0;
  reg inst_valid = 1'b0;
  reg miss_ready = 1'b1;
  reg fill_valid = 1'b0;
  reg out_ready = 1'b1;
  reg scan_en = 1'b0;
  reg [127:0] inst_data = 128'bx;
  reg [127:0] fill_data = 128'bx;
  reg [3:0] fill_id = 4'bx;
  reg [6:0] scan_in = 7'bx;

  wire inst_ready;
  wire miss_valid;
  wire [71:0] miss_data;
  wire fill_ready;
  wire out_valid;
  wire [127:0] out_data;
  wire out_last;
  wire [6:0] scan_out;

  mbalen_rc dut (
    .core_clk   (core_clk),
    .dec_clk    (dec_clk),
    .core_rst_n (core_rst_n),
    .dec_rst_n  (dec_rst_n),
    .inst_valid (inst_valid),
    .inst_data  (inst_data),
    .inst_ready (inst_ready),
    .miss_valid (miss_valid),
    .miss_data  (miss_data),
    .miss_ready (miss_ready),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_id    (fill_id),
    .fill_ready (fill_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // control outputs of the top and of the partitions
  wire [CONTROLS-1:0] controls = {
    inst_ready,
    miss_valid,
    fill_ready,
    out_valid,
    out_last,
    dut.u_lookup.pkt_ready,
    dut.u_lookup.pkt_init_done,
    dut.u_lookup.miss_valid,
    dut.u_lookup.fwr_valid,
    dut.u_lookup.iss_valid,
    dut.u_slice0.drn_out_valid,
    dut.u_slice1.drn_out_valid,
    dut.u_slice2.drn_out_valid
  };
  wire slice3_valid = dut.u_slice3.drn_out_valid;

  task show_name;
    input integer index;
    begin
      case (index)
        0: $write("inst_ready");
        1: $write("miss_valid");
        2: $write("fill_ready");
        3: $write("out_valid");
        4: $write("out_last");
        5: $write("u_lookup.pkt_ready");
        6: $write("u_lookup.pkt_init_done");
        7: $write("u_lookup.miss_valid");
        8: $write("u_lookup.fwr_valid");
        9: $write("u_lookup.iss_valid");
        10: $write("u_slice0.drn_out_valid");
        11: $write("u_slice1.drn_out_valid");
        12: $write("u_slice2.drn_out_valid");
        13: $write("u_slice3.drn_out_valid");
        default: $write("control %0d", index);
      endcase
    end
  endtask

  integer unknown [0:CONTROLS];
  integer first_unknown [0:CONTROLS];
  integer index;
  integer cycle;
  integer ready_cycle;
  integer failures;
  reg value;

  initial begin
    for (index = 0; index <= CONTROLS; index = index + 1) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    ready_cycle = -1;

    // both resets for their minimum of 4 ns, released between edges
    #4.2;
    core_rst_n = 1'b1;
    dec_rst_n = 1'b1;

    // the core reset ends four core cycles after the pin rises
    repeat (4) @(posedge core_clk);

    for (cycle = 0; cycle < CHECKED_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
      #0.25;
      for (index = 0; index <= CONTROLS; index = index + 1) begin
        value = (index == CONTROLS) ? slice3_valid : controls[CONTROLS - 1 - index];
        if (value !== 1'b0 && value !== 1'b1) begin
          unknown[index] = unknown[index] + 1;
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
        end
      end
      if (ready_cycle < 0 && inst_ready === 1'b1)
        ready_cycle = cycle;
    end

    failures = 0;
    for (index = 0; index <= CONTROLS; index = index + 1) begin
      if (unknown[index] == 0)
        $write("PASS  ");
      else
        $write("FAIL  ");
      show_name(index);
      if (unknown[index] == 0)
        $display("  0 or 1 in all %0d core cycles after reset", CHECKED_CYCLES);
      else
        $display("  X or Z in %0d of %0d core cycles after reset, first in cycle %0d", unknown[index], CHECKED_CYCLES, first_unknown[index]);
      if (unknown[index] != 0)
        failures = failures + 1;
    end
    if (ready_cycle >= 0) begin
      $display("PASS  inst_ready/rises  high %0d core cycles after the core reset ended", ready_cycle);
    end else begin
      $display("FAIL  inst_ready/rises  still low %0d core cycles after the core reset ended", CHECKED_CYCLES);
      failures = failures + 1;
    end
    $display("%0d passed, %0d failed", CONTROLS + 2 - failures, failures);
    $display("four_state: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
