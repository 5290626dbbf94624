# Kaersutite-HA scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# Group clocks
#
# In shift each group clock mux selects a delay line of g steps for group g,
# and clk reaches groups 1 to 3 through their delay lines and muxes. Group 0,
# which holds every port register and every chain's head and tail, gets a
# clock of its own at its mux output, so that the port budgets count from
# its registers alone. Groups 1 to 3 get none. Each generated clock there
# made every search from a port slower, because common path pessimism
# removal works across the group clocks, and the timing audit traces each
# port bit. The mux is an AND-OR cell behind an inverter of its select.
foreach cell [get_cells -hierarchical "u_clock_ctrl*group_mux_0*"] {
    if {![get_property $cell is_hierarchical] && ![get_property $cell is_inverter]} {
        create_generated_clock -name clk_sg0 -source [get_ports clk] -divide_by 1 -combinational \
            [get_pins -of_objects $cell -filter "direction == output"]
    }
}

# Test settings and port clocks
#
# The hclk domain takes group 0's clock through the hclk test mux, so hclk
# itself clocks nothing here.
set test_mode 1
set stagger_on 1
set scan_en 1
set port_clock clk_sg0
set ahb_clock clk_sg0

source constraints/kaersutite_ha_common.sdc

# Scan ports, against group 0, which holds every chain's head and tail
set outside [at_mean_arrival clk_sg0]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
