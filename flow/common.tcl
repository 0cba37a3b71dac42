# libraries, layers and checks shared by every layout stage

set result_dir $::env(FLOW_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
# from the clock tree on, hold is repaired at the fast corner beside setup at the slow one
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

set dont_use_file [open $::env(DONT_USE_FILE)]
set dont_use [split [string trim [read $dont_use_file]] "\n"]
close $dont_use_file

proc load_stage {name} {
  if {[string match *.odb $name]} {
    read_db $name
  } else {
    read_verilog $name
    link_design $::env(DESIGN_TOP)
  }
  set_dont_use [lmap name $::dont_use {
    if {[get_lib_cells -quiet */$name] eq ""} continue
    set name
  }]
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the platform leaves the power-only layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # clock nets keep to M4 and up, whose resistance the tree builder and the estimates assume; on M2 and M3 a
  # gated branch's long nets came out some 50 ps later than estimated
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# every warning while reading the constraints is a failure, so that no line can match nothing unnoticed
proc read_constraints {sdc {mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    read_sdc $sdc
  } else {
    read_sdc -mode $mode $sdc
  }
  set messages [utl::teeStringEnd]
  # STA-1122 is the fast view of three xor cells, which holds one arc group more than the slow view; it is
  # printed at the first timing after the libraries are read and says nothing of the constraints. STA-1556
  # says that a mode has several scenes, which both corners are
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-(?!1122\]|1556\])} $messages]
  if {$warnings > 0} {
    error "$sdc gave $warnings warnings"
  }
}

# from the clock tree on, the functional mode is timed at both corners and the shift mode in scenes of its own,
# so that repair also mends hold on the scan enable and the resets, which the functional mode holds still
proc read_modes {} {
  set_mode func
  read_constraints $::env(SDC_FILE) func
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  read_constraints $::env(SHIFT_SDC_FILE) shift
  set_mode func
}

proc check_constraints {} {
  set text [with_output_to_variable report {check_setup -verbose}]
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup is not clean"
  }
}

# cells added by a step get their supplies here, and a supply pin left open, or a grid shape that reaches no
# supply pin, stops the flow
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# synchronizer stages are found by structure: a first stage takes its data straight from a flop of another clock
# domain, and a second stage straight from a first stage; straight means through cells whose other inputs hold
# still, driven only by ports and ties (the test bypass of a reset synchronizer, for one)
proc clock_root {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $net
}

# a synchronizer samples in every cycle, so a flop behind a clock gate is never one, whatever feeds its data
proc behind_gate {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

proc is_sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}
}

proc holds_still {net} {
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 1
  }
  set key [$net getName]
  if {![dict exists $::still $key]} {
    dict set ::still $key 0
    set cell [[$net getFirstOutput] getInst]
    set still [expr {![is_sequential $cell]}]
    foreach iterm [$cell getITerms] {
      if {$still && [$iterm isInputSignal] && ![holds_still [$iterm getNet]]} {
        set still 0
      }
    }
    dict set ::still $key $still
  }
  dict get $::still $key
}

proc source_flop {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    if {[regexp {^(DFF|SDF)} [[$cell getMaster] getName]]} {
      return $cell
    }
    if {[is_sequential $cell]} {
      return ""
    }
    set moving {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && ![holds_still [$iterm getNet]]} {
        lappend moving [$iterm getNet]
      }
    }
    if {[llength $moving] != 1} {
      return ""
    }
    set net [lindex $moving 0]
  }
  return ""
}

proc find_synchronizers {} {
  set ::still [dict create]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && ![behind_gate [[$inst findITerm CLK] getNet]]} {
      lappend flops $inst
    }
  }
  set domain [dict create]
  foreach flop $flops {
    dict set domain [$flop getName] [[clock_root [[$flop findITerm CLK] getNet]] getName]
  }
  set first [dict create]
  foreach flop $flops {
    set source [source_flop $flop]
    if {$source ne "" && [dict exists $domain [$source getName]]
        && [dict get $domain [$source getName]] ne [dict get $domain [$flop getName]]} {
      dict set first [$flop getName] 1
    }
  }
  set stages $first
  foreach flop $flops {
    set source [source_flop $flop]
    if {$source ne "" && [dict exists $first [$source getName]]} {
      dict set stages [$flop getName] 2
    }
  }
  return $stages
}

