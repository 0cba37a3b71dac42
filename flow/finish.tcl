source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/8_repair.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# filler cells only: decaps placed after routing can break spacing to the wires
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
check_supplies

# database and views are written before extraction, which drops the router's patches
save_stage 9_final
write_verilog -remove_cells {TAPCELL* FILLER*} $result_dir/9_final.v

# timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $result_dir/reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $result_dir/reports/9_final_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $result_dir/reports/9_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $result_dir/reports/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/9_final_electrical.rpt
report_design_area
