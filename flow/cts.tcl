source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/5_place.odb
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# clock nets route on M5 and M6, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# tree of low-vt buffers from the middle of the south edge; it reaches the clock gates and the ungated registers,
# and balances the branch behind each gate, a macro's one pin or a register group, against the rest
set clock_buffers [lmap size {4 6f 8 12f 16f} {format BUFx%s_ASAP7_75t_L $size}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -max_slew $::env(CTS_MAX_SLEW)

detailed_placement

# gated branches that the tree leaves more than 20 ps ahead of the ungated registers at SS get a buffer on the
# gate's clock input (common.tcl), because the tree builder takes no latency target on a pin and balances a
# gate's branch only coarsely. routing moves the arrivals again, so the routing stage does the same on its routes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $result_dir/reports
balance_gated_branches placement $result_dir/reports/6_cts_balance.rpt
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

file mkdir $result_dir/reports
report_clock_skew > $result_dir/reports/6_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $result_dir/reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $result_dir/reports/6_cts_hold.rpt

# clock gates: registers and tree buffers behind each, and the enable paths
proc behind {net} {
  set counts {0 0}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [behind [[$inst findITerm Y] getNet]] registers buffers
      set counts [list [expr {[lindex $counts 0] + $registers}] [expr {[lindex $counts 1] + $buffers + 1}]]
    } else {
      lset counts 0 [expr {[lindex $counts 0] + 1}]
    }
  }
  return $counts
}
set gate_report [open $result_dir/reports/6_cts_gates.rpt w]
puts $gate_report "gate\tsinks\tbuffers_behind"
set enables {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  lassign [behind [[$gate findITerm GCLK] getNet]] registers buffers
  puts $gate_report "[$gate getName]\t$registers\t$buffers"
  lappend enables [get_pins "[$gate getName]/ENA"]
}
close $gate_report
if {[llength $enables] > 0} {
  report_checks -path_delay max -to $enables -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $result_dir/reports/6_cts_enables.rpt
  report_checks -path_delay min -to $enables -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    >> $result_dir/reports/6_cts_enables.rpt
}

save_stage 6_cts
