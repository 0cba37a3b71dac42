# hand-off views of the final layout; one session a corner, because with several corners loaded a timing
# model takes the slow clock-to-output for the fast corner too
source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/9_final.odb
set corner $::env(VIEW_CORNER)
set view_dir $result_dir/views
file mkdir $view_dir

# the constraints without their driving cells, which the chip top replaces with its own drivers
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $view_dir/bcp_engine.views.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $sdc_out $line
}
close $sdc_out

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $view_sdc
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name bcp_engine_$corner $view_dir/bcp_engine_$corner.lib

if {$corner eq "slow"} {
  write_spef $view_dir/bcp_engine.spef
  write_abstract_lef -bloat_occupied_layers $view_dir/bcp_engine.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $view_dir/bcp_engine.v
  write_sdc $view_dir/bcp_engine.sdc
}
