source flow/common.tcl
read_libraries
read_db $::env(BUILD)/final.odb

write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(MODULE).lef
