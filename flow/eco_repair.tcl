source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/8_eco_route.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# the flow's own repair on extracted wires, with the cells of the base still locked
source $::env(ROUTED_REPAIR_HOOK)

# the base's cells take back their status, so that the final layout shows them as the base did
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
check_supplies
save_stage 8_repair
