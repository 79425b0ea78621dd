module lane_reset (
  input clk
);
  (* anyseq *) wire        reset;
  (* anyseq *) wire        comp_read;
  (* anyseq *) wire  [5:0] comp_address;
  (* anyseq *) wire [63:0] comp_coverage;
  (* anyseq *) wire        comp_polarity;
  (* anyseq *) wire        drain_read;
  (* anyseq *) wire  [5:0] drain_address;

  // the slice's reset lasts two cycles or more, and the issue unit's read
  // register is cleared by it
  reg reset_q = 1'b0;
  reg reset_q2 = 1'b0;

  always @(posedge clk) begin
    reset_q <= reset;
    reset_q2 <= reset_q;
  end

`ifndef SHORT_RESET
  always @* assume (!(reset_q && !reset_q2 && !reset));
`endif
  always @* assume (!(reset_q && comp_read));

  wire        ready_a, ready_b;
  wire [63:0] word_a, word_b;
  wire        read_a, read_b, write_a, write_b;
  wire  [5:0] read_address_a, read_address_b, write_address_a, write_address_b;
  wire [63:0] write_data_a, write_data_b;
  wire [63:0] read_data_a, read_data_b;

  wire [63:0] valid_a, valid_b;
  wire        stored_valid_a, stored_valid_b;
  wire        write_q_a, write_q_b;
  wire        drain_q_a, drain_q_b;
  wire        forward_a, forward_b;
  wire [63:0] last_write_a, last_write_b;
  wire  [5:0] write_address_q_a, write_address_q_b;
  wire        polarity_a, polarity_b;
  wire [63:0] cover_a, cover_b;

  lane u_a (
    .clk (clk), .reset (reset), .test_enable (1'b0),
    .comp_read (comp_read), .comp_address (comp_address), .comp_coverage (comp_coverage),
    .comp_polarity (comp_polarity), .drain_read (drain_read), .drain_address (drain_address),
    .drain_ready (ready_a), .drain_word (word_a),
    .ram_read (read_a), .ram_read_address (read_address_a), .ram_write (write_a),
    .ram_write_address (write_address_a), .ram_write_data (write_data_a),
    .probe_valid (valid_a), .probe_stored_valid (stored_valid_a), .probe_write (write_q_a),
    .probe_drain (drain_q_a), .probe_forward (forward_a), .probe_last_write (last_write_a),
    .probe_write_address (write_address_q_a), .probe_polarity (polarity_a), .probe_cover (cover_a),
    .ram_read_data (read_data_a)
  );

  lane_write_unreset u_b (
    .clk (clk), .reset (reset), .test_enable (1'b0),
    .comp_read (comp_read), .comp_address (comp_address), .comp_coverage (comp_coverage),
    .comp_polarity (comp_polarity), .drain_read (drain_read), .drain_address (drain_address),
    .drain_ready (ready_b), .drain_word (word_b),
    .ram_read (read_b), .ram_read_address (read_address_b), .ram_write (write_b),
    .ram_write_address (write_address_b), .ram_write_data (write_data_b),
    .probe_valid (valid_b), .probe_stored_valid (stored_valid_b), .probe_write (write_q_b),
    .probe_drain (drain_q_b), .probe_forward (forward_b), .probe_last_write (last_write_b),
    .probe_write_address (write_address_q_b), .probe_polarity (polarity_b), .probe_cover (cover_b),
    .ram_read_data (read_data_b)
  );

  // fakeregfile_64x64 with its mask all ones, as rc_band_ram ties it, written
  // out here so that the proof can name its words
  reg [63:0] mem_a [0:63];
  reg [63:0] mem_b [0:63];
  reg [63:0] rdata_a = 64'd0;
  reg [63:0] rdata_b = 64'd0;
  reg        read_q = 1'b0;

  integer index;
  initial
    for (index = 0; index < 64; index = index + 1) begin
      mem_a[index] = 64'd0;
      mem_b[index] = 64'd0;
    end

  always @(posedge clk) begin
    if (write_a)
      mem_a[write_address_a] <= write_data_a;
    if (write_b)
      mem_b[write_address_b] <= write_data_b;
    if (read_a)
      rdata_a <= mem_a[read_address_a];
    if (read_b)
      rdata_b <= mem_b[read_address_b];
    read_q <= read_a;
  end

  assign read_data_a = rdata_a;
  assign read_data_b = rdata_b;

  // outputs
  always @* begin
    assert (ready_a == ready_b);
    assert (word_a == word_b);
  end

`ifdef STRENGTHEN
  // state that the proof carries from cycle to cycle
  always @* begin
    assert (valid_a == valid_b);
    assert (stored_valid_a == stored_valid_b);
    assert (drain_q_a == drain_q_b);
    assert (forward_a == forward_b);
    assert (write_address_q_a == write_address_q_b);
    assert (polarity_a == polarity_b);
    assert (cover_a == cover_b);
    assert (!write_q_a || write_q_b);
    assert (write_q_a || !write_q_b || (reset_q && !reset_q2));
    assert (!forward_a || last_write_a == last_write_b);
    assert (!read_q || !stored_valid_a || rdata_a == rdata_b);
    assert (!drain_q_a || read_q);
    assert (!write_q_a || read_q);
  end

  genvar word;
  generate
    for (word = 0; word < 64; word = word + 1) begin : g_word
      always @* assert (!valid_a[word] || mem_a[word] == mem_b[word]);
    end
  endgenerate
`endif
endmodule
