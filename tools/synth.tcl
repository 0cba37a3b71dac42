# synthesis of bcp_engine; the make include passes every input through the environment

set top $::env(DESIGN_TOP)
set result_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# slow corner libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set dont_use [split [string trim [read [open $::env(DONT_USE_FILE)]]] "\n"]
set_dont_use $dont_use

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# registers pair by name with the rtl, and a register never holds its complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units kept apart for a count by module
set units {}
if {[info exists ::env(SYNTH_UNITS)]} {
  set units $::env(SYNTH_UNITS)
}
if {[llength $units] > 0} {
  set_keep_hierarchy -ports {*}$units
}

set rtl_options [list -top $top -parameter NUM_VARS=$::env(NUM_VARS)]
foreach dir $::env(RTL_INCLUDES) {
  lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $result_dir/stages

report_results
report_design_area
if {[llength $units] > 0} {
  report_cell_usage
}
report_checks -path_count 20 -format end
report_checks -path_count 5
write_netlist -flat -noattr $result_dir/1_synth.v
