source flow/common.tcl
source flow/summary.tcl
open_design $::env(BUILD)/6_cts.odb 1 1

# capacity kept free per layer, set by level
foreach {layer adjustment} $::env(LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(BUILD)/reports
file mkdir $reports
# Levels with GRT_RES_AWARE have the router weigh resistance, so that long
# nets climb to the upper layers, in the incremental route too. The top's
# buses run 100 to 600 um along the band and, routed on M2 and M4, missed
# setup by 270 ps before repair. The slice's drain beat select, routed
# without it, read -279.8 ps at SS and hold -23.1 ps at FF; with it, -62.8
# ps and -0.1 ps, with less wire and M3 at 58.4% instead of 61.1% (run R5).
set route_args {}
if {$::env(GRT_RES_AWARE)} {
  lappend route_args -resistance_aware
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose {*}$route_args

estimate_parasitics -global_routing
write_summary grt_routed

# Setup and hold repair with the routed wires, then route what moved, for
# the levels with GRT_REPAIR of 1 (incremental route) or 2 (the whole
# design routed again). The slice's incremental route after this repair ran
# 40 minutes without converging in runs R3 and R4, after legalization had
# moved cells by up to 36 um, while its first route converged in 10.
if {$::env(GRT_REPAIR)} {
  # With hold left as the tree stage had it, the routed lookup missed hold at ff by
  # 34 ps on 108 endpoints, mostly scan inputs, and 34 to 40 pins broke the
  # 320 ps slew limit on nets that legalization had stretched (run R3): slew
  # is repaired here with a margin, and hold again with the routed wires. The
  # slice's band over its tile SRAMs now has the room for hold buffers that it
  # lacked in run R3.
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -skip_pin_swap -max_passes 10 -repair_tns 100
  repair_timing -hold -hold_margin 15 -skip_pin_swap
  if {$::env(GRT_REPAIR) == 1} {
    global_route -start_incremental
  }

  # After setup repair the slice's band over the tile SRAMs had no free site
  # within the default search for eight registers (DPL-0036, run R3), so
  # those are placed again with a wider one.
  if {[catch {detailed_placement} message]} {
    puts "grt: $message, legalized again within 100 x 60 um"
    detailed_placement -max_displacement {100 60}
  }
  if {$::env(GRT_REPAIR) == 1} {
    global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt {*}$route_args
  } else {
    global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_repair.rpt -verbose {*}$route_args
  }
}

# asap7 has no antenna rules, so this reports nothing unless the kit changes
repair_antennas
check_antennas -report_file $reports/grt_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_summary grt
report_checks -path_delay max -scenes ss -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $reports/grt_hold.rpt

write_db $::env(BUILD)/7_grt.odb
