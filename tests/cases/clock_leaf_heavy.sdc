# Deliberate test input: the functional constraints with 150 fF more on the clock leaf net of a port register
source constraints/kaersutite_ha_func.sdc
set_load 150 [get_nets -of_objects [get_pins {u_completion.entry_release[108]$_DFF_P_/CLK}]]
