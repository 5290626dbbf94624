# Leakage ECO settings

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Start from release 1.0's routed database
export ECO_BASE_RESULTS ?= $(WORK_HOME)/results/asap7/kaersutite_ha/base

# Setup margin of a swap, in ps
#
# On release 1.0 the router's extraction read the func setup slack of an
# endpoint at SS up to 19.8 ps above sign-off's (output e_req_data[3]; 3.2 ps
# at most on register endpoints), so a swapped cell keeps 30 ps, and sign-off
# then reads at least 10 ps on every path through it.
export ECO_SWAP_SETUP_MARGIN = 30

# Output slew limit of a swapped cell, in ps, under the Liberty's 320 ps
export ECO_SWAP_SLEW_LIMIT = 250

# Slack that an endpoint under the margin may lose, in ps
#
# A cell's output slew is the worst over its inputs, so a swapped cell on a
# side input slows a tight path that it does not join. Such losses stayed
# under 1.1 ps on release 1.0, and release 1.0's worst func setup at SS was
# 15.1 ps in sign-off, so 1.5 ps keeps it above the 10 ps floor.
export ECO_SWAP_TIGHT_LOSS = 1.5

# Clock skew repair of release 1.2, on release 1.1's routed database
export ECO_CLOCK_BASE_RESULTS ?= $(WORK_HOME)/results/asap7/kaersutite_ha/eco

# Guard kept inside the clock check's port register window, in ps
#
# Sign-off's extraction read the latest port register 0.3 ps later than the
# router's on release 1.1, and the repair loads no typical corner. The window
# itself comes from the clock check's settings.
export ECO_CLOCK_WINDOW_GUARD = 5

# Setup and hold floors of the repair in the router's extraction, in ps, and
# the slack that an endpoint under a floor may lose
export ECO_CLOCK_SETUP_FLOOR = 14
export ECO_CLOCK_HOLD_FLOOR = 10
export ECO_CLOCK_TIGHT_LOSS = 0.5

# Output slew limit of a swapped cell, in ps, and the most clock swaps
export ECO_CLOCK_SLEW_LIMIT = 250
export ECO_CLOCK_MAX_SWAPS = 60
