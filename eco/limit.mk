# Functional ECO settings of release 1.3

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Start from release 1.2's routed database
export LIMIT_BASE_RESULTS ?= $(WORK_HOME)/results/asap7/kaersutite_ha/clock

# Name prefix of the cells and nets copied from the new netlist
export LIMIT_PREFIX = limit_eco_

# Setup and hold margins of the repair on the new cells, in ps
#
# The router's extraction read register endpoints at least 4 ps pessimistic
# against sign-off on the first compact build, so 10 ps of setup meets the
# 10 ps goal with room.
export LIMIT_SETUP_MARGIN = 10
export LIMIT_HOLD_MARGIN = 5

# Half width and half height of the window around each new cell in which
# fill and decap cells give way, in um: four rows up and down
export LIMIT_FILL_WINDOW_X = 4.0
export LIMIT_FILL_WINDOW_Y = 1.2
