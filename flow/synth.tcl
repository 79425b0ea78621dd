yosys -import
source flow/common.tcl

set top $::env(MODULE)
set build $::env(BUILD)

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# partitions are black boxes in the top
foreach file [lsort [glob rtl/*.v]] {
  if {[file rootname [file tail $file]] in $::env(BLACKBOXES)} {
    read_verilog -lib -I rtl $file
  } else {
    read_verilog -defer -I rtl $file
  }
}
hierarchy -check -top $top
yosys proc

# flops take their register's name: the register wires are kept through
# flattening, or a flop would be named after a port or net that it drives
select -set registers {t:$*dff*} {%co:+[Q]} w:* %i
setattr -set keep 1 @registers
synth -top $top -flatten -noabc
yosys rename -wire -suffix _reg {t:$_*DFF*}
setattr -unset keep w:*
opt -purge

# no scan cell yet: plain flops map to DFFHQNx1 and are swapped at the floorplan
set map_dont_use {}
foreach pattern [concat $dont_use SDF*] {
  lappend map_dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$map_dont_use
opt

# no adder map: abc maps the adders for delay
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $buffer"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(ABC_DELAY) -constr $build/abc.constr {*}$liberty_args {*}$map_dont_use

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf $buffer A Y
opt_clean -purge
check -assert -mapped

foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $build/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell count and slvt share
set stat [open $build/synth_stat.txt]
set cells 0
set slvt 0
foreach line [split [read $stat] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(\w+))$} $line -> count cell vt]} {
    incr cells $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
  }
}
close $stat
set summary [open $build/synth_summary.txt w]
puts $summary "cells $cells"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.1f%%" [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary
if {$slvt > 0.28 * $cells} {
  error "synthesis: slvt share over 28%"
}
