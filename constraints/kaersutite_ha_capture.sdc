# Kaersutite-HA scan capture mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# Group clocks
#
# In capture every group clock mux passes clk, since scan_en is low, so clk
# itself clocks all four groups through the muxes. No generated clock is
# made at the mux outputs. One there made every search from a port about
# seven times as slow, because common path pessimism removal then works
# across the group clocks, and the timing audit traces each port bit.

# Test settings and port clocks
#
# The hclk domain takes group 0's clock through the hclk test mux, so hclk
# itself clocks nothing here.
set test_mode 1
set stagger_on 1
set scan_en 0
set port_clock clk
set ahb_clock clk

source constraints/kaersutite_ha_common.sdc

# Scan ports
#
# Only shift moves data through the chains. Outside it the tester holds
# scan_in low, and nothing samples the chain tails on scan_out, which are
# only bounded to one clk period.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 10000 -to [get_ports scan_out*]
