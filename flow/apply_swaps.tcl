# Applies the ECO's threshold-voltage swaps (flow/eco.tcl, ECO_MOVES swap)
# to the routed database in a session of its own, where the global router
# holds no state: in the ECO's session a swap either crashed in the router's
# callback or, with the incremental route started, took the wires off the
# swapped cells' nets (run R10). A swap keeps the footprint and the pins, so
# every wire stays; the session checks that it does.
#   IN     routed database
#   SWAPS  file of lines "instance master"
#   OUT    database written with the swaps
source flow/common.tcl
read_libraries
read_db $::env(IN)
set block [ord::get_db_block]

proc wire_lengths {block} {
  set lengths {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set lengths [$net getName] [$wire length]
    }
  }
  return $lengths
}
set before [wire_lengths $block]

set f [open $::env(SWAPS)]
set lines [split [read $f] \n]
close $f
set swapped 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "apply_swaps: no instance $name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "apply_swaps: no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "apply_swaps: $name from [$old getName] to $master_name changes the footprint"
  }
  if {![$inst swapMaster $master]} {
    error "apply_swaps: $name could not take $master_name"
  }
  incr swapped
}
if {[wire_lengths $block] ne $before} {
  error "apply_swaps: a wire changed"
}
puts "apply_swaps: $swapped cells swapped, every wire kept"
write_db $::env(OUT)
