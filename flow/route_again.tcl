# Detailed routing on a routed database, for the ECO and the DRC repair.
#
# The router can stop on a pin without an access point (DRT-1231) on a
# database whose wires it partly keeps, as the lookup's ECO did in run R6
# and the top's in runs R12 and R13. Removing the wires around the pin's
# cell, as runs R6 to R12 did, let the R6 lookup route, but the R12 top's
# router then stood at 1,305 violations on clock nets; with every wire
# removed and the router started again in the same session, a trial on the
# R12 top stood at 645 violations after 64 passes, on gated clock nets
# against the supply rails. So after such a stop every signal wire is
# removed, the guides are kept, and a session of its own
# (flow/reroute.tcl) routes the whole level again, as the level's own
# detailed route did, into the stage's database (out). route_again returns
# 1 when it did so: the calling session's wires are then out of date, and
# it must not write its database. It returns 0 when the router ended in
# this session.
proc route_again {log out args} {
  if {![catch {detailed_route {*}$args} message]} {
    return 0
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
  puts "route_again: DRT-1231 on [lindex $pins end]"
  route_whole $out {*}$args
  return 1
}

# Every signal wire removed, the guides kept, and the whole level routed in
# a session of its own into out.
proc route_whole {out args} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  set unrouted [file rootname $out]_unrouted.odb
  write_db $unrouted
  puts "route_whole: the wires of $removed nets removed, guides kept; the whole level routed again in a session of its own"
  exec env ODB_IN=$unrouted ODB_OUT=$out ROUTE_ARGS=$args \
    openroad -no_init -no_splash -exit flow/reroute.tcl >@ stdout 2>@ stderr
  file delete $unrouted
}
