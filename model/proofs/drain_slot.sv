module drain_slot (
  input clk
);
  (* anyseq *) wire         reset;
  (* anyseq *) wire         test_enable;
  (* anyseq *) wire         drn_row_valid;
  (* anyseq *) wire   [3:0] drn_row;
  (* anyseq *) wire         drn_credit;
  (* anyseq *) wire   [3:0] grant_choice;
  (* anyseq *) wire [255:0] drain_data;

  wire         out_valid_a, out_valid_b;
  wire [127:0] out_data_a, out_data_b;
  wire   [3:0] request_a, request_b;
  wire         group_a, group_b;
  wire  [23:0] address_a, address_b;

  // the band grants a request unless compositing reads that bank, and the
  // lane's word follows a cycle later unless reset intervenes
  wire [3:0] grant = request_a & grant_choice;
  reg  [3:0] valid_q = 4'd0;

  always @(posedge clk)
    valid_q <= reset ? 4'd0 : grant;

  drain u_a (
    .clk (clk), .reset (reset), .test_enable (test_enable),
    .drn_row_valid (drn_row_valid), .drn_row (drn_row), .drn_credit (drn_credit),
    .drn_out_valid (out_valid_a), .drn_out_data (out_data_a),
    .drain_request (request_a), .drain_group (group_a), .drain_address (address_a),
    .drain_grant (grant), .drain_valid (valid_q), .drain_data (drain_data)
  );

  `DRAIN_B u_b (
    .clk (clk), .reset (reset), .test_enable (test_enable),
    .drn_row_valid (drn_row_valid), .drn_row (drn_row), .drn_credit (drn_credit),
    .drn_out_valid (out_valid_b), .drn_out_data (out_data_b),
    .drain_request (request_b), .drain_group (group_b), .drain_address (address_b),
    .drain_grant (grant), .drain_valid (valid_q), .drain_data (drain_data)
  );

  // scan_en is held low as in func mode, since with it high the output
  // register loads a beat before the beat's words are in
  always @* assume (!test_enable);

  always @* begin
    assert (out_valid_a == out_valid_b);
    assert (out_data_a == out_data_b);
    assert (request_a == request_b);
    assert (group_a == group_b);
    assert (address_a == address_b);
  end
endmodule
