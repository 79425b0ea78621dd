`timescale 1ns/100fs
`include "rc_params.vh"

module mbalen_rc_tb;

  localparam int SLICE_PIXELS = `RC_SLICE_PIXELS;
  localparam int HIT_INTERVAL = 64 / SLICE_PIXELS;
  localparam int LATENCY_BOUND = 16;
  // hit latency of the pipeline table (Mbalen-RC specification, Pipeline),
  // held by the probes of every run but workload, which keeps the bound
  localparam int PIPELINE_LATENCY = SLICE_PIXELS == 32 ? 12 : 14;
  // cycles per instance with every instance on one word column (Mbalen-RC
  // specification, Drain cost and sustained coverage)
  localparam real COLUMN_BOUND = SLICE_PIXELS == 32 ? 2.5 : HIT_INTERVAL;
  // a core reset ends when the release has passed two synchronizer stages and
  // two reset registers, at least three full cycles, and the tag walk follows
  localparam int RELEASE_CYCLES = 3;
  localparam int WALK_CYCLES = 128;
  // cycles that the ports add to the pipeline's hit latency (Mbalen-RC
  // specification, Observing hit latency at the ports)
  localparam int LATENCY_PORT_OFFSET = 1 + HIT_INTERVAL + 12;

  localparam real DEC_PERIOD = 1.333;
  localparam real EDGE_MARGIN = 0.1;
  localparam real RESET_MARGIN = 0.15;
  // a phased reset pin keeps this far from every clock edge
  localparam real PHASE_MARGIN = 0.02;
  // every control output changes within this time after its own clock's edge
  localparam real OUTPUT_WINDOW = 0.05;
  localparam int CROSS_EDGES = 3;
  localparam int DEC_RELEASE_EDGES = 4;
  // The drain releases the lookup for a new swath when the old swath's last
  // beat enters the output buffer, so a few beats may still wait at out_*.
  localparam int SWATH_SLACK = 16;
  localparam real RUN_LIMIT_NS = 400000.0;
  localparam real STALL_LIMIT_NS = 20000.0;
  localparam int ERRORS_MAX = 100;

  localparam int PLAN_MAX = 2048;
  localparam int PACKETS_MAX = 32768;
  localparam int BEATS_MAX = 32768;
  localparam int MISSES_MAX = 1024;
  localparam int KEYS_MAX = 512;
  localparam int ROWS_MAX = 8192;
  localparam int FIGURES = 3;
  localparam int FIGURE_HIT = 0;
  localparam int FIGURE_PAIRED = 1;
  localparam int FIGURE_COLUMN = 2;

  localparam int NEW_EPOCH = 1;
  localparam int MISSES_CHECKED = 2;
  localparam int STRAY_AT_START = 4;
  // every fill followed by a stray fill on its id, 0 to 3 cycles after its last beat
  localparam int STRAY_ECHO = 8;

  localparam int RESET_PHASED = 4;
  localparam logic [7:0] VARIANT_MASK = 8'h3C;

  localparam int ORDER_OLDEST = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_NEWEST = 2;

  // ports
  logic core_clk = 0;
  logic dec_clk = 0;
  logic core_rst_n = 1;
  logic dec_rst_n = 1;
  logic inst_valid = 0;
  logic [127:0] inst_data = '0;
  wire inst_ready;
  wire miss_valid;
  wire [71:0] miss_data;
  logic miss_ready = 0;
  logic fill_valid = 0;
  logic [127:0] fill_data = '0;
  logic [3:0] fill_id = '0;
  wire fill_ready;
  wire out_valid;
  wire [127:0] out_data;
  wire out_last;
  logic out_ready = 0;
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
    .scan_en    (1'b0),
    .scan_in    (7'd0),
    .scan_out   (scan_out)
  );

  // case data
  string test_name = "workload";
  int unsigned seed = 1;
  logic [31:0] plan [0:PLAN_MAX-1];
  logic [191:0] packets [0:PACKETS_MAX-1];
  logic [127:0] beats [0:BEATS_MAX-1];
  logic [95:0] misses [0:MISSES_MAX-1];
  logic [56:0] keys [0:KEYS_MAX-1];
  logic [127:0] tiles [0:16*KEYS_MAX-1];
  int key_index [logic [56:0]];
  int phase_total;
  int event_total;
  real run_limit_ns = RUN_LIMIT_NS;

  function automatic int phase_word(int phase, int word);
    return int'(plan[8 + 16 * phase + word]);
  endfunction

  function automatic int event_word(int number, int word);
    return int'(plan[8 + 16 * phase_total + 8 * number + word]);
  endfunction

  // clocks: dec_clk edges fall on whole picoseconds and core_clk edges half a
  // picosecond off them, so the two never coincide. Inputs change a margin
  // after an edge and outputs are read a margin before the next, because a
  // process woken by the edge itself can run after the design's flops.
  real core_period = 1.0;
  real core_offset = 0.2505;
  real dec_offset = 0.5;
  event core_drive;
  event core_sample;
  event dec_drive;
  event dec_sample;
  realtime core_edge_time = 0;
  realtime dec_edge_time = 0;

  // edges seen with the pins low or high, counted at the edge itself
  int core_low_edges = 0;
  int core_high_edges = 0;
  int dec_high_edges = 0;
  int dec_pin_low_edges = 0;
  int core_fall_dec_edges = 1 << 20;
  bit dec_pin_reset = 0;

  initial begin
    #(core_offset);
    forever begin
      core_edge_time = $realtime;
      core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
      core_high_edges = core_rst_n ? core_high_edges + 1 : 0;
      core_clk = 1;
      #(EDGE_MARGIN);
      ->core_drive;
      #(core_period / 2 - EDGE_MARGIN);
      core_clk = 0;
      #(core_period / 2 - EDGE_MARGIN);
      ->core_sample;
      #(EDGE_MARGIN);
    end
  end

  initial begin
    #(dec_offset);
    forever begin
      dec_edge_time = $realtime;
      dec_high_edges = (core_rst_n && dec_rst_n) ? dec_high_edges + 1 : 0;
      dec_pin_low_edges = dec_rst_n ? 0 : dec_pin_low_edges + 1;
      if (core_fall_dec_edges < 1 << 20)
        core_fall_dec_edges++;
      if (!dec_rst_n)
        dec_pin_reset = 1;
      else if (core_rst_n && dec_high_edges > DEC_RELEASE_EDGES)
        dec_pin_reset = 0;
      dec_clk = 1;
      #(EDGE_MARGIN);
      ->dec_drive;
      #(DEC_PERIOD / 2 - EDGE_MARGIN);
      dec_clk = 0;
      #(DEC_PERIOD / 2 - EDGE_MARGIN);
      ->dec_sample;
      #(EDGE_MARGIN);
    end
  end

  function automatic int core_edge_after(realtime moment);
    return int'($ceil((moment - core_offset) / core_period));
  endfunction

  function automatic bit clear_of_edges(realtime moment);
    real core_phase;
    real dec_phase;
    core_phase = moment - core_offset - core_period * $floor((moment - core_offset) / core_period);
    dec_phase = moment - dec_offset - DEC_PERIOD * $floor((moment - dec_offset) / DEC_PERIOD);
    return core_phase > RESET_MARGIN && core_phase < core_period - RESET_MARGIN - EDGE_MARGIN
        && dec_phase > RESET_MARGIN && dec_phase < DEC_PERIOD - RESET_MARGIN - EDGE_MARGIN;
  endfunction

  function automatic bit off_edges(realtime moment);
    real core_phase;
    real dec_phase;
    core_phase = moment - core_offset - core_period * $floor((moment - core_offset) / core_period);
    dec_phase = moment - dec_offset - DEC_PERIOD * $floor((moment - dec_offset) / DEC_PERIOD);
    return core_phase > PHASE_MARGIN && core_phase < core_period - PHASE_MARGIN
        && dec_phase > PHASE_MARGIN && dec_phase < DEC_PERIOD - PHASE_MARGIN;
  endfunction

  // random streams
  int unsigned driver_random;
  int unsigned sink_random;
  int unsigned raster_random;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // errors
  int errors = 0;
  bit verbose = 0;
  realtime last_progress = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == 25)
      $display("ERROR further errors not printed");
  endfunction

  // a broken design need not run to the end
  initial begin
    wait (errors >= ERRORS_MAX);
    $display("BENCH FAIL %s: %0d errors, run stopped", test_name, errors);
    $finish;
  end

  function automatic logic [5:0] set_of(logic [56:0] key);
    logic [5:0] folded;
    folded = {3'b000, key[56:54]};
    for (int shift = 0; shift < 54; shift += 6)
      folded ^= key[shift +: 6];
    return folded;
  endfunction

  function automatic int first_row(logic [127:0] packet);
    return int'(packet[82:67]) >> 4;
  endfunction

  function automatic int last_row(logic [127:0] packet);
    int bottom;
    bottom = int'(packet[82:67]) + 15;
    return (bottom > 65535 ? 65535 : bottom) >> 4;
  endfunction

  function automatic bit covers_pipe(logic [127:0] packet);
    return $signed(packet[66:58]) >= -15;
  endfunction

  always @(negedge core_rst_n) core_fall_dec_edges = 0;

  // reset state
  bit reset_seen = 0;
  bit started = 0;
  realtime core_release_time = 0;
  int resets_busy = 0;
  bit core_abort = 0;
  bit dec_reset_hit = 0;

  // Outputs may change only just after an edge of their own clock, whatever
  // the phase of either reset pin. An asynchronous path from a pin to an
  // output, or from the other domain's reset, shows as a change in between.
  task automatic check_output_edge(string name, realtime clock_edge);
    if (started && $realtime - clock_edge > OUTPUT_WINDOW)
      fail($sformatf("%s changed %0.3f ns after its clock's edge", name, $realtime - clock_edge));
  endtask

  always @(inst_ready) check_output_edge("inst_ready", dec_edge_time);
  always @(miss_valid) check_output_edge("miss_valid", core_edge_time);
  always @(fill_ready) check_output_edge("fill_ready", core_edge_time);
  always @(out_valid) check_output_edge("out_valid", core_edge_time);

  // scan_en is held low here, and with it scan_out[3:0], the chains' ends
  // in slice 3, which the top holds low outside shift
  always @(core_sample)
    if (started && scan_out[3:0] !== 4'b0000)
      fail($sformatf("scan_out[3:0] is %b with scan_en low", scan_out[3:0]));

  // port rules around reset: a domain's own pin takes its ready and valid low
  // from the first edge, until the release has passed the synchronizer, and
  // inst_ready rises no earlier than the fourth dec_clk edge after dec_rst_n. The other domain's reset arrives through a two-stage
  // synchronizer, so inst_ready may stay high for CROSS_EDGES dec_clk edges
  // after core_rst_n falls.
  initial forever begin
    @(core_sample);
    if (reset_seen) begin
      if (!core_rst_n && core_low_edges >= 1 && fill_ready)
        fail("fill_ready high during core reset");
      if (core_rst_n && core_high_edges == 0 && fill_ready)
        fail("fill_ready high at the first core edge after core reset");
      if (core_rst_n && core_high_edges >= 7 && fill_ready !== 1'b1)
        fail("fill_ready low with the core domain out of reset");
      if ((!core_rst_n && core_low_edges >= 1) || (core_rst_n && core_high_edges <= 3)) begin
        if (miss_valid)
          fail("miss_valid high during core reset");
        if (out_valid)
          fail("out_valid high during core reset");
      end
      if (core_rst_n && core_high_edges >= 7) begin
        if ($isunknown({miss_valid, fill_ready, out_valid}))
          fail("control output unknown after reset");
        if (out_valid && $isunknown({out_last, out_data}))
          fail("out_data or out_last unknown with out_valid high");
        if (miss_valid && $isunknown(miss_data))
          fail("miss_data unknown with miss_valid high");
      end
    end
  end

  initial forever begin
    @(dec_sample);
    if (reset_seen) begin
      if (((!dec_rst_n && dec_pin_low_edges >= 1) || (!core_rst_n && core_fall_dec_edges >= CROSS_EDGES)) && inst_ready)
        fail("inst_ready high during reset");
      if (core_rst_n && dec_rst_n && dec_high_edges == 0 && (dec_pin_reset || core_fall_dec_edges >= CROSS_EDGES) && inst_ready)
        fail("inst_ready high at the first dec_clk edge after reset");
      if (core_rst_n && dec_rst_n && dec_pin_reset && dec_high_edges < DEC_RELEASE_EDGES && inst_ready)
        fail($sformatf("inst_ready high %0d dec_clk edges after dec reset", dec_high_edges));
      if (core_rst_n && $realtime - core_release_time < (RELEASE_CYCLES + WALK_CYCLES) * core_period
          && core_fall_dec_edges >= CROSS_EDGES && inst_ready)
        fail("inst_ready high before the tag walk after core reset can be done");
      if (core_rst_n && dec_rst_n && dec_high_edges >= 2 && $isunknown(inst_ready))
        fail("inst_ready unknown after reset");
    end
  end

  // comparator sink
  int out_percent = 100;
  int beat_base = 0;
  int beat_end = 0;
  int beat_count = 0;
  // 0 compared, 1 not compared, 2 each pixel as expected or 0 (skipped or composited once)
  bit [1:0] skip_row [0:ROWS_MAX-1];
  bit out_waiting = 0;
  logic [128:0] out_held;
  bit probe_armed = 0;
  int probe_beat = 0;
  int probe_edge = 0;
  int probe_start_edge = 0;
  real probe_phase = 0;
  int probe_best = 1 << 30;
  int probes_done = 0;
  // core edges of each tile-row's beat 0 and last beat
  int row_first_edge [0:ROWS_MAX-1];
  int row_last_edge [0:ROWS_MAX-1];
  // tile-rows of the epoch that leave as zeros and have no beats in the file
  int empty_first = 0;
  int empty_rows = 0;

  function automatic int beats_expected();
    return beat_end - beat_base + 256 * empty_rows;
  endfunction

  function automatic int beat_index(int count);
    if (count < 256 * empty_first)
      return beat_base + count;
    if (count < 256 * (empty_first + empty_rows))
      return -1;
    return beat_base + count - 256 * empty_rows;
  endfunction

  task automatic receive_beat();
    int index;
    int row;
    int band_row;
    int column;
    logic [127:0] expected;
    index = beat_index(beat_count);
    row = beat_count / 256;
    band_row = (beat_count / 16) % 16;
    column = 16 * (beat_count % 16);
    if (beat_count >= beats_expected()) begin
      fail($sformatf("beat %0d of the epoch (tile-row %0d) is beyond the %0d expected", beat_count, row, beats_expected()));
    end else begin
      expected = index < 0 ? '0 : beats[index];
      if (out_last !== (beat_count % 256 == 255))
        fail($sformatf("out_last is %0b on beat %0d of tile-row %0d", out_last, beat_count % 256, row));
      if (skip_row[row] == 2) begin
        for (int pixel = 0; pixel < 16; pixel++) begin
          if (out_data[8*pixel +: 8] !== expected[8*pixel +: 8] && out_data[8*pixel +: 8] !== 8'd0) begin
            fail($sformatf("tile-row %0d swath row %0d column %0d: expected %0d or 0 (lost), seen %0d (beat %0d of the epoch)",
                           row, 16 * row + band_row, column + pixel, expected[8*pixel +: 8], out_data[8*pixel +: 8], beat_count));
            break;
          end
        end
      end else if (skip_row[row] == 0 && out_data !== expected) begin
        for (int pixel = 0; pixel < 16; pixel++) begin
          if (out_data[8*pixel +: 8] !== expected[8*pixel +: 8]) begin
            fail($sformatf("tile-row %0d swath row %0d column %0d: expected %0d, seen %0d (beat %0d of the epoch)",
                           row, 16 * row + band_row, column + pixel, expected[8*pixel +: 8], out_data[8*pixel +: 8], beat_count));
            break;
          end
        end
      end
    end
    if (beat_count % 256 == 0)
      row_first_edge[row] = core_edge_after($realtime);
    if (beat_count % 256 == 255)
      row_last_edge[row] = core_edge_after($realtime);
    beat_count++;
    last_progress = $realtime;
  endtask

  initial forever begin
    @(core_drive);
    out_ready = started && chance(sink_random, out_percent);
    @(core_sample);
    if (out_waiting && core_rst_n && core_high_edges > 4 && (!out_valid || {out_last, out_data} !== out_held))
      fail("out_valid dropped or out_data changed while out_ready was low");
    if (probe_armed && out_valid && beat_count == probe_beat) begin
      probe_edge = core_edge_after($realtime);
      probe_armed = 0;
      probes_done++;
      if (probe_edge - probe_start_edge < probe_best)
        probe_best = probe_edge - probe_start_edge;
      $display("probe %0d: instance accepted %0.3f ns after a core edge, first beat %0d core edges later", probes_done,
               probe_phase, probe_edge - probe_start_edge);
    end
    if (out_valid && out_ready && core_rst_n && started)
      receive_beat();
    out_waiting = out_valid && !out_ready && core_rst_n;
    out_held = {out_last, out_data};
  end

  // rasterizer
  int miss_percent = 100;
  int latency_low = 4;
  int latency_high = 40;
  int fill_order = ORDER_RANDOM;
  int fill_gap = 0;
  int core_cycle = 0;
  bit pending [0:15];
  logic [56:0] pending_key [0:15];
  logic [7:0] pending_slot [0:15];
  int pending_ready [0:15];
  int pending_age [0:15];
  bit pending_variant [0:15];
  int miss_sequence = 0;
  bit fill_active = 0;
  bit fill_stray = 0;
  bit fill_echo = 0;
  bit stray_echo = 0;
  bit echo_pending = 0;
  int echo_id = 0;
  int echo_wait = 0;
  int echo_count = 0;
  bit fill_variant = 0;
  bit fill_offered = 0;
  int fill_number = 0;
  int fill_beats = 0;
  int fill_key = 0;
  bit stray_request = 0;
  int raster_idle = 0;
  int miss_limit = 16;
  int peak_seen = 0;
  bit miss_waiting = 0;
  logic [71:0] miss_held;

  int miss_base = 0;
  int miss_end = 0;
  int miss_count = 0;
  bit misses_checked = 0;
  int misses_seen = 0;

  function automatic int outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 16; id++)
      count += pending[id];
    return count;
  endfunction

  task automatic accept_miss();
    logic [56:0] key;
    logic [7:0] slot;
    int id;
    key = miss_data[56:0];
    slot = miss_data[64:57];
    id = int'(miss_data[68:65]);
    misses_seen++;
    last_progress = $realtime;
    if (verbose)
      $display("%0.3f miss %0d of the epoch: key %h slot %0d id %0d", $realtime, miss_count, key, slot, id);
    if (miss_data[71:69] != 3'b000)
      fail($sformatf("miss_data reserved bits are %b", miss_data[71:69]));
    if (slot[7:2] != set_of(key))
      fail($sformatf("miss for key %h names set %0d, its set is %0d", key, slot[7:2], set_of(key)));
    if (pending[id])
      fail($sformatf("miss id %0d reused while its fill is outstanding", id));
    for (int other = 0; other < 16; other++) begin
      if (pending[other] && pending_key[other] == key)
        fail($sformatf("second outstanding miss for key %h (ids %0d and %0d)", key, other, id));
      if (pending[other] && pending_slot[other] == slot)
        fail($sformatf("slot %0d has two outstanding misses (ids %0d and %0d)", slot, other, id));
    end
    if (misses_checked) begin
      if (miss_base + miss_count >= miss_end) begin
        fail($sformatf("miss %0d of the epoch for key %h is beyond the %0d expected", miss_count, key, miss_end - miss_base));
      end else if (misses[miss_base + miss_count][56:0] != key) begin
        fail($sformatf("miss %0d of the epoch: expected key %h, seen %h", miss_count, misses[miss_base + miss_count][56:0], key));
      end else if (misses[miss_base + miss_count][65] && misses[miss_base + miss_count][64:57] != slot) begin
        fail($sformatf("miss %0d of the epoch for key %h: expected slot %0d, seen %0d", miss_count, key,
                       misses[miss_base + miss_count][64:57], slot));
      end
    end
    pending_variant[id] = 0;
    if (misses_checked && miss_base + miss_count < miss_end && misses[miss_base + miss_count][56:0] == key) begin
      pending_variant[id] = misses[miss_base + miss_count][66];
      if (beat_count + SWATH_SLACK < int'(misses[miss_base + miss_count][95:72]))
        fail($sformatf("miss %0d of the epoch for key %h before the swath ahead has left (beat %0d of %0d)", miss_count, key,
                       beat_count, misses[miss_base + miss_count][95:72]));
    end
    miss_count++;
    if (!key_index.exists(key)) begin
      fail($sformatf("miss for key %h, which no instance carries", key));
      return;
    end
    pending[id] = 1;
    pending_key[id] = key;
    pending_slot[id] = slot;
    pending_ready[id] = core_cycle + latency_low + int'(next_random(raster_random) % (latency_high - latency_low + 1));
    pending_age[id] = miss_sequence++;
    if (outstanding() > peak_seen)
      peak_seen = outstanding();
    if (miss_limit > 0 && outstanding() > miss_limit)
      fail($sformatf("%0d misses outstanding with MISS_LIMIT in force at %0d", outstanding(), miss_limit));
  endtask

  // newest first waits for the newest miss, so two close misses are answered in reverse
  function automatic int choose_fill();
    int chosen;
    int ready;
    chosen = -1;
    ready = 0;
    if (fill_order == ORDER_NEWEST) begin
      for (int id = 0; id < 16; id++)
        if (pending[id] && (chosen < 0 || pending_age[id] > pending_age[chosen]))
          chosen = id;
      return chosen >= 0 && pending_ready[chosen] <= core_cycle ? chosen : -1;
    end
    for (int id = 0; id < 16; id++) begin
      if (pending[id] && pending_ready[id] <= core_cycle) begin
        ready++;
        if (chosen < 0
            || (fill_order == ORDER_OLDEST && pending_age[id] < pending_age[chosen])
            || (fill_order == ORDER_RANDOM && next_random(raster_random) % ready == 0))
          chosen = id;
      end
    end
    return chosen;
  endfunction

  function automatic int free_id();
    int id;
    id = int'(next_random(raster_random) % 16);
    for (int step = 0; step < 16; step++)
      if (!pending[(id + step) % 16])
        return (id + step) % 16;
    return -1;
  endfunction

  initial forever begin
    @(core_drive);
    core_cycle++;
    if (!core_rst_n || !reset_seen) begin
      for (int id = 0; id < 16; id++)
        pending[id] = 0;
      fill_active = 0;
      fill_offered = 0;
      fill_beats = 0;
      echo_pending = 0;
      miss_waiting = 0;
      fill_valid = 0;
      miss_ready = 0;
    end else begin
      miss_ready = chance(raster_random, miss_percent);
      if (!fill_active && echo_pending) begin
        if (echo_wait > 0) begin
          echo_wait--;
        end else begin
          echo_pending = 0;
          if (!pending[echo_id]) begin
            fill_active = 1;
            fill_stray = 1;
            fill_echo = 1;
            fill_number = echo_id;
            fill_beats = 0;
            fill_key = 0;
            fill_variant = 0;
          end
        end
      end else if (!fill_active) begin
        fill_number = stray_request ? free_id() : choose_fill();
        if (fill_number >= 0) begin
          fill_active = 1;
          fill_stray = stray_request;
          fill_echo = 0;
          fill_beats = 0;
          fill_key = fill_stray ? 0 : key_index[pending_key[fill_number]];
          fill_variant = !fill_stray && pending_variant[fill_number];
        end
      end
      if (fill_active && !fill_offered) begin
        if (chance(raster_random, 100 - fill_gap)) begin
          fill_valid = 1;
          fill_id = fill_number[3:0];
          fill_data = fill_stray ? {16{8'hA5 ^ 8'(fill_beats)}} : tiles[16 * fill_key + fill_beats] ^ {16{fill_variant ? VARIANT_MASK : 8'h00}};
          fill_offered = 1;
        end else begin
          fill_valid = 0;
        end
      end else if (!fill_active) begin
        fill_valid = 0;
      end
    end

    @(core_sample);
    if (core_rst_n && reset_seen) begin
      if (miss_waiting && core_high_edges > 4 && (!miss_valid || miss_data !== miss_held))
        fail("miss_valid dropped or miss_data changed while miss_ready was low");
      if (miss_valid && miss_ready)
        accept_miss();
      miss_waiting = miss_valid && !miss_ready;
      miss_held = miss_data;
      if (fill_valid && fill_ready) begin
        if (!fill_stray && !pending[fill_number])
          fail($sformatf("fill sent for id %0d with no pending miss", fill_number));
        fill_offered = 0;
        if (verbose)
          $display("%0.3f fill id %0d beat %0d, stray %0b", $realtime, fill_number, fill_beats, fill_stray);
        fill_beats++;
        last_progress = $realtime;
        if (fill_beats == 16) begin
          if (fill_stray && !fill_echo)
            stray_request = 0;
          else if (!fill_stray)
            pending[fill_number] = 0;
          if (!fill_stray && stray_echo) begin
            echo_pending = 1;
            echo_id = fill_number;
            echo_wait = echo_count % 4;
            echo_count++;
          end
          fill_active = 0;
        end
      end
      raster_idle = (fill_active || miss_valid || outstanding() > 0) ? 0 : raster_idle + 1;
    end else begin
      raster_idle = 0;
    end
  end

  // decompressor driver
  int inst_percent = 100;
  int accepted_total = 0;
  int rows_sent = 0;
  int limit_pending = -1;
  int swath_rows = 0;
  bit resume_pending = 0;
  bit skipping = 0;
  int resume_row = 0;
  int next_event = 0;
  realtime handshake_time;

  // throughput figures, numbered by the figure field of a measured packet
  real fit_xy [FIGURES] = '{default: 0.0};
  real fit_xx [FIGURES] = '{default: 0.0};
  int fit_row [FIGURES] = '{default: -1};
  int fit_n [FIGURES] = '{default: 0};
  real fit_i [FIGURES] = '{default: 0.0};
  real fit_t [FIGURES] = '{default: 0.0};
  real fit_ii [FIGURES] = '{default: 0.0};
  real fit_it [FIGURES] = '{default: 0.0};
  int measured [FIGURES] = '{default: 0};
  // the figure of each tile-row's measured instances, plus 1, or 0
  int row_figure [0:ROWS_MAX-1];

  function automatic string figure_name(int figure);
    case (figure)
      FIGURE_HIT: return "hit_cycles_per_instance";
      FIGURE_PAIRED: return "paired_cycles_per_instance";
      default: return "column_cycles_per_instance";
    endcase
  endfunction

  task automatic close_fit(int figure);
    if (fit_n[figure] > 1) begin
      fit_xy[figure] += fit_it[figure] - fit_i[figure] * fit_t[figure] / fit_n[figure];
      fit_xx[figure] += fit_ii[figure] - fit_i[figure] * fit_i[figure] / fit_n[figure];
    end
    fit_n[figure] = 0;
    fit_i[figure] = 0;
    fit_t[figure] = 0;
    fit_ii[figure] = 0;
    fit_it[figure] = 0;
  endtask

  // cycles per instance as the least-squares slope of handshake time against
  // instance number, pooled over tile-rows, so dec_clk quantization cancels
  task automatic measure(logic [127:0] packet, int figure);
    real cycles;
    if (first_row(packet) != fit_row[figure])
      close_fit(figure);
    fit_row[figure] = first_row(packet);
    row_figure[first_row(packet)] = figure + 1;
    cycles = (handshake_time - core_offset) / core_period;
    fit_i[figure] += fit_n[figure];
    fit_t[figure] += cycles;
    fit_ii[figure] += fit_n[figure] * fit_n[figure];
    fit_it[figure] += fit_n[figure] * cycles;
    fit_n[figure]++;
    measured[figure]++;
  endtask

  task automatic apply_reset(int number);
    int kind;
    int fill_beat;
    real delay;
    real length;
    real phase;
    real other_offset;
    real other_period;
    realtime start;
    kind = event_word(number, 0);
    fill_beat = event_word(number, 2);
    delay = event_word(number, 3) / 1000.0;
    length = event_word(number, 4) / 1000.0;
    resets_busy++;
    if (fill_beat > 0)
      wait (fill_active && !fill_stray && fill_beats == fill_beat);
    if ((kind & RESET_PHASED) != 0) begin
      // a given phase after an edge of the other domain's clock, at any
      // distance from the own clock's edges but a race
      phase = (event_word(number, 3) & 'hFFFF) / 1000.0;
      delay = (event_word(number, 3) >> 16) / 1000.0;
      other_offset = kind[0] ? dec_offset : core_offset;
      other_period = kind[0] ? DEC_PERIOD : core_period;
      #(delay);
      start = other_offset + other_period * $ceil(($realtime - other_offset) / other_period) + phase;
      while (!off_edges(start))
        start += other_period;
      while (!off_edges(start + length))
        length += 0.01;
    end else begin
      #(delay);
      start = $realtime;
      while (!clear_of_edges(start) || !clear_of_edges(start + length))
        start += 0.01;
    end
    #(start - $realtime);
    $display("reset %0d: %s%s asserted at %0.3f ns for %0.3f ns", number, kind[0] ? "core_rst_n " : "",
             kind[1] ? "dec_rst_n" : "", $realtime, length);
    if (kind[0]) begin
      core_rst_n = 0;
      core_abort = 1;
      fill_valid = 0;
      miss_ready = 0;
    end
    if (kind[1]) begin
      dec_rst_n = 0;
      dec_reset_hit = !kind[0];
    end
    #(length);
    core_rst_n = 1;
    dec_rst_n = 1;
    if (kind[0])
      core_release_time = $realtime;
    resets_busy--;
  endtask

  task automatic record_handshake(int index, logic [127:0] packet, int control);
    int kind;
    accepted_total++;
    last_progress = $realtime;
    kind = int'(packet[127:126]);
    if (kind == 2 && int'(packet[11:0]) + 1 > rows_sent)
      rows_sent = int'(packet[11:0]) + 1;
    if (kind == 2 && int'(packet[11:0]) + 1 > swath_rows)
      swath_rows = int'(packet[11:0]) + 1;
    if (kind == 1 && packet[7:0] == 8'h03)
      swath_rows = 0;
    if (kind == 1 && packet[7:0] == 8'h02) begin
      limit_pending = packet[12:8] == 0 ? 1 : packet[12:8] > 16 ? 16 : int'(packet[12:8]);
      miss_limit = 0;
    end
    if (control[18])
      measure(packet, int'(control[22:21]));
    if (control[19]) begin
      probe_armed = 1;
      probe_beat = 256 * first_row(packet);
      probe_start_edge = core_edge_after(handshake_time);
      probe_phase = handshake_time - core_offset - core_period * (probe_start_edge - 1);
    end
    while (index >= 0 && next_event < event_total && event_word(next_event, 1) == index) begin
      automatic int number = next_event;
      fork
        apply_reset(number);
      join_none
      next_event++;
    end
  endtask

  task automatic offer(logic [127:0] packet, output bit accepted);
    accepted = 0;
    forever begin
      @(dec_drive);
      if (dec_reset_hit || core_abort) begin
        inst_valid = 0;
        return;
      end
      inst_valid = 1;
      inst_data = packet;
      @(dec_sample);
      if (inst_ready) begin
        accepted = 1;
        handshake_time = $realtime + EDGE_MARGIN;
        return;
      end
    end
  endtask

  task automatic idle_cycle();
    @(dec_drive);
    inst_valid = 0;
  endtask

  // rows_due counts the tile-rows of the epoch that the packets sent so far
  // close, which a swath end can raise above the markers seen
  task automatic wait_quiet(int cycles, int rows_due);
    int rows;
    rows = rows_due > rows_sent ? rows_due : rows_sent;
    // count from now, since a miss of the packet just accepted is still on its way
    idle_cycle();
    raster_idle = 0;
    while (!core_abort && !dec_reset_hit && !(raster_idle >= cycles && beat_count >= 256 * rows))
      idle_cycle();
    peak_seen = outstanding();
    if (limit_pending >= 0) begin
      miss_limit = limit_pending;
      limit_pending = -1;
      $display("MISS_LIMIT %0d in force from %0.3f ns", miss_limit, $realtime);
    end
  endtask

  task automatic send_stray();
    idle_cycle();
    stray_request = 1;
    while (stray_request && !core_abort)
      idle_cycle();
  endtask

  task automatic mark_row(int row, bit once);
    if (!once)
      skip_row[row] = 1;
    else if (skip_row[row] == 0)
      skip_row[row] = 2;
  endtask

  // after a dec reset every accepted packet still takes effect. The stream
  // resumes with the marker of the lowest tile-row of the swath that no
  // marker has closed and skips the rest of that tile-row, so only the
  // tile-rows touched by skipped packets are not compared
  task automatic plan_resume();
    resume_row = swath_rows;
    resume_pending = 1;
    skipping = 0;
    dec_reset_hit = 0;
    $display("dec reset: %0d packets accepted, resuming with the marker of tile-row %0d", accepted_total, resume_row);
  endtask

  task automatic drive_phase(int first, int count);
    int index;
    int control;
    int rows_due;
    logic [127:0] packet;
    bit accepted;
    index = first;
    while (index < first + count && !core_abort) begin
      if (dec_reset_hit) begin
        plan_resume();
        continue;
      end
      if (resume_pending) begin
        offer({2'd2, 114'd0, 12'(resume_row)}, accepted);
        if (accepted) begin
          record_handshake(-1, {2'd2, 114'd0, 12'(resume_row)}, 0);
          resume_pending = 0;
          skipping = 1;
        end
        continue;
      end
      packet = packets[index][127:0];
      control = int'(packets[index][159:128]);
      rows_due = int'(packets[index][191:160]);
      if (skipping) begin
        if ((packet[127:126] == 2'd2 && int'(packet[11:0]) <= resume_row)
            || (packet[127:126] == 2'd0 && first_row(packet) <= resume_row)
            || packet[127:126] == 2'd1 || packet[127:126] == 2'd3) begin
          if (packet[127:126] == 2'd0 && covers_pipe(packet))
            for (int row = first_row(packet); row <= last_row(packet); row++)
              mark_row(row, control[20]);
          index++;
          continue;
        end
        skipping = 0;
      end
      if (control[16])
        wait_quiet(control[15:0], rows_due);
      else
        repeat (control[15:0]) idle_cycle();
      if (control[17])
        send_stray();
      while (!chance(driver_random, inst_percent) && !core_abort && !dec_reset_hit)
        idle_cycle();
      if (core_abort || dec_reset_hit)
        continue;
      offer(packet, accepted);
      if (accepted) begin
        record_handshake(index, packet, control);
        index++;
      end
    end
  endtask

  task automatic start_epoch(int phase);
    beat_base = phase_word(phase, 2);
    beat_count = 0;
    miss_base = phase_word(phase, 4);
    miss_count = 0;
    rows_sent = 0;
    miss_limit = 16;
    limit_pending = -1;
    swath_rows = 0;
    resume_pending = 0;
    skipping = 0;
    probe_armed = 0;
    empty_first = phase_word(phase, 15) & 'hFFFF;
    empty_rows = phase_word(phase, 15) >> 16;
    for (int row = 0; row < ROWS_MAX; row++) begin
      skip_row[row] = 0;
      row_figure[row] = 0;
      row_first_edge[row] = 0;
      row_last_edge[row] = 0;
    end
  endtask

  task automatic run_phase(int phase);
    int flags;
    int first;
    int count;
    bit core_event;
    int peak;
    flags = phase_word(phase, 6);
    first = phase_word(phase, 0);
    count = phase_word(phase, 1);
    if (flags & NEW_EPOCH)
      start_epoch(phase);
    beat_end = phase_word(phase, 3);
    miss_end = phase_word(phase, 5);
    misses_checked = (flags & MISSES_CHECKED) != 0;
    latency_low = phase_word(phase, 7);
    latency_high = phase_word(phase, 8);
    fill_order = phase_word(phase, 9);
    fill_gap = phase_word(phase, 10);
    miss_percent = phase_word(phase, 11);
    out_percent = phase_word(phase, 12);
    inst_percent = phase_word(phase, 13);
    peak = phase_word(phase, 14);
    peak_seen = 0;
    stray_echo = (flags & STRAY_ECHO) != 0;
    if (flags & STRAY_AT_START)
      stray_request = 1;
    core_event = 0;
    for (int number = 0; number < event_total; number++)
      if (event_word(number, 1) >= first && event_word(number, 1) < first + count && event_word(number, 0) % 2 == 1)
        core_event = 1;
    $display("phase %0d: packets %0d to %0d, %0d tile-rows expected in the epoch", phase, first, first + count - 1,
             beats_expected() / 256);
    drive_phase(first, count);
    if (peak > 0) begin
      idle_cycle();
      raster_idle = 0;
      while (raster_idle < 64 && !core_abort)
        idle_cycle();
      if (peak_seen != peak)
        fail($sformatf("phase %0d reached %0d outstanding misses, %0d expected", phase, peak_seen, peak));
    end
    if (core_event) begin
      idle_cycle();
      wait (core_abort);
      wait (resets_busy == 0);
      core_abort = 0;
      $display("phase %0d ended by core reset after %0d beats and %0d misses of the epoch", phase, beat_count, miss_count);
    end
  endtask

  // watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > run_limit_ns || $realtime - last_progress > STALL_LIMIT_NS) begin
        $display("ERROR at %0.3f ns: time-out, %0d packets accepted, beat %0d of %0d, %0d misses outstanding", $realtime,
                 accepted_total, beat_count, beats_expected(), outstanding());
        $display("BENCH FAIL %s: time-out", test_name);
        $finish;
      end
    end
  end

  task automatic load_case();
    string prefix;
    prefix = {"tests/cases/", test_name};
    plan[0] = '0;
    $readmemh({prefix, "_plan.hex"}, plan);
    $readmemh({prefix, "_packets.hex"}, packets);
    $readmemh({prefix, "_beats.hex"}, beats);
    $readmemh({prefix, "_misses.hex"}, misses);
    $readmemh({prefix, "_keys.hex"}, keys);
    $readmemh({prefix, "_tiles.hex"}, tiles);
    phase_total = int'(plan[0]);
    event_total = int'(plan[1]);
    if (plan[6] != 0)
      run_limit_ns = real'(plan[6]);
    for (int number = 0; number < int'(plan[5]); number++)
      key_index[keys[number]] = number;
  endtask

  task automatic finish_run();
    real slope;
    real bound;
    int latency;
    int shortest;
    int longest;
    int span;
    int spans;
    int rows;
    $display("summary %s: %0d packets accepted, %0d beats, %0d misses, %0d errors", test_name, accepted_total,
             beat_count, misses_seen, errors);
    if (measured[FIGURE_HIT] == 0 && probes_done > 0) begin
      latency = probe_best - LATENCY_PORT_OFFSET;
      $display("hit latency %0d cycles from %0d probes", latency, probes_done);
      if (probes_done < 4)
        fail($sformatf("only %0d latency probes completed", probes_done));
      if (latency > PIPELINE_LATENCY)
        fail($sformatf("hit latency %0d cycles, the pipeline gives %0d", latency, PIPELINE_LATENCY));
    end
    for (int figure = 0; figure < FIGURES; figure++) begin
      if (measured[figure] > 0) begin
        close_fit(figure);
        slope = fit_xx[figure] > 0 ? fit_xy[figure] / fit_xx[figure] : 0.0;
        bound = figure == FIGURE_COLUMN ? COLUMN_BOUND : HIT_INTERVAL;
        $display("FIGURE %s %0.2f", figure_name(figure), slope);
        shortest = 1 << 30;
        longest = 0;
        spans = 0;
        rows = 0;
        for (int row = 0; row < ROWS_MAX; row++) begin
          if (row_figure[row] == figure + 1 && row_last_edge[row] > row_first_edge[row]) begin
            span = row_last_edge[row] - row_first_edge[row];
            shortest = span < shortest ? span : shortest;
            longest = span > longest ? span : longest;
            spans += span;
            rows++;
          end
        end
        $display("%s: %0.3f, its tile-rows take %0d to %0d cycles (%0.1f on average) from beat 0 to the last beat",
                 figure_name(figure), slope, shortest, longest, rows > 0 ? real'(spans) / rows : 0.0);
        if (measured[figure] < 400)
          fail($sformatf("only %0d instances measured for %s", measured[figure], figure_name(figure)));
        if ($floor(slope * 100.0 + 0.5) > 100.0 * bound)
          fail($sformatf("%s %0.3f, above %0.2f", figure_name(figure), slope, bound));
      end
    end
    if (measured[FIGURE_HIT] > 0) begin
      latency = probe_best - LATENCY_PORT_OFFSET;
      $display("FIGURE slice_pixels_per_cycle %0d", SLICE_PIXELS);
      $display("FIGURE hit_latency_cycles %0d", latency);
      if (probes_done < 4)
        fail($sformatf("only %0d latency probes completed", probes_done));
      if (latency > LATENCY_BOUND)
        fail($sformatf("hit latency %0d cycles at the ports less %0d, above %0d", probe_best, LATENCY_PORT_OFFSET,
                       LATENCY_BOUND));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    realtime start;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    driver_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    sink_random = 32'h0BAD_5EED ^ (seed * 32'h85EB_CA6B);
    raster_random = 32'h7F4A_7C15 ^ (seed * 32'hC2B2_AE35);
    load_case();
    if (phase_total == 0) begin
      $display("ERROR no case files for test %s under tests/cases", test_name);
      $display("BENCH FAIL %s: no case", test_name);
      $finish;
    end

    // power-on reset of both domains
    start = 2.0;
    while (!clear_of_edges(start) || !clear_of_edges(start + 20.0))
      start += 0.01;
    #(start);
    reset_seen = 1;
    core_rst_n = 0;
    dec_rst_n = 0;
    #(20.0);
    core_rst_n = 1;
    dec_rst_n = 1;
    core_release_time = $realtime;
    started = 1;

    for (int phase = 0; phase < phase_total; phase++)
      run_phase(phase);
    idle_cycle();

    // every expected beat and miss, then nothing more
    while (beat_count < beats_expected() || (misses_checked && miss_count < miss_end - miss_base) || !(raster_idle > 64))
      @(core_drive);
    repeat (600)
      @(core_drive);
    if (misses_checked && miss_count != miss_end - miss_base)
      fail($sformatf("%0d misses seen in the last epoch, %0d expected", miss_count, miss_end - miss_base));
    finish_run();
  end

endmodule
