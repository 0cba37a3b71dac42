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
set_routing_layers -signal M2-M7 -clock M2-M7

# keep-out in the north-east corner for the process and thermal monitor
set keepout_left [expr {$die_width - $keepout}]
set keepout_bottom [expr {$die_height - $keepout}]
set keepout_box [list $keepout_left $keepout_bottom $die_width $die_height]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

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
set band_bottom $band_top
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
    set top [expr {$y - $halo}]
    set band_bottom [expr {min($band_bottom, $top)}]
  }
  incr slot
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

# ports
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}
proc edge_span {edge from to} {
  set length [expr {$edge eq "bottom" ? $::die_width : $::band_bottom}]
  format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

# decision and implication ports on the west edge beside the logic band, the rest on the south edge
set_io_pin_constraint -pin_names [port_names {imp_valid imp_ready imp_data*}] -region [edge_span left 0.05 0.65]
set_io_pin_constraint -pin_names [port_names {dec_valid dec_ready dec_data*}] -region [edge_span left 0.65 0.95]
set_io_pin_constraint -pin_names [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}] -region [edge_span bottom 0.03 0.40]
set_io_pin_constraint -pin_names [port_names {rst_n ld_valid ld_ready ld_addr* ld_data*}] -region [edge_span bottom 0.52 0.82]
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] -region [edge_span bottom 0.84 0.97]
place_pin -pin_name clk -layer M5 -location [list [snap [expr {$die_width / 2}] 0.048] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5
check_constraints

# scan flops, whose scan inputs stay open until the chains are stitched after global placement
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage 2_floorplan
