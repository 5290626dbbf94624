# Scan ECO settings of release 1.4

include $(dir $(DESIGN_CONFIG))repair.mk

# Start from the functional ECO's routed database
export SCAN_ECO_BASE ?= $(WORK_HOME)/results/asap7/kaersutite_ha/repair_functional

# Hold margin on the new links of the chains, in ps
#
# Two of the new flops take their clock through the completion flags' six
# buffer chain, so their scan input needs delay that no other link of the
# chains needs. Sign-off's shift hold differed from the router's by a few ps
# on earlier layouts.
export SCAN_ECO_HOLD_MARGIN = 15
