# Kaersutite-HA flow settings

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export DESIGN_NAME = kaersutite_ha
export DESIGN_NICKNAME = kaersutite_ha
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# Fix the thread count so that runs repeat exactly
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/kaersutite_ha.v
export SDC_FILE = $(PROJECT_DIR)/constraints/kaersutite_ha_flow.sdc
export KAERSUTITE_SDC = $(SDC_FILE)

# Libraries
#
# Flops and clock buffers take the first threshold. Setup is repaired at the
# slow corner and hold at both, with the SRAMs' only view in each.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file is read, so override it.
# DFFHQx4 and DFFLQx4 have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Floorplan
#
# The hook swaps in the scan flops and then derives the outline from the
# area, unless DIE_AREA and CORE_AREA are given here. The outline frozen at
# RTL freeze is the one derived from the synthesis at 200 tracker entries.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export CORE_UTILIZATION_TARGET = 62
export CORE_ASPECT = 2
export CORE_MARGIN_UM = 2.16
export DIE_AREA = 0 0 292.680 148.500
export CORE_AREA = 2.16 2.16 290.520 146.340

export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export WRITE_BUFFER_CHANNEL_UM = 8.1
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 2.16

export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/power_sources.tcl
export BUMP_PITCH_UM = 50
export BUMP_OFFSET_UM = 25
export BUMP_PAD_UM = 16

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pin_place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# Clock tree
#
# The hook builds the tree itself, so the stock step only keeps it. The stock
# repair after the tree is skipped, and the second hook repairs setup and
# hold once the port budgets follow the tree.
#
# Hold gets 10 ps of margin after the tree, where the repair may use the
# small HB delay cells, and 5 ps at global routing, where it takes buffers.
# With 15 ps at both, global routing added about 4,000 buffers for margin
# alone, and the hold cells came to 6.7% of the cell area. With 15 ps after
# the tree, the layout of the stagger step of 33 cells took 7.2% and still
# ended 12.8 ps above zero after the routed ECO.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export CTS_HOLD_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Routing
#
# Signals stay on M2 to M7 (set above). ASAP7 has no antenna rules, so the
# stock antenna repair after global and detailed routing finds nothing, and
# is kept to show that.
#
# Global routing gets its own capacity by layer, which placement does not
# see, and writes the usage of every gcell for the congestion map.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/congestion_dump.tcl
export SKIP_REPORT_METRICS = 1

# Fill
#
# Only plain fillers go in after routing, because the decap cells carry M1
# shapes that the router has not seen.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Final report
#
# The hook times both corners on the extracted wires. The stock drop analysis
# is left out: M8 and M9 have no resistance in the platform, and sign-off
# computes the drop from the bump feed points instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl

# Repair on the routed layout
#
# The ECO stage aims at 5 ps of setup slack on extracted wires, which
# sign-off read within a few ps of the flow in the first runs. Hold is only
# mended where it misses, because a margin of 5 ps took 1,500 more cells.
# Shift and capture, which the flow does not time, get 5 ps of hold margin,
# since sign-off found misses of up to 20 ps there on a handful of paths.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 0
export ECO_TEST_HOLD_MARGIN = 5
