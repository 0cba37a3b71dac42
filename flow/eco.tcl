source [file join [file dirname [info script]] common.tcl]

load_stage $::env(ECO_BASE_DIR)/9_final.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $result_dir/reports

# fill goes for the time of the change and is laid again by the final stage; every cell of the base is locked, so
# that legalization and repair move only the cells that the change adds
remove_fillers
set base_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr base_cells
  }
}
puts "base cells locked: $base_cells"

# netlist change; its new cells come nearby but not on legal sites, and are legalized at once, because the spare
# cells' script checks the supplies of every cell
source $::env(ECO_NETLIST_HOOK)
detailed_placement

# spare cells, placed by their own script where the base layout has none
if {[llength [get_cells -quiet spare_r*]] == 0} {
  source [file join [file dirname [info script]] spares.tcl]
}

detailed_placement
check_placement -verbose
check_supplies
save_stage 8_eco_netlist

# changed nets routed globally, then slew, capacitance and setup repaired on their routes. Hold is left to the
# repair on extracted wires, because hold repair on these estimates pads paths of the base that meet once routed
source $::env(ECO_ROUTE_HOOK)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/reports/8_eco_congestion.rpt
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $result_dir/reports/8_eco_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $result_dir/reports/8_eco_place_hold.rpt
save_stage 8_eco_place
