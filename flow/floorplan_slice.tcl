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

# macro sizes and the channels between them
set sram_width 16.72
set column 8.64
set file_width 8.36
set file_height 28.0
set file_column 12.96
set pair_gap 2.16
set corridor 4.32
set row_width [expr {4 * $file_width + 2 * $file_column + $pair_gap}]

# Every partition in the row has this height, and the width gives 46% of the
# free core to the synthesized cells after the scan swap, or fits the
# macros' rows if that is wider.
lassign [design_areas] cell_area macro_area
set margin 1.08
set height 97.2
set core_height [expr {$height - 2 * $margin}]
set width [expr {ceil(($cell_area / 0.46 + $macro_area) / $core_height / 0.432) * 0.432 + 2 * $margin}]
set macro_row [expr {4 * $sram_width + 2 * $column + 0.864 + 4.32 + $row_width + 1.08}]
set width [expr {max($width, ceil($macro_row / 0.432) * 0.432 + 2 * $margin)}]
initialize_floorplan -site $site -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * $cell_area / (($width - 2 * $margin) * $core_height - $macro_area)}]]

# tile srams along the south, pin edges of 0 and 2, and of 1 and 3, facing a
# column that holds their output select and hold buffers
set srams [find_macros fakeram_256x128]
set x $margin
foreach {name orientation step} [list \
    [lindex $srams 0] MY [expr {$sram_width + $column}] \
    [lindex $srams 2] R0 [expr {$sram_width + 0.864}] \
    [lindex $srams 1] MY [expr {$sram_width + $column}] \
    [lindex $srams 3] R0 0] {
  place_macro -macro_name $name -location "$x $margin" -orientation $orientation
  set x [expr {$x + $step}]
}
set sram_east [expr {$x + $sram_width}]

# Band register files in two rows at the north east, group 0 above group 1,
# each pair of banks facing its own column, which takes the 832 data pins of
# four files. With 6.48 um columns global route overflowed at their south
# mouths (run R1), and with no way in from the north the nets from the tile
# SRAMs crossed bank 0 on M6 alone (run R3). So the columns are 9.72 um, and
# a 4.32 um corridor runs above the rows and another between them. With
# 9.72 um columns the router left 11 M6 shorts at the east pin edge of
# group 1 bank 0 (runs R10 and R11), where the column that takes the pins
# of banks 0 and 1 also carries group 0's nets to the south, so the columns
# are 12.96 um.
set files [find_macros fakeregfile_64x64]
set west [expr {$width - $margin - 1.08 - $row_width}]
if {$west < $sram_east + 4.32} {
  error "floorplan: [format %.2f $width] um is too narrow for the macros"
}
foreach group {0 1} {
  set y [expr {$height - $margin - 1.08 - $corridor - ($group + 1) * $file_height - $group * $corridor}]
  set x $west
  foreach bank {0 1 2 3} orientation {MY R0 MY R0} step [list [expr {$file_width + $file_column}] [expr {$file_width + $pair_gap}] [expr {$file_width + $file_column}] 0] {
    place_macro -macro_name [lindex $files [expr {4 * $group + $bank}]] -location "$x $y" -orientation $orientation
    set x [expr {$x + $step}]
  }
}

add_macro_halos 1.08 1.08

repair_tie_fanout -separation 0 $tie_low/L
repair_tie_fanout -separation 0 $tie_high/H

tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 1.08 -halo_width_y 1.08

# signal pins on the north edge, in the order the buses run along the band
place_pin_row north M5 $margin [expr {$width - $margin}] \
  {iss_* fwr_* rot_out_data* core_clk rst_n scan_* slice_id* rot_in_data* drn_*}
check_pins

# The band between the tile SRAMs and the north pins is about 10 um tall and
# takes the issue and fill-write logic of the pins above it. Placed at the
# level's density it filled to 100% once the tree stage's hold buffers came
# in, and eight registers found no site (DPL-0036, run R3). Global placement
# sees a partial blockage there, which holds it to half the band; the
# global placement script removes it afterwards, as the detailed placer would take
# it for a hard one.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sram_top [[[$block findInst [lindex $srams 0]] getBBox] yMax]
set band [odb::dbBlockage_create $block [expr {round($margin * $units)}] [expr {$sram_top + round(1.08 * $units)}] \
  [expr {round(($sram_east + 1.08) * $units)}] [expr {round(($height - $margin) * $units)}]]
$band setMaxDensity 50

write_db $::env(BUILD)/2_floorplan.odb
