source flow/common.tcl
open_design $::env(BUILD)/7_grt.odb

set reports $::env(BUILD)/reports

# The violations are reported every fifth pass as well as at the end. A
# level may cap the passes (ROUTE_END_ITER): the slice's route stood at 6
# violations from its 36th pass on while its passes grew from 3 to 30
# minutes (run R5). Capped, the database is written with the violations
# left, which the report lists and sign-off's DRC fails.
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
detailed_route {*}$route_args

# asap7 has no antenna rules, so this is a guard for a kit that has them
if {[check_antennas -report_file $reports/route_antennas.rpt] > 0} {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas -report_file $reports/route_antennas.rpt
}

write_db $::env(BUILD)/8_route.odb
