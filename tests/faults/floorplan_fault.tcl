# deliberate test bug: one tile SRAM turned so that its pins face away from
# its pair, and one partition pin moved to the south edge

read_db $::env(PLACED)
set block [ord::get_db_block]

set sram ""
foreach inst [$block getInsts] {
  if {$sram eq "" && [[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} {
    set sram $inst
  }
}
if {$sram eq ""} {
  error "fault: no tile SRAM in R0 in $::env(PLACED)"
}
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus LOCKED

set port [$block findBTerm iss_valid]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBPin_destroy [lindex [$port getBPins] 0]
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 240
$pin setPlacementStatus PLACED

write_db $::env(FAULTY)
