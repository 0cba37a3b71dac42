# clock arrival at every register and macro clock pin of clk, one corner a session, for the balance of the branches
# behind clock gates against the ungated leaves. ARRIVAL_STAGE names the database and ARRIVAL_CORNER the corner
# whose libraries LIB_FILES holds; scripts/clock_arrivals.py sums the table by unit
source [file join [file dirname [info script]] common.tcl]

set stage $::env(ARRIVAL_STAGE)
set corner $::env(ARRIVAL_CORNER)
load_stage $result_dir/$stage.odb
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[string match {[7-9]_*} $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
file mkdir $result_dir/reports
set table [open $result_dir/reports/${stage}_arrivals_$corner.tsv w]
puts $table "pin\tgate\tlate_ps\tearly_ps"
set pins [get_pins -quiet [concat [all_registers -clock_pins -clock clk] \
  [get_pins -quiet {g_bank*.u_*_bank.u_memory.u_ram/clk}]]]
foreach pin [lsort -unique $pins] {
  if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] pclk] >= 0} continue
  set name [get_full_name $pin]
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $table "$name\t[clock_gate_of [$iterm getNet]]\t[format %.2f $late]\t[format %.2f $early]"
}
close $table
puts "clock arrivals of $stage at $corner"
