# Deliberate test input: the functional constraints with a multicycle path from the TAP's data input to an AHB read data bit, which no path joins
source constraints/kaersutite_ha_func.sdc
set_multicycle_path 2 -from [get_ports tap_tdi] -to [get_ports {ahb_hrdata[0]}]
