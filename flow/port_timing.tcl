# worst setup and hold slack at every port, of the routed block or of its timing model, for the model check

set corner $::env(VIEW_CORNER)
set view_dir $::env(FLOW_DIR)/views
set model $::env(PORT_TIMING_MODEL)

if {$model eq ""} {
  source [file join [file dirname [info script]] common.tcl]
  load_stage $result_dir/9_final.odb
  read_spef $view_dir/bcp_engine_$corner.spef
} else {
  # the model alone, in a top of the same ports
  read_liberty $model
  set cell [lindex [get_lib_cells */*] 0]
  set buses {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $buses $bus] || [lindex [dict get $buses $bus] 1] < $bit} {
        dict set buses $bus [list $direction $bit]
      }
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  set declarations [lmap {name entry} $buses {
    lassign $entry direction bit
    expr {$bit < 0 ? "  $direction $name;" : "  $direction \[$bit:0\] $name;"}
  }]
  set top [open $view_dir/model_top.$corner.v w]
  puts $top "module model_top ([join [dict keys $buses] {, }]);"
  puts $top [join $declarations "\n"]
  puts $top "  [get_name $cell] block ([join [lmap name [dict keys $buses] {format .%s(%s) $name $name}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $view_dir/model_top.$corner.v
  link_design model_top
}

# a Liberty arc counts from the clock port with the clock latency in it, so the bounds that ignore the latency
# (resets and clock crossings) cannot be held by the model, and both sides are timed without them
set sdc_in [open $view_dir/bcp_engine_$::env(GRADE).func.$corner.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set check_sdc $view_dir/model_check.$corner.sdc
set sdc_out [open $check_sdc w]
foreach line [split $sdc_text "\n"] {
  if {[string match *-ignore_clock_latency* $line]} continue
  puts $sdc_out $line
}
close $sdc_out
read_sdc $check_sdc

# slack and the delay inside the block of the worst path through each port, infinite where none is timed
set table [open $::env(PORT_TIMING_TABLE) w]
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  foreach check {setup hold} delay {max min} {
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $ends [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $table "$port $check inf 0"
      continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts $table [format "%s %s %.3f %.3f" $port $check [get_property $path slack] $inside]
  }
}
close $table
