# every endpoint of the core clock whose setup slack is under a share of the period, for the path profile
# (scripts/path_profile.py groups them by unit and register). PROFILE_STAGE names the database, which is timed
# as its stage left it: by ideal clocks before the clock tree, propagated after it
source [file join [file dirname [info script]] common.tcl]

set stage $::env(PROFILE_STAGE)
load_stage $result_dir/$stage.odb
read_constraints $::env(SDC_FILE)
if {[llength [get_cells -quiet -hierarchical *clkbuf*]] > 0 || [string match {[6-9]_*} $stage]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set share [expr {[info exists ::env(PROFILE_SHARE)] ? $::env(PROFILE_SHARE) : 0.05}]
set bound [expr {$period * $share}]
file mkdir $result_dir/reports
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound \
  -path_group clk -format end > $result_dir/reports/${stage}_profile.rpt
puts "profile of $stage: period $period, endpoints under [format %.1f $bound] of slack"
