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

# The tag SRAM's 512 data pins stand 90 nm apart on one edge. In the south
# west corner their nets could leave only to the east and north, and global
# route overflowed in the 20 um in front of them (run R2-trial). Centred on
# the west edge, they also leave to the south, and a halo of 5.4 um keeps
# cells off M2 and M3 where the nets fan out.
set sram_height 46.8
set grid 2.16
set sram_y [expr {$margin + round(($core_height - $sram_height) / 2 / $grid) * $grid}]
place_macro -macro_name [lindex [find_macros fakeram7_64x256] 0] -location "$margin $sram_y" -orientation MY

set halo_x 5.4
add_macro_halos $halo_x 1.08

repair_tie_fanout -separation 0 $tie_low/L
repair_tie_fanout -separation 0 $tie_high/H

tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo_x -halo_width_y 1.08

# packets from the fifo at the west, issue, fill writes and drain to the east
place_pin_row north M5 $margin [expr {$width - $margin}] \
  {pkt_* cfg_* miss_* fill_* core_clk rst_n scan_* iss_* fwr_* drn_*}
check_pins

write_db $::env(BUILD)/2_floorplan.odb
