source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(MODULE)
read_constraints

source flow/scan_swap.tcl

# the slices' height, and a width that gives 48% of the free core to the
# synthesized cells after the scan swap
lassign [design_areas] cell_area macro_area
set margin 1.08
set height 97.2
set core_height [expr {$height - 2 * $margin}]
set width [expr {ceil(($cell_area / 0.48 + $macro_area) / $core_height / 0.432) * 0.432 + 2 * $margin}]
initialize_floorplan -site $site -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * $cell_area / (($width - 2 * $margin) * $core_height - $macro_area)}]]

# tag sram in the south west corner, its pin edge facing east into the logic
place_macro -macro_name [lindex [find_macros fakeram7_64x256] 0] -location "$margin $margin" -orientation MY

add_macro_halos 1.08 1.08

repair_tie_fanout -separation 0 $tie_low/L
repair_tie_fanout -separation 0 $tie_high/H

tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 1.08 -halo_width_y 1.08

# packets from the fifo at the west, issue, fill writes and drain to the east
place_pin_row north M5 $margin [expr {$width - $margin}] \
  {pkt_* cfg_* miss_* fill_* core_clk rst_n scan_* iss_* fwr_* drn_*}
check_pins

write_db $::env(BUILD)/2_floorplan.odb
