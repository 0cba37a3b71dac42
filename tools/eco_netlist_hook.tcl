# the layout tool's own netlist change on a routed design: the first follow_edits opens the incremental routing
# session that global_route -end_incremental closes, and update_netlist has registers, macros and ports take the
# signals of the target netlist, keeping every cell and wire that still serves
follow_edits
set ::eco_changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "nets with other pins: $::eco_changed_nets"
