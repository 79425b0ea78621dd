source flow/common.tcl
source flow/summary.tcl

# Threshold-voltage swaps on the routed ECO database, timed on its own
# extraction. The ECO's repair times its new nets on the placement's
# estimate: on the R11 lookup it met setup there (+5.1 ps at SS), and the
# extraction after its route read -22.5 ps. A swap keeps the footprint and
# the pins, so nothing is legalized or routed here.
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_corner_libraries
exec env ODB=$build/9_eco.odb SPEF=$build/swap_in.spef openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_db $build/9_eco.odb
read_spef -corner ss $build/swap_in.spef
read_spef -corner ff $build/swap_in.spef
read_constraints 1
write_summary swap_before

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Without the incremental route open, a swap crashes in the router's
# callback (run R10). Its wires are then no longer the routed ones, so the
# swaps are made on the routed database by flow/apply_swaps.tcl.
global_route -start_incremental
# the last gasp sizes cells up, which changes footprints
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_last_gasp -max_passes 10 -repair_tns 100
write_summary swap_estimate

set f [open $build/post_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "post_swap: the repair added $name"
  }
  set old [dict get $masters $name]
  set master [[$inst getMaster] getName]
  if {$old eq $master} {
    continue
  }
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
    puts "post_swap: $name from $old to $master is not a threshold-voltage swap, left out"
    continue
  }
  puts $f [list $name $master]
  incr swaps
}
close $f
puts "post_swap: $swaps threshold-voltage swaps"
exec env IN=$build/9_eco.odb SWAPS=$build/post_swaps.txt OUT=$build/9_swap.odb \
  openroad -no_init -no_splash -exit flow/apply_swaps.tcl >@ stdout 2>@ stderr
