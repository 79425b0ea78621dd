# mode
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}
if {$mode ni {func shift flow views}} {
  error "rc_lookup.sdc: unknown mode $mode"
}

# core_clk
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's tag SRAM has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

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
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set edge [at_mean_arrival core_clk]

# links to the top, registered on both sides
# drn_swath, added with the drain's swath, is registered on entry like the
# other drain inputs and had no input delay
set inputs [get_ports {rst_n pkt_valid pkt_data* cfg_miss_limit* miss_ready fill_valid fill_id* drn_base* drn_claim drn_swath}]
set outputs [get_ports {pkt_ready pkt_init_done miss_valid miss_data* fwr_* iss_*}]
set input_budget [expr {$mode eq "shift" ? 0.4 * $period : 700}]
set output_budget [expr {$mode eq "shift" ? 0.4 * $period : 800}]
set_input_delay {*}$edge -max $input_budget $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max $output_budget $outputs
set_output_delay {*}$edge -min 0 $outputs

# scan
set_input_delay {*}$edge -max [expr {0.4 * $period}] [get_ports scan_in*]
set_input_delay {*}$edge -min 0 [get_ports scan_in*]
set_output_delay {*}$edge -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$edge -min 0 [get_ports scan_out*]

if {$mode eq "flow"} {
  set_input_delay {*}$edge -max 4000 [get_ports scan_en]
  set_input_delay {*}$edge -min 0 [get_ports scan_en]

  # scan_en changes only between shift and capture, on the 10 ns shift
  # clock, so the flow times it as shift does and leaves its hold to the
  # tester.
  set_max_delay 10000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
} else {
  set_input_delay {*}$edge -max [expr {0.4 * $period}] [get_ports scan_en]
  set_input_delay {*}$edge -min 0 [get_ports scan_en]
}
