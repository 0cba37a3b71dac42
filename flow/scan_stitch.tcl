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

set lengths {}
set chain 0
foreach tile $tiles {
  set bands [expr {max(1, int(sqrt([llength $tile] / 4.0)))}]
  set order {}
  set band 0
  foreach stripe [split_even [lsort -integer -index 1 $tile] $bands] {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer -index 0 $direction $stripe]
    incr band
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
