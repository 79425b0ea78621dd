source flow/common.tcl
open_design $::env(BUILD)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps up to M7 for the band's cells; M8 and M9 carry power
# only, so they are as wide as the deck allows (2 um; 1.9 here) with the
# wide-metal spacing of 1 um between them, a pair of nets every 6 um. The
# partitions draw 426 of the top's 437 mW (run R7) through the M7 straps
# that cross their M6 pins. With M8 and M9 straps of 1.6 um every 20 um,
# the drop with each partition's current spread over its pins read 9.9% on
# VDD; with these and the bump pads of flow/power_sources.tcl, 0.95% on VDD
# and 1.38% on VSS (trials on the grid alone with scripts/ir_spread.tcl and
# run R7's powers).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias above M6 spaced for the deck's cut rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions' M6 supply pins, reached by the M7 straps that cross them
define_pdn_grid -name partitions -macro -cells {rc_lookup rc_slice} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Signal routing stays off each partition's area on the layers that its
# abstract blocks. An abstract taken from the shapes blocks them only as far
# as they reach: from 1.08 um inside the east and west edges in the early
# views and from 0.085 um in the routed ones (run R5), so a top routed on the
# early views could put wires beside the partition's edge wires. These
# blockages are made after the grid, since blocking the whole outline in
# the abstract left the grid unable to join the band's lowest rails (PDN-0179),
# and they stop 2 um short of the north edge, where the partition's pins are.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && $layer ni $layers} {
      lappend layers $layer
    }
  }
  set box [$inst getBBox]
  foreach layer $layers {
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - 2 * $units}]
    incr blocked
  }
}
puts "pdn: $blocked routing blockages over the partitions"

write_db $::env(BUILD)/3_pdn.odb