# the scan flop that replaces a flop, or nothing for a flop that stays off the chains: the synchronizer stages, and
# the reset synchronizers, which hold the only flops with an asynchronous clear, which no scan flop has
proc scan_twin {inst} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> size vt]} {
    return ""
  }
  if {![info exists ::synchronizers]} {
    set ::synchronizers [find_synchronizers]
  }
  if {[dict exists $::synchronizers [$inst getName]]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
}

proc save_stage {name} {
  write_db $::result_dir/$name.odb
  write_def $::result_dir/$name.def
}

# the clock gate that drives a clock net through buffers and inverters, or an empty string for an ungated net
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# each gate's leaves are brought within GATE_BALANCE_PS (20) of the mean of the ungated registers of clk at SS,
# with the parasitics estimated from the placement or from the global routes. A late gate's clock input moves up
# to the input net of the tree buffer that drives it, at most twice, and an early one gets a buffer on its clock
# input, one at a time and at most three. Each step is measured before the next
proc leaves_behind {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaves_behind [[$inst findITerm Y] getNet]]
    } else {
      lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $leaves
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_gated_branches {estimate report_file} {
  set block [ord::get_db_block]
  set balance_limit [expr {[info exists ::env(GATE_BALANCE_PS)] ? $::env(GATE_BALANCE_PS) : 20.0}]
  set ungated {}
  foreach pin [get_pins [all_registers -clock_pins -clock clk]] {
    set name [get_full_name $pin]
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    if {[clock_gate_of [[[$block findInst $inst_name] findITerm $pin_name] getNet]] eq ""} {
      lappend ungated $name
    }
  }
  set ungated_mean [mean_arrival $ungated]
  set report [open $report_file w]
  puts $report [format "ungated registers %d, mean arrival %.1f ps at SS on %s parasitics, limit %.1f ps" \
    [llength $ungated] $ungated_mean $estimate $balance_limit]
  puts $report "gate\tleaves\tbefore_ps\tafter_ps\tmoves_up\tbuffers"
  set balanced 0
  set worst 0.0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set leaves [leaves_behind [[$gate findITerm GCLK] getNet]]
    if {[llength $leaves] == 0} continue
    set before [expr {[mean_arrival $leaves] - $ungated_mean}]
    set after $before
    set buffers 0
    set moves 0
    while {$after > $balance_limit && $moves < 2} {
      set clock_input [$gate findITerm CLK]
      set driver [[$clock_input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set upper [[[$driver getInst] findITerm A] getNet]
      $clock_input disconnect
      $clock_input connect $upper
      estimate_parasitics -$estimate
      incr moves
      set after [expr {[mean_arrival $leaves] - $ungated_mean}]
    }
    while {$after < -$balance_limit && $buffers < 3} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name clock_balance -net_name clock_balance
      estimate_parasitics -$estimate
      incr buffers
      set after [expr {[mean_arrival $leaves] - $ungated_mean}]
    }
    if {$buffers > 0 || $moves > 0 || abs($before) > $balance_limit} {
      puts $report [format "%s\t%d\t%.1f\t%.1f\t%d\t%d" [$gate getName] [llength $leaves] $before $after $moves $buffers]
    }
    if {$buffers > 0 || $moves > 0} {
      incr balanced
    }
    if {abs($after) > abs($worst)} {
      set worst $after
    }
  }
  puts $report [format "gates balanced %d, largest offset left %.1f ps" $balanced $worst]
  close $report
  puts [format "%d clock gates balanced against the ungated registers, largest offset left %.1f ps" $balanced $worst]
}
