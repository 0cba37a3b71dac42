# deliberate bad input: the functional constraints with one line that matches no port, which the flow must refuse
source constraints/bcp_engine.func.sdc
set_false_path -to [get_ports imp_data_valid]
