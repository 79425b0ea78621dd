# Detailed routing on a routed database, for the ECO and the DRC repair.
#
# The router can stop on a pin without an access point (DRT-1231) on a
# database whose wires it partly keeps, as the lookup's ECO did in run R6
# and the top's in run R12. Removing the wires around the pin's cell, as
# runs R6 to R12 did, let the R6 lookup route, but the R12 top's router,
# with the wires of 96 nets around the register removed, clock leaves among
# them, then stood at 1,305 violations. So after such a stop every signal
# wire is removed, the guides are kept, and the router routes the whole
# level again once, as the level's own detailed route did; the pin named in
# the stage's log (log) is reported. A second stop is an error.
proc route_again {log args} {
  if {![catch {detailed_route {*}$args} message]} {
    return
  }
  if {![string match "*DRT-1231*" $message] || ![file exists $log]} {
    error $message
  }
  set f [open $log]
  set text [read $f]
  close $f
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$pins eq ""} {
    error "route_again: DRT-1231 without a pin in $log"
  }
  set pin [lindex $pins end]
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "route_again: DRT-1231 on $pin: the wires of all $removed routed nets removed, guides kept, the whole level routed again"
  if {[catch {detailed_route {*}$args} message]} {
    error "route_again: the router stopped again with every wire removed: $message"
  }
}
