# deliberate test bug: the easternmost slice moved 20 um further east, which
# opens a channel wider than the floorplan allows

read_db $::env(PLACED)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set inst [$block findInst u_slice3]
if {$inst eq "NULL"} {
  error "utilization_fault: no u_slice3 in $::env(PLACED)"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20 * $units}] $y
$inst setPlacementStatus FIRM
write_db $::env(FAULTY)
