# deliberate bad input: clocks alone, so every port and the registers they feed are unconstrained, which the flow must refuse
create_clock -name clk -period 1176.5 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
