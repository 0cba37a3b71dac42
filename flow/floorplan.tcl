source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/1_synth.v
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc snap {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# outline from the synthesized area, with every flop counted as the scan flop that will replace it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [scan_twin $inst]
  if {$scan_master ne ""} {
    set master $scan_master
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set keepout $::env(KEEPOUT_SIZE)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0) + $keepout * $keepout}]
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
} else {
  set die_width [snap [expr {sqrt($core_area * $aspect) + 2 * $margin}] 0.432]
  set die_height [snap [expr {$die_width / $aspect}] 2.16]
}
puts [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# keep-out in the north-east corner for the process and thermal monitor
set keepout_left [expr {$die_width - $keepout}]
set keepout_bottom [expr {$die_height - $keepout}]
set keepout_box [list $keepout_left $keepout_bottom $die_width $die_height]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# The placer keeps its cells out of a 5 um square under the keep-out's south-west corner, because every
# route between the cells east of C3 and the rest turns round that corner, and the watch bank logic placed
# there overflowed its gcells (run sram-4). The blockage is soft, so that the taps stay in its rows
set corner_box [list $keepout_left [expr {$keepout_bottom - 5.0}] [expr {$keepout_left + 5.0}] $keepout_bottom]
[odb::dbBlockage_create $block {*}[lmap value $corner_box {expr {round($value * $dbu)}}]] setSoft

# rows end at the keep-out, so that no tap or end cap lands in it
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  if {$row_y + [$site getHeight] <= $y1} continue
  set sites [expr {($x1 - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# macro band along the north edge, six slots west of the keep-out
set halo $::env(MACRO_HALO)
proc bank_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp {(\d+)} [$inst getName] -> bank]} {
      error "no bank number in [$inst getName]"
    }
    lappend found [list $bank [$inst getName]]
  }
  set found [lsort -integer -index 0 $found]
  if {[lmap entry $found {lindex $entry 0}] ne {0 1 2 3}} {
    error "expected banks 0 to 3 of $master, found $found"
  }
  lmap entry $found {lindex $entry 1}
}
lassign [bank_macros fakeram_256x128] clause0 clause1 clause2 clause3
lassign [bank_macros fakeram_256x64] watch0 watch1 watch2 watch3

# each slot is filled from its east side, which leaves the channel for the interface registers and hold buffers
# on the west, where the sram pins are; y snaps to rows and M4 tracks alike
set band_top [expr {$die_height - $margin - $halo}]
set slot_width [expr {($keepout_left - $margin) / 6.0}]
set slots [list \
  [list $clause0] [list $watch0 $watch1] [list $clause1] \
  [list $clause2] [list $watch2 $watch3] [list $clause3]]
set slot 0
foreach column $slots {
  set slot_right [expr {$margin + ($slot + 1) * $slot_width}]
  set top $band_top
  foreach name $column {
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [snap [expr {$slot_right - $halo - $width}] 0.108]
    set y [snap [expr {$top - $height}] 2.16]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    if {$top == $band_top} {
      # The snap leaves a sliver of rows between the top halo and the core's edge. A soft blockage keeps the
      # placer's cells out, since a cell there would sit far from all its logic, and lets the taps stay
      set sliver [lmap value [list [expr {$x - $halo}] [expr {$y + $height + $halo}] [expr {$x + $width + $halo}] \
        [expr {$die_height - $margin}]] {expr {round($value * $dbu)}}]
      [odb::dbBlockage_create $block {*}$sliver] setSoft
    }
    set top [expr {$y - $halo}]
  }
  incr slot
}

# Queue srams in the logic band, each centred about 3 um east of where run sram-1 placed its queue's cells,
# between the walker and its bank, so that the pins on its west edge face them. Walker 2's sits lower, out of
# the crowded strip under the macro band (run sram-2). Places are shares of the core. x snaps to the nearest
# M9 strap pair, whose two straps the sram must lie under for its supply, and y stays below the macro band
set queue_places {0 {0.4969 0.1829} 1 {0.3386 0.1779} 2 {0.6389 0.2367} 3 {0.7522 0.2937}}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set band_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set band_bottom [expr {min($band_bottom, [lindex [$inst getLocation] 1] / double($dbu))}]
  }
}
set pair_pitch $::env(TOP_STRAP_PITCH)
set pair_centre [expr {$margin + $::env(TOP_STRAP_OFFSET) + 1.5 * $::env(TOP_STRAP_WIDTH)}]
set queue_boxes {}
foreach name [bank_macros fakeram_32x46] {
  regexp {(\d+)} $name -> walker
  lassign [dict get $queue_places $walker] share_x share_y
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set pair [expr {round(($margin + $share_x * $core_width - $pair_centre) / $pair_pitch)}]
  set y_top [expr {$band_bottom - 2 * $halo - $height}]
  set y [snap [expr {min($margin + $share_y * $core_height, $y_top)}] 2.16]
  while 1 {
    set x [snap [expr {$pair_centre + $pair * $pair_pitch - $width / 2.0}] 0.108]
    set box [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]
    set overlap 0
    foreach other $queue_boxes {
      if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
          [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
        set overlap 1
      }
    }
    if {!$overlap} break
    incr pair
  }
  lappend queue_boxes $box
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  puts [format "queue sram of walker %d at (%.3f, %.3f)" $walker $x $y]
}

# halos and rows
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set grow [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $grow $grow $grow $grow
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# every signal port at its place of release 1.0, from the pin table that scripts/freeze_pins.py wrote from that
# release's floorplan, so that a new netlist keeps the pins that the chip was built around. There the decision
# and implication ports lay on the west edge beside the logic band, the others on the south edge, and clk in
# the middle of it (Layout flow document, section Floorplan)
set pin_table [open $::env(PIN_TABLE)]
set frozen {}
foreach line [split [read $pin_table] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 6} {
    error "pin table line cannot be read: $line"
  }
  lassign $line name layer x1 y1 x2 y2
  if {[$block findBTerm $name] eq "NULL"} {
    error "the pin table names $name, which is no port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
  dict set frozen $name 1
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $frozen [$bterm getName]]} {
    error "port [$bterm getName] is not in the pin table"
  }
}
check_constraints

# scan flops, whose scan inputs stay open until the chains are stitched after global placement
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage 2_floorplan
