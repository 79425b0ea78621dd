source flow/common.tcl

# the views mode of the constraints leaves out the clock port's driving cell,
# which write_timing_model would count into every arc
set ::sdc_mode views

# one corner only, so that every arc of the view is the slow one
open_design $::env(BUILD)/5_place.odb
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(MODULE).lef
write_timing_model -library_name $::env(MODULE) -cell_name $::env(MODULE) $::env(BUILD)/$::env(MODULE).lib
