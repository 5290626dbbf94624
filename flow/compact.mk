# Kaersutite-HA compact derivative (release 2.0): flow settings
#
# The derivative lays out the slice's synthesized netlist again in an outline
# at least 10% smaller than the frozen one. Everything not set here is the
# slice's setting in flow/config.mk. The floorplan and power chapters of the
# design plan give the derivation of each figure ("Compact derivative").

include $(dir $(DESIGN_CONFIG))config.mk

# Outline
#
# The slice's rule at 69.5% in place of 62%: 25,689.6 um2 of cells and SRAMs
# need a core of 36,963 um2, 135.95 um high at 2:1, rounded up to 504 rows
# (136.080 um) and 5,040 sites (272.160 um), with the same 2.16 um margin:
# a die of 276.480 x 140.400 um, 38,817.8 um2, 10.7% under the frozen
# outline. One more step (69%) rounds up to 506 rows and a die of
# 39,119 um2, over the 39,116 um2 allowed.
export CORE_UTILIZATION_TARGET = 69.5
export DIE_AREA = 0 0 276.480 140.400
export CORE_AREA = 2.16 2.16 274.320 138.240

# Pins: release 1.2's edges and order, scaled to the shorter edges
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/compact_pins.tcl
export COMPACT_PINS_TSV = $(PROJECT_DIR)/flow/compact_pins.tsv
export MIN_PIN_TRACKS = 2

# Bumps: the same 50 um pitch and 16 um pads, six by three as in the slice,
# centred on the smaller die so that every pad lies on it
export BUMP_OFFSET_X_UM = 13.24
export BUMP_OFFSET_Y_UM = 20.2
export POWER_SOURCES_FILE = signoff/power_sources_compact.toml

# Placement
export PLACE_DENSITY = 0.80

# Netlist: release 1.0's routed netlist without taps, fill, clock tree and
# buffers (flow/compact_netlist.tcl), whose logic release 1.2 keeps, so
# that the derivative has release 1.2's logic and scan chains. The flow
# keeps the chains and repairs by sizes and buffers alone: the project's
# hooks read REPAIR_KEEP_LOGIC, and the stock repair of global routing reads
# SKIP_PIN_SWAP, which the flow clears in the other stages.
export SCAN_FROM_NETLIST = 1
export SCAN_MAP_SOURCE = $(WORK_HOME)/results/asap7/kaersutite_ha/compact_input/scan_map.tsv
export REPAIR_KEEP_LOGIC = 1
export SKIP_PIN_SWAP = 1

# Routed ECO: let the round of the flow's constraints route for any gain,
# since the hold buffers of the shift and capture rounds can leave func
# setup too far below its target for the repair's own rule to try
export ECO_FLOW_REPAIR_ARGS = -all_gains
