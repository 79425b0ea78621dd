`include "rc_params.vh"

module rc_rotation (
  input                         clk,
  input                         reset,
  input                         test_enable,

  input                         iss_valid,
  input                         iss_marker,
  input                   [1:0] iss_y,

  input  [4*`RC_ROT_BITS-1:0]   rot_out_data,
  output [4*`RC_ROT_BITS-1:0]   rot_in_data
);

  localparam ROT = `RC_ROT_BITS;
  localparam STEPS = `RC_ISSUE_INTERVAL;

  // issue tap, cycle 5
  reg       tap_valid;
  reg [1:0] tap_y;

  always @(posedge clk) begin
    if (reset)
      tap_valid <= 1'b0;
    else
      tap_valid <= iss_valid && !iss_marker;
  end

  always @(posedge clk) begin
    tap_y <= iss_y;
  end

  // instance in cycle 6 + t
  reg [STEPS-1:0] flight;
  reg       [1:0] flight_y;

  always @(posedge clk) begin
    if (reset)
      flight <= {STEPS{1'b0}};
    else
      flight <= {flight[STEPS-2:0], tap_valid};
  end

  always @(posedge clk) begin
    flight_y <= tap_y;
  end

  // The load enable and the source select are the same for every
  // destination up to a rotation, so they are held once: select is the
  // one-hot source of destination 0, and destination d takes it rotated by
  // d. Held once per destination, synthesis merged the equal registers.
  reg       load;
  reg [3:0] select;

  always @(posedge clk) begin
    if (reset) begin
      load <= 1'b0;
      select <= 4'b0000;
    end else begin
      load <= |flight;
      if (flight[0])
        select <= 4'b0001 << (2'd0 - flight_y);
    end
  end

  // one register above each destination slice, loaded at the end of
  // cycles 7 to 6 + STEPS
  genvar destination;
  generate
    for (destination = 0; destination < 4; destination = destination + 1) begin : g_destination
      reg [ROT-1:0] data;
      wire          data_clk;

      // one-hot source of this destination, select rotated left by it
      wire [3:0] pick = {select, select} >> (4 - destination);

      rc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
      );

      wire [ROT-1:0] picked = ({ROT{pick[0]}} & rot_out_data[0*ROT +: ROT])
                            | ({ROT{pick[1]}} & rot_out_data[1*ROT +: ROT])
                            | ({ROT{pick[2]}} & rot_out_data[2*ROT +: ROT])
                            | ({ROT{pick[3]}} & rot_out_data[3*ROT +: ROT]);

      always @(posedge data_clk) begin
        data <= picked;
      end

      assign rot_in_data[destination*ROT +: ROT] = data;
    end
  endgenerate

endmodule
