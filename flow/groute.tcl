source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/6_cts.odb
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# global routing on M2 to M7; the lower layers carry most of the pin access, so they keep more in reserve. the
# router already takes the power straps off M6's tracks, and with the upper layers' reserve on top M6 was the
# layer that ran over capacity, so it keeps less
set_global_routing_layer_adjustment M2 $::env(ROUTE_RESERVE_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_RESERVE_M3)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_RESERVE_UPPER)
set_global_routing_layer_adjustment M6 $::env(ROUTE_RESERVE_M6)
file mkdir $result_dir/reports
global_route -verbose -congestion_report_file $result_dir/reports/7_route_congestion.rpt

# repair on the global routes, which are then mended where cells changed. the gated branches are balanced again
# first, on the routes' parasitics, since the estimate after the tree missed two of them by a few ps in release 1.3
estimate_parasitics -global_routing
global_route -start_incremental
balance_gated_branches global_routing $result_dir/reports/7_route_balance.rpt
repair_design

# Setup is repaired only where a path fails. On met paths the repair resized 16,767 cells for area and
# threshold voltage, which moved their pins and doubled the edges over capacity (run sram-3)
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/reports/7_route_congestion_repaired.rpt

check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 7_groute
