# Detailed routing on a routed database, for the ECO and the DRC repair.
#
# The router can stop on a pin without an access point (DRT-1231), beside
# wires that it kept, as the lookup's ECO did in run R6, and the slice's
# repair on three pins in a row when only the pin's own cell's nets were
# taken. The pin is read from the stage's log (log), the wires around its
# cell are removed as well, and the router starts again, up to five times.
proc route_again {log args} {
  for {set try 1} {$try <= 5} {incr try} {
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
    # the database's names keep the escapes that the log shows
    set pin [lindex $pins end]
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "route_again: DRT-1231 on $pin, whose cell is not found"
    }
    # The wires of every net with a pin on a cell within 1 um of this one,
    # or with a guide on M1 or M2 over it, are removed: the router's access
    # points lie under its neighbours' wires as much as under its own.
    set grow 1000
    set r [$inst getBBox]
    set x1 [expr {[$r xMin] - $grow}]
    set y1 [expr {[$r yMin] - $grow}]
    set x2 [expr {[$r xMax] + $grow}]
    set y2 [expr {[$r yMax] + $grow}]
    set removed 0
    set block [ord::get_db_block]
    foreach other [$block getInsts] {
      set o [$other getBBox]
      if {[$o xMin] > $x2 || [$o xMax] < $x1 || [$o yMin] > $y2 || [$o yMax] < $y1} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr removed
        }
      }
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      foreach guide [$net getGuides] {
        if {[lsearch -exact {M1 M2} [[$guide getLayer] getName]] < 0} {
          continue
        }
        set g [$guide getBox]
        if {[$g xMin] <= $x2 && [$g xMax] >= $x1 && [$g yMin] <= $y2 && [$g yMax] >= $y1} {
          odb::dbWire_destroy [$net getWire]
          incr removed
          break
        }
      }
    }
    puts "route_again: DRT-1231 on $pin: the wires of $removed more nets around its cell removed, try [expr {$try + 1}]"
  }
  error "route_again: the router stopped on DRT-1231 five times"
}

