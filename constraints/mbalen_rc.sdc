# mode
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}
if {$mode ni {func shift flow views}} {
  error "mbalen_rc.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set dec_period 10000
} else {
  set core_period 1000
  set dec_period 1333
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name dec_clk -period $dec_period [get_ports dec_clk]
set_clock_uncertainty -setup 40 [get_clocks dec_clk]
set_clock_uncertainty -hold 8 [get_clocks dec_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
if {$mode eq "shift"} {
  # scan_en is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "flow"} {
  # scan_en is held low in functional operation. The flow leaves it free so
  # that hold is repaired on the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The timing models are written without a clock driver, which would be
# counted into every arc.
if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk dec_clk}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set dec_edge [at_mean_arrival dec_clk]

# decompressor link, dec_clk
set budget [expr {$mode eq "shift" ? 0.4 * $dec_period : 600}]
set_input_delay {*}$dec_edge -max $budget [get_ports {inst_valid inst_data*}]
set_input_delay {*}$dec_edge -min 0 [get_ports {inst_valid inst_data*}]
set_output_delay {*}$dec_edge -max $budget [get_ports inst_ready]
set_output_delay {*}$dec_edge -min 0 [get_ports inst_ready]

# rasterizer link
set budget [expr {$mode eq "shift" ? 0.4 * $core_period : 400}]
set_input_delay {*}$core_edge -max $budget [get_ports {fill_valid fill_data* fill_id* miss_ready}]
set_input_delay {*}$core_edge -min 0 [get_ports {fill_valid fill_data* fill_id* miss_ready}]
set_output_delay {*}$core_edge -max $budget [get_ports {fill_ready miss_valid miss_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {fill_ready miss_valid miss_data*}]

# comparator link
set budget [expr {$mode eq "shift" ? 0.4 * $core_period : 500}]
set_input_delay {*}$core_edge -max $budget [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
set_output_delay {*}$core_edge -max $budget [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$core_edge -min 0 [get_ports {out_valid out_data* out_last}]

# scan, chains 0 to 5 on core_clk and 6 on dec_clk
set core_scan [expr {0.4 * $core_period}]
set dec_scan [expr {0.4 * $dec_period}]
set_input_delay {*}$core_edge -max $core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$dec_edge -max $dec_scan [get_ports {scan_in[6]}]
set_input_delay {*}$dec_edge -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$core_edge -max $core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$dec_edge -max $dec_scan [get_ports {scan_out[6]}]
set_output_delay {*}$dec_edge -min 0 [get_ports {scan_out[6]}]

if {$mode eq "flow"} {
  # Hold from the partitions' outputs read 10.8 ps better at FF in the
  # flow's extraction than at sign-off (run R11: the lookup's iss_y[5] into
  # u_drain.close_row[1], +4.3 ps after the ECO and -6.5 ps at sign-off), so
  # the flow repairs the registers that take them to 8 ps more uncertainty.
  # On every register the tree stage's hold repair ran out of buffers.
  set block_outputs [get_pins -of_objects [get_cells {u_lookup u_slice*}] -filter "direction == output"]
  set block_captures {}
  foreach pin [get_fanout -from $block_outputs -flat -endpoints_only] {
    if {![$pin is_top_level_port]} {
      set clock_pin [get_pins -quiet "[get_full_name [$pin instance]]/CLK"]
      if {$clock_pin ne ""} {
        lappend block_captures $clock_pin
      }
    }
  }
  set block_captures [lsort -unique $block_captures]
  set_clock_uncertainty -hold 16 $block_captures
  # A pin's uncertainty takes the place of its clock's, setup included, so
  # these pins get their clock's setup uncertainty back. Without it, the
  # flow of runs R12 and R13 timed them with none: the R13 ECO's extraction
  # read +5.4 ps on u_input_fifo.read_gray[2] where sign-off read -24.6 ps.
  set dec_pins [all_registers -clock dec_clk -clock_pins]
  set core_captures {}
  set dec_captures {}
  foreach pin $block_captures {
    if {[lsearch -exact $dec_pins $pin] >= 0} {
      lappend dec_captures $pin
    } else {
      lappend core_captures $pin
    }
  }
  if {[llength $core_captures] > 0} {
    set_clock_uncertainty -setup 30 $core_captures
  }
  if {[llength $dec_captures] > 0} {
    set_clock_uncertainty -setup 40 $dec_captures
  }
  # Hold into the partitions' inputs, checked at their clock pins, is
  # repaired to 8 ps more as well: the ECO of run R14 repaired it to +5 ps
  # over the 8 ps of uncertainty, and after the top's whole route again it
  # read -0.8 ps at FF from u_rotation.g_destination[2].data[1] into slice
  # 2. Setup keeps its clock's uncertainty there too.
  set block_clocks [get_pins {u_lookup/core_clk u_slice*/core_clk}]
  set_clock_uncertainty -hold 16 $block_clocks
  set_clock_uncertainty -setup 30 $block_clocks

  set_input_delay {*}$core_edge -max 4000 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

  # scan_en changes only between shift and capture, on the 10 ns shift
  # clock, so the flow times it as shift does, in both domains, and leaves
  # its hold to the tester.
  set_max_delay 10000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]

  # scan_out[0] to [3] are slice 3's chain ends, which the top gates with
  # scan_en: they stay low while scan_en is low (the top testbench fails
  # on any other value after reset), so they change only in shift, on the
  # 10 ns shift clock, which the shift mode times. The flow times them as
  # shift does, ten core periods, with hold at the usual edge.
  set_multicycle_path 10 -setup -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set_multicycle_path 9 -hold -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
} else {
  set_input_delay {*}$core_edge -max $core_scan [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# input FIFO crossings
set fifo u_input_fifo

# The Gray pointers, the core ready level, the core reset level into
# dec_clk and the two levels of the flush handshake (flush into dec_clk,
# acknowledge into core_clk) are each taken by a two-flop synchronizer.
# Their skew is bounded to one core period so that a pointer is never seen
# more than one count apart and a handshake level never arrives a cycle
# later than the synchronizer allows for, and hold between the unrelated
# clocks is cut.
set into_core [get_pins "$fifo.u_write_gray_sync.sync_stage1*/D $fifo.u_acknowledge_sync.sync_stage1*/D"]
set into_dec [get_pins "$fifo.u_read_gray_sync.sync_stage1*/D $fifo.u_core_ready_sync.sync_stage1*/D $fifo.u_core_reset_seen_sync.sync_stage1*/D $fifo.u_flush_sync.sync_stage1*/D"]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dec_clk] -to $into_core
set_false_path -hold -from [get_clocks dec_clk] -to $into_core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $into_dec
set_false_path -hold -from [get_clocks core_clk] -to $into_dec

# A FIFO word is stable for more than two core periods before a core
# register takes it, because the write pointer first passes two synchronizer
# stages. Its paths into core_clk are bounded to one core period and their
# hold is cut.
set_max_delay 1000 -ignore_clock_latency -from [get_pins $fifo.g_word*.word*/CLK] -to [get_clocks core_clk]
set_false_path -hold -from [get_pins $fifo.g_word*.word*/CLK] -to [get_clocks core_clk]

# resets
set raw_resets [get_ports {core_rst_n dec_rst_n}]
set reset_pins [get_pins {u_*_reset_sync.u_stage1/SETN u_*_reset_sync.u_stage2/RESETN}]

# Each raw reset asserts the reset synchronizers of its own clock
# asynchronously and is released by two flops, so the pins are bounded to
# one core period and their removal check is cut. Neither pin reaches the
# other clock's domain except through the synchronizers above.
set_max_delay 1000 -ignore_clock_latency -from $raw_resets -to $reset_pins
set_false_path -hold -from $raw_resets -to $reset_pins
