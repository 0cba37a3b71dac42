# spare cell clusters, so that a later change can be made in the metal layers alone. They go into a placed
# database, before the clock tree in the flow or into a routed one without its filler cells in an ECO, and no
# other cell moves while they are legalized

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cluster contents: kind, cell and count. SDFH is the design's own scan flop, so a spare flop that a change puts
# to use can be stitched into a chain in metal as well and keep the block fully scanned
set spare_cells {
  inv  INVx2_ASAP7_75t_R   2
  buf  BUFx4_ASAP7_75t_R   2
  nand NAND2x1_ASAP7_75t_R 1
  nor  NOR2x1_ASAP7_75t_R  1
  aoi  AOI21x1_ASAP7_75t_R 1
  oai  OAI21x1_ASAP7_75t_R 1
  xor  XOR2x1_ASAP7_75t_R  1
  dff  SDFHx1_ASAP7_75t_R  2
}
set tie_cell TIELOx1_ASAP7_75t_R
foreach master [concat $tie_cell [lmap {kind master count} $spare_cells {set master}]] {
  foreach pattern $::dont_use {
    if {[string match $pattern $master]} {
      error "spare cells: $master is not to be used"
    }
  }
}

# grid of tiles at most 35 um on a side, so that every point of the standard-cell area lies within about 25 um
# of a cluster. Both can be set from the environment
set max_pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 35.0}]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 25.0}]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(ceil(($core_x2 - $core_x1) / $max_pitch))}]
set rows [expr {int(ceil(($core_y2 - $core_y1) / $max_pitch))}]
set pitch_x [expr {($core_x2 - $core_x1) / $columns}]
set pitch_y [expr {($core_y2 - $core_y1) / $rows}]

# macros with their halos, and the placement blockages, which hold the keep-out
set blocked {}
foreach inst [$block getInsts] {
  if {[string match spare_r*_c*_* [$inst getName]]} {
    error "spare cells: the database already holds [$inst getName]"
  }
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend blocked [list \
    [expr {([$box xMin] - [lindex $grow 0]) / double($dbu)}] [expr {([$box yMin] - [lindex $grow 1]) / double($dbu)}] \
    [expr {([$box xMax] + [lindex $grow 2]) / double($dbu)}] [expr {([$box yMax] + [lindex $grow 3]) / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc is_free {x y half_width half_height} {
  if {$x - $half_width < $::core_x1 || $x + $half_width > $::core_x2
      || $y - $half_height < $::core_y1 || $y + $half_height > $::core_y2} {
    return 0
  }
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$x + $half_width > $x1 && $x - $half_width < $x2 && $y + $half_height > $y1 && $y - $half_height < $y2} {
      return 0
    }
  }
  return 1
}

# each tile takes its cluster at its centre, or, where a macro or the keep-out covers the centre, at the free
# point of the tile nearest to it, because the channels between the srams are narrower than a tile. A tile
# with no free point, such as one that a macro's halo and the keep-out fill, takes the free point nearest its
# centre within half a tile around it
set clusters {}
set relocated 0
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set center_x [expr {$core_x1 + ($column + 0.5) * $pitch_x}]
    set center_y [expr {$core_y1 + ($row + 0.5) * $pitch_y}]
    set best ""
    if {[is_free $center_x $center_y 2.5 1.5]} {
      set best [list $center_x $center_y]
    } else {
      set best_distance ""
      foreach span {0.5 1.0} {
        for {set x [expr {$center_x - $span * $pitch_x}]} {$x <= $center_x + $span * $pitch_x} {set x [expr {$x + 0.54}]} {
          for {set y [expr {$center_y - $span * $pitch_y}]} {$y <= $center_y + $span * $pitch_y} {set y [expr {$y + 0.54}]} {
            set distance [expr {hypot($x - $center_x, $y - $center_y)}]
            if {($best_distance eq "" || $distance < $best_distance) && [is_free $x $y 2.5 1.5]} {
              set best [list $x $y]
              set best_distance $distance
            }
          }
        }
        if {$best ne ""} break
      }
      if {$best eq ""} {
        incr skipped
        continue
      }
      incr relocated
    }
    lappend clusters [list $row $column {*}$best]
  }
}

