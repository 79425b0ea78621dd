set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# each plain flop becomes the scan flop of its drive and vt (DFFHQNxN to
# SDFHxN), with SI open until the chains are stitched after placement. the
# reset synchronizers' DFFASRHQNx1 have no scan twin and stay unscanned.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
set unmapped [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF[^A]}]]
if {$unmapped > 0} {
  error "scan swap: $unmapped flops without a scan twin"
}
