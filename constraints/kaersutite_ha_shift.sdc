# Kaersutite-HA scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# Group clocks
#
# In shift each group clock mux selects a delay line of g steps for group g,
# so each group is timed by a clock of its own, generated at its mux output.
# The mux is an AND-OR cell behind an inverter of its select.
foreach group {0 1 2 3} {
    foreach cell [get_cells -hierarchical "u_clock_ctrl*group_mux_${group}*"] {
        if {![get_property $cell is_hierarchical] && ![get_property $cell is_inverter]} {
            create_generated_clock -name clk_sg$group -source [get_ports clk] -divide_by 1 -combinational \
                [get_pins -of_objects $cell -filter "direction == output"]
        }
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
