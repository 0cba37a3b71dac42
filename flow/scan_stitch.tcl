# stitch the scan flops into chains by location: columns of equal count across the die, then rows within
# each column, and a serpentine through each tile, so that every chain has the same length within one flop

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set columns [expr {$chain_count % 4 == 0 ? 4 : $chain_count}]
set rows [expr {$chain_count / $columns}]

proc split_even {items count} {
  set parts {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# the rtl ties the scan outputs low through buffers, which go once the chain drives the port
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(HB|BUF|TIE)} [[$inst getMaster] getName]]} continue
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}

set tiles {}
foreach column [split_even [lsort -integer -index 0 $flops] $columns] {
  foreach tile [split_even [lsort -integer -index 1 $column] $rows] {
    lappend tiles $tile
  }
}

# the flops behind one clock gate take consecutive places in a chain, so that a shift crosses between branches
# of the tree only where the chain enters or leaves a group; each group's part of a tile is ordered as one place
# at the centre of its flops, and its own flops in the serpentine of the tile
proc clock_group {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc serpentine {places bands} {
  set order {}
  set band 0
  foreach stripe [split_even [lsort -integer -index 1 $places] $bands] {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer -index 0 $direction $stripe]
    incr band
  }
  return $order
}

set lengths {}
set chain 0
foreach tile $tiles {
  set bands [expr {max(1, int(sqrt([llength $tile] / 4.0)))}]
  set places {}
  set groups [dict create]
  foreach entry [serpentine $tile $bands] {
    set group [clock_group [lindex $entry 2]]
    if {$group eq ""} {
      lappend places [list {*}[lrange $entry 0 1] [list $entry]]
    } else {
      dict lappend groups $group $entry
    }
  }
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set count [llength $members]
    lappend places [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }
  set order {}
  foreach place [serpentine $places [expr {max(1, int(sqrt([llength $places] / 4.0)))}]] {
    lappend order {*}[lindex $place 2]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }

  lappend lengths [llength $order]
  incr chain
}
puts "scan chains $chain, lengths [lsort -integer -unique $lengths]"