# farthest point of the standard-cell area from the nearest of a list of points, sampled every micron
proc farthest_point {points} {
  set farthest {0.0 0.0 0.0}
  for {set x [expr {$::core_x1 + 0.5}]} {$x < $::core_x2} {set x [expr {$x + 1.0}]} {
    for {set y [expr {$::core_y1 + 0.5}]} {$y < $::core_y2} {set y [expr {$y + 1.0}]} {
      if {![is_free $x $y 0 0]} continue
      set nearest ""
      foreach {point_x point_y} $points {
        set distance [expr {hypot($x - $point_x, $y - $point_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $farthest 0]} {
        set farthest [list $nearest $x $y]
      }
    }
  }
  return $farthest
}
set farthest [farthest_point [concat {*}[lmap cluster $clusters {lrange $cluster 2 3}]]]
if {[lindex $farthest 0] > $reach} {
  error [format "spare cells: the point (%.1f, %.1f) lies %.1f um from the nearest cluster, more than %.1f um" \
    {*}[lrange $farthest 1 2] [lindex $farthest 0] $reach]
}

# cells of each cluster in rows of about 2.2 um around its point, with every input on the cluster's tie cell. The
# legalizer then takes them to the nearest free sites
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
foreach cluster $clusters {
  lassign $cluster row column x y
  set prefix spare_r${row}_c${column}
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] ${prefix}_tielo0]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {kind master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${kind}${index}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  set cursor 0
  set line 0
  set lines {}
  set placement {}
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$cursor > 0 && $cursor + $width > 2.2 * $dbu} {
      lappend lines $cursor
      set cursor 0
      incr line
    }
    lappend placement $inst $cursor $line
    set cursor [expr {$cursor + $width}]
  }
  lappend lines $cursor
  set line_count [llength $lines]
  foreach {inst offset line} $placement {
    set left [expr {round($x * $dbu - [lindex $lines $line] / 2.0) + $offset}]
    set bottom [expr {round($y * $dbu + ($line - $line_count / 2.0) * $row_height)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    dict set spares [$inst getName] [list $inst $x $y]
  }
}

# legalize the spares alone. Every other movable cell is locked and then given back its status, so that no cell
# of the start layout moves. Cells of the change that are not yet placed are locked as well, because the legalizer
# would otherwise drop them at the corner of the core
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $spares [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED UNPLACED NONE}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_supplies

set_dont_touch [get_cells [dict keys $spares]]
set_dont_touch [get_nets [lmap cluster $clusters {format spare_r%d_c%d_tie {*}[lrange $cluster 0 1]}]]

# report, with the reach measured again from the centre of each legalized cluster
set area 0.0
set displacement 0.0
set cluster_cells {}
dict for {name entry} $spares {
  lassign $entry inst x y
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set displacement [expr {max($displacement, hypot($center_x - $x, $center_y - $y))}]
  dict lappend cluster_cells "$x $y" [list $center_x $center_y]
}
set centroids {}
dict for {point cells} $cluster_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  lappend centroids [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}
set placed_farthest [farthest_point $centroids]
set free_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
foreach box $blocked {
  lassign $box x1 y1 x2 y2
  set covered [expr {(min($x2, $core_x2) - max($x1, $core_x1)) * (min($y2, $core_y2) - max($y1, $core_y1))}]
  set free_area [expr {$free_area - $covered}]
}
file mkdir $result_dir/reports
set report [open $result_dir/reports/spares.rpt w]
puts $report [format "grid %d columns by %d rows over the core, pitch %.2f x %.2f um" $columns $rows $pitch_x $pitch_y]
puts $report [format "clusters %d, of them %d moved off a macro or the keep-out, tiles without one %d" \
  [llength $clusters] $relocated $skipped]
puts $report [format "farthest point of the standard-cell area from a cluster point %.1f um, at (%.1f, %.1f)" \
  {*}$farthest]
puts $report [format "farthest point of the standard-cell area from a legalized cluster %.1f um, at (%.1f, %.1f)" \
  {*}$placed_farthest]
puts $report [format "cells %d, area %.2f um2, %.2f%% of the standard-cell area" \
  [dict size $spares] $area [expr {100.0 * $area / $free_area}]]
puts $report [format "largest distance of a cell from its cluster point after legalizing %.2f um" $displacement]
puts $report "\ncluster contents, every input on the cluster's tie cell, outputs open"
puts $report [format "%-6s %-22s %s" kind cell count]
puts $report [format "%-6s %-22s %d" tielo $tie_cell 1]
foreach {kind master count} $spare_cells {
  puts $report [format "%-6s %-22s %d" $kind $master $count]
}
puts $report "\nclusters, at their points in um"
foreach cluster $clusters {
  lassign $cluster row column x y
  puts $report [format "spare_r%d_c%d %8.2f %8.2f" $row $column $x $y]
}
close $report
puts [format "spare cells: %d in %d clusters, pitch %.2f x %.2f um, %.2f um2, farthest point %.1f um" \
  [dict size $spares] [llength $clusters] $pitch_x $pitch_y $area [lindex $placed_farthest 0]]
