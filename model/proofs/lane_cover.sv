module lane_cover (
  input clk
);
  (* anyseq *) wire        reset;
  (* anyseq *) wire        test_enable;
  (* anyseq *) wire        comp_read;
  (* anyseq *) wire  [5:0] comp_address;
  (* anyseq *) wire [63:0] comp_coverage;
  (* anyseq *) wire        comp_polarity;
  (* anyseq *) wire        drain_read;
  (* anyseq *) wire  [5:0] drain_address;
  (* anyseq *) wire [63:0] read_data;

  wire        ready_a, ready_b;
  wire [63:0] word_a, word_b;
  wire        read_a, read_b, write_a, write_b;
  wire  [5:0] read_address_a, read_address_b, write_address_a, write_address_b;
  wire [63:0] write_data_a, write_data_b;

  lane u_a (
    .clk (clk), .reset (reset), .test_enable (test_enable),
    .comp_read (comp_read), .comp_address (comp_address), .comp_coverage (comp_coverage),
    .comp_polarity (comp_polarity), .drain_read (drain_read), .drain_address (drain_address),
    .drain_ready (ready_a), .drain_word (word_a),
    .ram_read (read_a), .ram_read_address (read_address_a), .ram_write (write_a),
    .ram_write_address (write_address_a), .ram_write_data (write_data_a), .ram_read_data (read_data)
  );

  `LANE_B u_b (
    .clk (clk), .reset (reset), .test_enable (test_enable),
    .comp_read (comp_read), .comp_address (comp_address), .comp_coverage (comp_coverage),
    .comp_polarity (comp_polarity), .drain_read (drain_read), .drain_address (drain_address),
    .drain_ready (ready_b), .drain_word (word_b),
    .ram_read (read_b), .ram_read_address (read_address_b), .ram_write (write_b),
    .ram_write_address (write_address_b), .ram_write_data (write_data_b), .ram_read_data (read_data)
  );

  // While both lanes ask the register file for the same reads and writes,
  // its words stay equal, so any read data serves both.
  always @* begin
    assert (ready_a == ready_b);
    assert (word_a == word_b);
    assert (read_a == read_b);
    assert (!read_a || read_address_a == read_address_b);
    assert (write_a == write_b);
    assert (!write_a || (write_address_a == write_address_b && write_data_a == write_data_b));
  end
endmodule
