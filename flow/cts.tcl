source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/5_place.odb
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# clock nets route on M5 and M6, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# the sram clock pins leave the clock net while the tree is built, so that the macros get no tree of their
# own, and hang on the register tree afterwards
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams $inst
  $pin disconnect
}

# tree of low-vt buffers from the middle of the south edge
set clock_buffers [lmap size {4 6f 8 12f 16f} {format BUFx%s_ASAP7_75t_L $size}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -max_slew $::env(CTS_MAX_SLEW)

# each sram clock pin gets a buffer of its own beside the leaf buffer of the nearest register of the ungated
# tree, fed from the same net, so that it arrives with the registers around it; on the leaf net itself the
# macro pin and its wire slowed the edges of the registers there past the clock slew limit
proc ungated {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  expr {$net eq [[ord::get_db_block] findNet clk]}
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![ungated $net]} continue
  lappend leaves [list $net {*}[center $inst]]
}
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  $buffer setLocation [expr {($pin_x + [lindex [center $leaf_buffer] 0]) / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s clk from %s, beside %s, %.1f um from its register" [$sram getName] [$parent getName] \
    [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
  incr index
}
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

save_stage 6_cts
