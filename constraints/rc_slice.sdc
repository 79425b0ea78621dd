# mode
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}
if {$mode ni {func shift flow views}} {
  error "rc_slice.sdc: unknown mode $mode"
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

# The kit's tile SRAMs and band register files have a typical view only.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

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
set inputs [get_ports {rst_n iss_* fwr_* rot_in_data* drn_row* drn_credit}]
set outputs [get_ports {rot_out_data* drn_out_valid drn_out_data*}]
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

# slice index
set slice_id [get_ports slice_id*]

# slice_id is tied to a constant in the top and never changes, so its paths
# are only bounded to one period and their hold is cut.
set_max_delay 1000 -ignore_clock_latency -from $slice_id
set_false_path -hold -from $slice_id
