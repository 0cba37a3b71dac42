source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/4_place_global.odb
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# a buffer at every port that switches, so that no port meets logic directly; scan_en switches in shift
# mode, so its case analysis is lifted while the ports are buffered
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

# electrical repair buffers scan_en and the other large nets into trees
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

file mkdir $result_dir/reports
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $result_dir/reports/5_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $result_dir/reports/5_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/5_place_electrical.rpt

# the two loops that the plan budgets to one cycle: the assignment table read into each walker's check, and the
# watch sram output back to its own address (next-pointer chase)
set table [get_cells -quiet {u_table.*}]
set walkers [get_cells -quiet {g_bank*.u_walker.*}]
if {[llength $table] > 0 && [llength $walkers] > 0} {
  report_checks -path_delay max -from $table -to $walkers -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $result_dir/reports/5_place_table_read.rpt
}
set watch_rams [get_cells -quiet {g_bank*.u_watch_bank.*u_ram}]
if {[llength $watch_rams] > 0} {
  report_checks -path_delay max -from $watch_rams -to [get_pins -quiet {g_bank*.u_watch_bank.*u_ram/addr_in*}] \
    -group_path_count 4 -fields {slew cap fanout} -digits 1 > $result_dir/reports/5_place_pointer_chase.rpt
}

save_stage 5_place
write_verilog -remove_cells {TAPCELL*} $result_dir/5_place.v
