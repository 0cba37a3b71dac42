# functional mode of bcp_engine, times in ps and loads in fF

# core clock. its period in ps is the speed grade's, which the flow and each sign-off configuration set in
# BCP_CLK_PERIOD_PS: 1176.5 for the product at 850 MHz, 1052.6 for the 950 MHz grade. without it reading stops
set clk_period $::env(BCP_CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test inputs held off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# decision and implication ports
set_input_delay {*}$core_clock -max 470 [get_ports {dec_valid dec_data* imp_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {dec_valid dec_data* imp_ready}]
set_output_delay {*}$core_clock -max 470 [get_ports {dec_ready imp_valid imp_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {dec_ready imp_valid imp_data*}]

# load port
set_input_delay {*}$core_clock -max 650 [get_ports {ld_valid ld_addr* ld_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ld_valid ld_addr* ld_data*}]
set_output_delay {*}$core_clock -max 650 [get_ports ld_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ld_ready]

# apb
set_input_delay {*}$apb_clock -max 4500 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_clock -min 0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb_clock -max 4500 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_clock -min 0 [get_ports {prdata* pready pslverr}]

# scan ports
set_input_delay {*}$core_clock -max 470 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 470 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# the chains' last flops drive scan_out, which only shift mode reads
set_false_path -to [get_ports scan_out*]

# resets are asserted asynchronously and released through synchronizers, so only a bound on the assertion is kept
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# the apb request and acknowledge cross through two-flop synchronizers, the address, data and read data they
# qualify are held for the whole handshake, and the core reset clears the apb side's own reset synchronizer
# asynchronously, so each crossing is bounded by one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
