source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(MODULE)
read_constraints

source flow/scan_swap.tcl

# partitions in one row along the south with the lookup at the west end. the
# band above carries the rotation, fill, drain and issue buses on M2, M4 and
# M6, and its height follows from their track count
set db [ord::get_db]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set lookup [lindex [find_macros rc_lookup] 0]
set slices [find_macros rc_slice]
set lookup_width [expr {double([[$db findMaster rc_lookup] getWidth]) / $units}]
set slice_width [expr {double([[$db findMaster rc_slice] getWidth]) / $units}]
set partition_height [expr {double([[$db findMaster rc_slice] getHeight]) / $units}]
set margin 1.08
set side 1.296
set channel 4.32
set band 55.08
set width [expr {2 * $side + $lookup_width + 4 * ($channel + $slice_width)}]
set height [expr {2 * $margin + $partition_height + $band}]
initialize_floorplan -site $site -die_area "0 0 $width $height" \
  -core_area "$side $margin [expr {$width - $side}] [expr {$height - $margin}]"
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: %.3f x %.3f um" $width $height]

# on the 0.432 um grid, where block pins meet the M5 tracks and rows their sites
set x $side
place_macro -macro_name $lookup -location "$x $margin" -orientation R0
set x [expr {$x + $lookup_width + $channel}]
foreach slice $slices {
  place_macro -macro_name $slice -location "$x $margin" -orientation R0
  set x [expr {$x + $slice_width + $channel}]
}

# rows only in the band: the halos fill the channels
add_macro_halos [expr {$channel / 2}] 1.08

repair_tie_fanout -separation 0 $tie_low/L
repair_tie_fanout -separation 0 $tie_high/H

tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x [expr {$channel / 2}] -halo_width_y 1.08

# The band's lowest row lies on the edge of the partitions' halo, where the
# grid puts no via on its ground rail: in run R6 that rail stood alone and a
# clock buffer placed on it had no ground (static drop 223%). The row is
# removed with its taps, so that the band's lowest rail is the next row's
# supply rail, which the straps reach.
set block [ord::get_db_block]
set lowest [expr {round(($margin + $partition_height + 1.08) * $units)}]
set removed_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $lowest} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap && [[$inst getBBox] yMin] == $lowest} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
if {$removed_rows == 0} {
  error "floorplan: no row at the band's bottom edge ($lowest)"
}
puts "floorplan: band's lowest row removed ($removed_rows rows, $removed_taps taps)"

# decompressor and scan pins on the west edge and output on the east edge,
# both beside the band, rasterizer pins above the lookup, and clock and reset
# at the centre of the north edge. the south edge faces the next pipe
set band_bottom [expr {$margin + $partition_height + 1.08}]
set band_top [expr {$height - $margin}]
place_pin_row west M4 $band_bottom $band_top {inst_* dec_clk dec_rst_n scan_*}
place_pin_row east M4 $band_bottom $band_top {out_*}
place_pin_row north M5 $side [expr {$side + $lookup_width}] {miss_* fill_*}
place_pin_row north M5 [expr {$width / 2 - 2}] [expr {$width / 2 + 2}] {core_clk core_rst_n}
check_pins

write_db $::env(BUILD)/2_floorplan.odb
