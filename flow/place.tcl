source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/4_place_global.odb
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# clock gates beside the flops they drive, at the centre of their clock pins; an sram's gate goes to the
# macro's clock pin, just west of its halo, so that the gated net is a few microns long
proc gated_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend pins $iterm
    }
  }
  return $pins
}
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set moved {}
file mkdir $result_dir/reports
set gate_report [open $result_dir/reports/5_place_gates.rpt w]
puts $gate_report "gate\tfanout\tdistance_before_um\tdistance_after_um"
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set pins [gated_pins $gate]
  set sum_x 0
  set sum_y 0
  set macro ""
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro $iterm
    }
  }
  set count [llength $pins]
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]
  if {$macro ne ""} {
    set target_x [expr {[[[$macro getInst] getBBox] xMin] - $halo - [[$gate getMaster] getWidth]}]
  }
  set box [$gate getBBox]
  set before [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)) / 1000.0}]
  $gate setLocation [expr {round($target_x - [$box getDX] / 2)}] [expr {round($target_y - [$box getDY] / 2)}]
  lappend moved [list $gate $target_x $target_y $count $before]
}
detailed_placement
foreach entry $moved {
  lassign $entry gate target_x target_y count before
  set box [$gate getBBox]
  set after [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)) / 1000.0}]
  puts $gate_report [format "%s\t%d\t%.1f\t%.1f" [$gate getName] $count $before $after]
}
close $gate_report
puts "[llength $moved] clock gates placed beside their flops"

# spare cells for later changes in metal, placed before the clock tree and routed with the block
source [file join [file dirname [info script]] spares.tcl]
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

# enable paths into the clock gates, which are timed against the clock at the gate, ahead of the flops
set enables [lmap entry $moved {get_pins "[[lindex $entry 0] getName]/ENA"}]
if {[llength $enables] > 0} {
  report_checks -path_delay max -to $enables -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $result_dir/reports/5_place_enables.rpt
}

save_stage 5_place
write_verilog -remove_cells {TAPCELL*} $result_dir/5_place.v
