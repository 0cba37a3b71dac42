# scan shift mode of bcp_engine, times in ps and loads in fF

# test clock, which also reaches the apb domain through the test clock mux
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode runs the apb side on clk and bypasses the reset synchronizers. scan_en stays free, so that both
# shift and capture paths are timed
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram macros have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk]

# scan ports
set_input_delay {*}$test_clock -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$test_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$test_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0 [get_ports scan_out*]

# functional ports, which the tester drives and strobes on the test clock
set functional_inputs [get_ports {rst_n presetn dec_valid dec_data* imp_ready ld_valid ld_addr* ld_data* psel penable pwrite paddr* pwdata*}]
set functional_outputs [get_ports {dec_ready imp_valid imp_data* ld_ready prdata* pready pslverr}]
set_input_delay {*}$test_clock -max 4000 $functional_inputs
set_input_delay {*}$test_clock -min 0 $functional_inputs
set_output_delay {*}$test_clock -max 4000 $functional_outputs
set_output_delay {*}$test_clock -min 0 $functional_outputs
