source flow/common.tcl
open_design $::env(BUILD)/7_grt.odb

set reports $::env(BUILD)/reports
detailed_route \
  -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD)/maze.log -verbose 1

# asap7 has no antenna rules, so this is a guard for a kit that has them
if {[check_antennas -report_file $reports/route_antennas.rpt] > 0} {
  repair_antennas
  detailed_route \
    -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD)/maze.log -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
}

write_db $::env(BUILD)/8_route.odb
