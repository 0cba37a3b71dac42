source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/7_groute.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# the kit has no antenna rules, so this reports nothing unless its technology view gains some
repair_antennas
check_antennas

detailed_route -output_drc $result_dir/reports/7_route_drc.rpt -verbose 1
save_stage 7_route
