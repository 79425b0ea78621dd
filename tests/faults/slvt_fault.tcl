# deliberate test bug: every third standard cell swapped to its SLVT twin,
# about a third of the cells in all

read_db $::env(PLACED)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> stem]} {
    continue
  }
  if {[incr index] % 3 != 0} {
    continue
  }
  set twin [$db findMaster ${stem}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped == 0} {
  error "slvt_fault: no cell swapped in $::env(PLACED)"
}
puts "slvt_fault: $swapped cells swapped to SLVT"
write_db $::env(FAULTY)
