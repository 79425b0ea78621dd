source flow/common.tcl
read_libraries
# the routed abstract from the final database, or the early one, on which
# the top is built while the partitions route, from the global route
# (VIEW_DB 7_grt); with every layer up to the partition's top one occupied
# by the grid's straps and vias, both block the same layers
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(BUILD)}]
read_db $::env(BUILD)/$view_db.odb
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(MODULE).lef
