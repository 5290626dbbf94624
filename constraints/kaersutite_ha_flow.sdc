# Kaersutite-HA constraints for the flow

# The functional constraints with scan_en and the hclk test mux left free, so
# that the flow repairs hold on the scan paths at the functional clock as
# well, between the clk and hclk registers too.
set scan_en_free 1
set hclk_mux_free 1
source constraints/kaersutite_ha_func.sdc

