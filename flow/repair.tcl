source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/7_route.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# the estimates of the earlier stages miss the routed wires by tens of picoseconds on short paths from the
# ports, so the last setup and hold misses are repaired on extracted wires, with the changed nets routed again
source $::env(ROUTED_REPAIR_HOOK)

check_placement -verbose
check_supplies
save_stage 8_repair
