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
# The completion queue's flags gather 200 entries across the tracker in one
# cycle, which their unsized cones miss by hundreds of ps.
export LIMIT_PLACE_REPAIR = 1

# Hold the start layout's cells in place while the router's repair legalizes
# its buffers
#
# Without it, a trial of this ECO shifted seven cells of release 1.3 by one
# site, which the frozen check does not allow.
export LIMIT_HOLD_PLACEMENT = 1

# Keep the fastest threshold out of the repair on placed wires
#
# In four trials of this ECO that repair, on estimated wires, added 62 to 102
# SLVT cells to the flags' reductions and decoded lines, which took leakage
# 0.3 to 0.6 points over its bound; the repair on extracted wires may still
# use them.
export LIMIT_PLACE_REPAIR_BAR = *_ASAP7_75t_SL
