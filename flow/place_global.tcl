source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/3_pdn.odb
read_constraints $::env(SDC_FILE)

# settings of the layout tool's own, if any
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
  source $::env(PLACE_HOOK)
}

# a first placement to stitch the chains by
global_placement -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] scan_stitch.tcl]

# again with the chains in, and timing
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# cells inserted by the timing-driven passes can be left over the keep-out; legal sites settle that
detailed_placement
check_constraints
check_supplies

save_stage 4_place_global
write_verilog -remove_cells {TAPCELL*} $result_dir/4_place_global.v
