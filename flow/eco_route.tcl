source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/8_eco_place.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# the router keeps the wires of the base and wires the nets that the change left open
detailed_route -output_drc $result_dir/reports/8_eco_route_drc.rpt -verbose 1
save_stage 8_eco_route
