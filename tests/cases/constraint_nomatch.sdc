# Deliberate test input: the functional constraints with one budget on a port that does not exist
source constraints/kaersutite_ha_func.sdc
set_input_delay -clock clk -max 430 [get_ports w_no_such_port]
