source flow/common.tcl
source flow/summary.tcl

# one mode a session, with the extracted parasitics read before the
# constraints so that the port budgets count from the routed tree
set mode $::env(MODE)
set ::sdc_mode $mode
set build $::env(BUILD)
read_corner_libraries
read_db $build/final.odb
read_spef -corner ss $build/final_ss.spef
read_spef -corner ff $build/final_ff.spef
read_constraints 1

write_summary final_$mode
set reports $build/reports
report_checks -path_delay max -scenes ss -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $reports/final_${mode}_setup.rpt
report_checks -path_delay min -scenes ss -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $reports/final_${mode}_hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $reports/final_${mode}_hold_ff.rpt
report_clock_skew -setup > $reports/final_${mode}_skew.rpt
report_clock_skew -hold >> $reports/final_${mode}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_drv.rpt
