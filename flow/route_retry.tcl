# Detailed routing of a database whose changed nets have lost their wires,
# in sessions of their own (flow/reroute.tcl). After a stop on a pin
# without an access point (DRT-1231) the wires of every net on the named
# pin's cell are removed as well and the router starts again, up to six
# times; the level is never routed whole here. The database is written to
# unrouted before each attempt, and each attempt logs to prefix_N.log.
proc route_retry {block unrouted out prefix args} {
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    write_db $unrouted
    file delete $out
    set log ${prefix}_$attempt.log
    set failed [catch {exec env ODB_IN=$unrouted ODB_OUT=$out ROUTE_ARGS=$args \
      openroad -no_init -no_splash -exit flow/reroute.tcl > $log 2>@1} message]
    set f [open $log]
    set text [read $f]
    close $f
    if {!$failed && [file exists $out]} {
      puts "route_retry: routed at attempt $attempt ($log)"
      foreach line [lrange [split $text \n] end-12 end] {
        puts "  $line"
      }
      file delete $unrouted
      return $attempt
    }
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$pins eq ""} {
      puts [join [lrange [split $text \n] end-30 end] \n]
      error "route_retry: the router failed at attempt $attempt without DRT-1231 ($log): $message"
    }
    set removed {}
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "route_retry: DRT-1231 names $pin, whose cell is not in the design"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend removed [$net getName]
        }
      }
      puts "route_retry: attempt $attempt: DRT-1231 on $pin"
    }
    puts "route_retry: attempt $attempt: the wires of [llength $removed] more nets removed: [lsort $removed]"
  }
  error "route_retry: the router stopped on DRT-1231 six times"
}
