set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name  $detail"
  } else {
    incr ::failed
    puts "FAIL  $name  $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  puts "slvt_share: [expr {$::failed == 0 && $::passed > 0 ? {PASS} : {FAIL}}]"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

set limit_pct 28.0
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

# inputs
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : ""}]
if {$levels eq ""} {
  result inputs 0 "LEVELS names no level"
  finish
}
set databases {}
foreach level $levels {
  set variable ODB_$level
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/final.odb"}]
  if {![file isfile $file]} {
    result inputs/$level 0 "no file $file"
  }
  dict set databases $level $file
}
if {$failed > 0} {
  finish
}

# cells by flavour, taps, fill and decaps left out
foreach level $levels {
  set database [odb::dbDatabase_create]
  odb::read_db $database [dict get $databases $level]
  set block [[$database getChip] getBlock]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in $physical || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
  result $level [expr {$cells > 0 && $share <= $limit_pct}] \
    [format "%d of %d standard cells are SLVT, %.1f%% (at most %.0f%%), in %s" $slvt $cells $share $limit_pct [dict get $databases $level]]
  odb::dbDatabase_destroy $database
}

finish
