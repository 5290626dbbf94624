# Kaersutite-HA scan capture mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# Group clocks
#
# In capture every group clock mux passes clk, since scan_en is low. Each
# group keeps its own generated clock at its mux output, as in shift, and all
# four are timed together from the same clk edge. The mux is an AND-OR cell
# behind an inverter of its select.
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
set scan_en 0
set port_clock clk_sg0
set ahb_clock clk_sg0

source constraints/kaersutite_ha_common.sdc

# Scan ports
#
# Only shift moves data through the chains. Outside it the tester holds
# scan_in low, and nothing samples the chain tails on scan_out, which are
# only bounded to one clk period.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 10000 -to [get_ports scan_out*]
