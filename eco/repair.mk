# Functional ECO settings of release 1.4

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Start from release 1.3's routed database
#
# The functional ECO script of release 1.3 serves this ECO too and reads its
# settings under the LIMIT_ names.
export LIMIT_BASE_RESULTS ?= $(WORK_HOME)/results/asap7/kaersutite_ha/limit

# Name prefix of the cells and nets copied from the new netlist
export LIMIT_PREFIX = repair_eco_


# Setup and hold margins of the repair on the new cells, in ps
#
# The new cones from the AHB data inputs to the hclk registers are short.
# In capture those registers take clk through the test mux, and sign-off
# read their hold 21 to 35 ps below func at FF on the first build, down to
# -7.6 ps, while the repair sees only func; so their func margin is 40 ps.
export LIMIT_SETUP_MARGIN = 10
export LIMIT_HOLD_MARGIN = 40

# Half width and half height of the window around each new cell in which
# fill and decap cells give way, in um: four rows up and down
export LIMIT_FILL_WINDOW_X = 4.0
export LIMIT_FILL_WINDOW_Y = 1.2

# Let the repair buffer the layout's nets that the new cells read
#
# The cones reuse about 1,700 nets of the layout, some of them driven by
# small cells far from where the new logic sits.
export LIMIT_BUFFER_LEAVES = 0

# Repair the new cells on placed wires before routing
#
# The completion queue's flag gathers 200 entries across the tracker in one
# cycle, which its unsized cone misses by hundreds of ps.
export LIMIT_PLACE_REPAIR = 1
