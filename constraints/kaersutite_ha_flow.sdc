# Kaersutite-HA constraints for the flow

# The functional constraints with scan_en left free, so that the flow repairs
# hold on the scan paths at the functional clock as well.
set scan_en_free 1
source constraints/kaersutite_ha_func.sdc

