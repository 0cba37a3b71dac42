source [file join [file dirname [info script]] common.tcl]

load_stage $result_dir/2_floorplan.odb
read_constraints $::env(SDC_FILE)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with its supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
set top_pitch $::env(TOP_STRAP_PITCH)
set top_offset $::env(TOP_STRAP_OFFSET)
set top_width $::env(TOP_STRAP_WIDTH)
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_width -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so M6 reaches the top straps through a stack up to M9; the default
# via arrays break the cut spacing there, and more than two columns make M7 landings wider than its
# 0.64 um limit
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid over the sram rails, which run east to west on M4
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 MX} -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The queue srams are only 11.2 um tall and meet one or two core M6 straps, so each gets M6 straps of its own
# across it, joined to the M9 strap pair above it. Three pairs leave M6, the one layer that crosses the macro
# east to west, tracks enough (run sram-2), and their drop stayed at 5.9 mV with five (run sram-1)
define_pdn_grid -name queue_sram -voltage_domains CORE -macro -cells {fakeram_32x46} -orient {R0 MX} \
  -halo {2 2 2 2}
add_pdn_stripe -grid queue_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid queue_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid queue_sram -layers {M4 M5}
add_pdn_connect -grid queue_sram -layers {M5 M6}
add_pdn_connect -grid queue_sram -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

pdngen

check_supplies

save_stage 3_pdn
