# hand-off views of the final layout; one session a corner and mode, because with several corners loaded a
# timing model takes the slow clock-to-output for the fast corner too
source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/9_final.odb
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set view_dir $result_dir/views
file mkdir $view_dir

# physical views, once, before extraction
if {[info exists ::env(VIEW_PHYSICAL)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/bcp_engine.written.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $view_dir/bcp_engine.v

  # every supply shape on M8, straps and via landings, for the abstract's supply pins
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set shape_file [open $view_dir/bcp_engine.m8_shapes.txt w]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach shape $shapes {
          if {[[$shape getTechLayer] getName] ne "M8"} continue
          puts $shape_file [format "%s %.4f %.4f %.4f %.4f" $net_name [expr {[$shape xMin] / double($micron)}] \
            [expr {[$shape yMin] / double($micron)}] [expr {[$shape xMax] / double($micron)}] \
            [expr {[$shape yMax] / double($micron)}]]
        }
      }
    }
  }
  close $shape_file
}

# parasitics, extracted in the session that writes the timing model; the kit has one set of extraction rules,
# so every corner's file holds the same values
set spef $view_dir/bcp_engine_$corner.spef
set model [expr {[info exists ::env(VIEW_MODEL)] && $::env(VIEW_MODEL) ne ""}]
if {$model} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# the mode's constraints without driving cells, which the chip top replaces with its own drivers
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set name [expr {$mode eq "func" ? "bcp_engine_$grade.$mode" : "bcp_engine.$mode"}]
set stripped $view_dir/$name.$corner.in.sdc
set sdc_out [open $stripped w]
foreach line [split $sdc_text "\n"] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $sdc_out $line
}
close $sdc_out

set ::clock_tree_built 1
read_constraints $stripped
set_propagated_clock [all_clocks]

# the port budgets count from a register's clock pin; the chip top gets them as plain times from the clock port,
# at this corner's arrival at that pin. An input delay adds the launching arrival (late for -max), and an output
# delay takes off the capturing one (early for -max). The reconvergence credit between that pin and the block's
# own registers is lost, so the plain times are pessimistic by a few ps
set written $view_dir/$name.$corner.written.sdc
write_sdc -no_timestamp $written
set sdc_in [open $written]
set lines [split [read $sdc_in] "\n"]
close $sdc_in

set delays {}
foreach line $lines {
  if {![string match set_*put_delay* $line]} continue
  if {![regexp {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{\S+\}\])( -m(?:ax|in))? -add_delay -reference_pin \[get_pins \{(.*?)\}\] (\[get_ports .*\])$} \
          $line -> command direction value clock side pin ports]} {
    error "cannot turn into a plain delay: $line"
  }
  with_output_to_variable arrivals {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $arrivals -> early late]} {
    error "no rising arrival at $pin: $arrivals"
  }
  if {$direction eq "input"} {
    set sign 1
    set arrivals [list $late $early]
  } else {
    set sign -1
    set arrivals [list $early $late]
  }
  foreach limit {-max -min} arrival $arrivals {
    if {$side eq "" || $side eq " $limit"} {
      lappend delays "$command [format %.3f [expr {$value + $sign * $arrival}]] $clock $limit -add_delay $ports"
    }
  }
}

# the project's constraints less the port delays and the helper that placed them, a group dropped with its
# last line, then the delays as times. the grade's period stands as a number
set view_sdc [open $view_dir/$name.$corner.sdc w]
puts $view_sdc "# $mode mode at the $corner corner, written by flow/views.tcl from $::env(VIEW_SDC)"
if {$mode eq "func"} {
  puts $view_sdc "# speed grade $grade MHz, core clock period $::env(BCP_CLK_PERIOD_PS) ps\n"
}
set sdc_text [string map [list {$::env(BCP_CLK_PERIOD_PS)} $::env(BCP_CLK_PERIOD_PS)] $sdc_text]
foreach group [split [regsub -all {\n[ \t]*\n} [string trim $sdc_text] "\x01"] "\x01"] {
  set kept {}
  foreach line [split $group "\n"] {
    set trimmed [string trim $line]
    if {[regexp {^(set_driving_cell|set_(input|output)_delay|source )} $trimmed]
        || [string match {*at_mean_arrival*} $trimmed]} continue
    lappend kept $line
  }
  if {[llength $kept] == [llength [split $group "\n"]] || [lsearch -not -glob $kept {#*}] >= 0} {
    puts $view_sdc "[join $kept "\n"]\n"
  }
}
puts $view_sdc "# clocks through the block's own tree\nset_propagated_clock \[all_clocks\]\n"
puts $view_sdc "# port delays from the clock port\n[join $delays "\n"]"
close $view_sdc

# timing model of the functional mode
if {$model} {
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name bcp_engine_$corner $view_dir/bcp_engine_$corner.lib
}
