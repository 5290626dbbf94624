# Kaersutite-HA functional mode

# Clocks
create_clock -name clk -period 952 [get_ports clk]
create_clock -name hclk -period 1666 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]

# Test settings and port clocks
set test_mode 0
set stagger_on 0
set scan_en 0
set port_clock clk
set ahb_clock hclk

source constraints/kaersutite_ha_common.sdc

# Crossings between clk and hclk
#
# Every crossing goes through a two-stage synchronizer, or is a word that is
# held until a synchronized request arrives. Both directions are bounded to
# the clk period so that a held word settles before it is sampled. Hold is
# not checked between the two unrelated clocks.
set_max_delay 952 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Scan ports
#
# Only shift moves data through the chains. Outside it the tester holds
# scan_in low, and nothing samples the chain tails on scan_out, which are
# only bounded to one clk period.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 952 -to [get_ports scan_out*]
