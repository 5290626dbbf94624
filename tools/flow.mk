# Synthesis and layout commands
#
# Included by the top Makefile, which runs from the project root. Targets:
# synth, floorplan, place, place-report, cts, grt, route, finish, eco,
# final-def, final-pictures, congestion-map.

SYNTH_EXE ?= gatesyn
ROUTER_EXE ?= $(shell command -v laypnr)
VIEWER_EXE ?= openroad
PYTHON_EXE ?= python3

PROJECT_DIR := $(CURDIR)
SYNTH_DIR := $(PROJECT_DIR)/build/synth
FLOW_WORK := $(PROJECT_DIR)/build/flow
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
TRACKER_ENTRIES ?=

# Layout variant: base is release 1.0's layout, and FLOW_VARIANT=compact
# FLOW_CONFIG=flow/compact.mk gives the compact derivative's (see compact.mk)
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/kaersutite_ha/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/kaersutite_ha/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/kaersutite_ha/$(FLOW_VARIANT)
FLOW_NETLIST ?= $(SYNTH_DIR)/kaersutite_ha.v
LAYOUT_PICTURE ?= runs/layout.png
CONGESTION_PICTURE ?= runs/congestion.png

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(ROUTER_EXE) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
	TREE_BUILD_TCL=$(PROJECT_DIR)/tools/hooks/tree_build.tcl \
	ROUTED_REPAIR_TCL=$(PROJECT_DIR)/tools/hooks/routed_repair.tcl

# Stages after placement start from the saved results and always run, since
# the flow does not follow changes of the hook scripts. The flow otherwise
# copies the netlist again and redoes every stage, and the scan stitch, which
# writes the floorplan's constraints during placement, would make placement
# look out of date.
FLOW_MAKE_ON = $(FLOW_MAKE) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc \
	-o $(FLOW_RESULTS)/2_floorplan.sdc

.PHONY: synth floorplan place place-report cts grt route finish eco final-def final-pictures congestion-map

# Synthesis, 8 threads
synth: $(SYNTH_DIR)/kaersutite_ha.v

$(SYNTH_DIR)/kaersutite_ha.v: $(RTL_FILES) $(PROJECT_DIR)/tools/synth.tcl $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; RTL_FILES="$(RTL_FILES)" TRACKER_ENTRIES="$(TRACKER_ENTRIES)" \
		$(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	set -o pipefail; python3 scripts/slvt_share.py $@ | tee $(SYNTH_DIR)/slvt_share.txt

# Floorplan: scan swap, outline, SRAMs, taps, power grid and its feed points
floorplan: synth
	$(FLOW_MAKE) floorplan

# Placement, then the placed timing, the DEF and the pictures
place: floorplan
	$(FLOW_MAKE) place
	$(MAKE) --no-print-directory -f tools/flow.mk place-report

place-report:
	mkdir -p $(FLOW_REPORTS)
	set -o pipefail; FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
		$(ROUTER_EXE) -threads 8 -exit flow/report_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_report.log
	set -o pipefail; FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) QT_QPA_PLATFORM=offscreen \
		$(VIEWER_EXE) -no_splash -exit flow/pictures.tcl 2>&1 | tee $(FLOW_LOGS)/3_pictures.log

# Clock tree of flow/cts.tcl, with the repair of flow/post_cts.tcl
cts:
	$(FLOW_MAKE_ON) do-cts

# Global route with repair alone, to judge a change before detailed routing
grt:
	$(FLOW_MAKE_ON) do-grt

# Global route with repair, detailed route and fill
route:
	$(FLOW_MAKE_ON) do-route

# Final report at both corners, the final DEF and the GDS
finish:
	$(FLOW_MAKE_ON) do-finish do-gds

# Timing repair of flow/eco.tcl on the routed database, then the GDS again.
# Shift and capture go first, for the hold paths that the flow's constraints
# do not see, and the flow's constraints last.
ECO_MODES ?= constraints/kaersutite_ha_shift.sdc constraints/kaersutite_ha_capture.sdc flow
eco:
	for sdc in $(ECO_MODES); do \
		$(FLOW_MAKE_ON) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl \
			RUN_LOG_NAME_STEM=7_eco_$$(basename $$sdc .sdc) ECO_SDC=$$sdc || exit 1; \
	done
	$(FLOW_MAKE_ON) do-gds

# Write the final DEF again from the database
final-def:
	set -o pipefail; FLOW_RESULTS=$(FLOW_RESULTS) $(ROUTER_EXE) -threads 8 -exit flow/write_def.tcl 2>&1 | tee $(FLOW_LOGS)/6_def.log

# Pictures of the final layout, and the README's small copy
final-pictures:
	mkdir -p $(FLOW_REPORTS)
	set -o pipefail; FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) REPORT_STAGE=6_final QT_QPA_PLATFORM=offscreen \
		$(VIEWER_EXE) -no_splash -exit flow/pictures.tcl 2>&1 | tee $(FLOW_LOGS)/6_pictures.log
	convert $(FLOW_REPORTS)/6_final_cells.png -resize 700x $(LAYOUT_PICTURE)

# Global route congestion by gcell, horizontal layers left and vertical right
congestion-map:
	$(PYTHON_EXE) scripts/congestion_map.py $(FLOW_REPORTS)/5_1_grt_usage.tsv $(CONGESTION_PICTURE)

# Constraint check of every mode at each corner on the routed layout, and the
# same check on a constraint that matches nothing, which must fail
CHECK_MODES ?= func shift capture
CHECK_CORNERS ?= SS FF TT
CHECK_DIR := $(PROJECT_DIR)/build/constraint_check
CHECK_PAIRS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

.PHONY: constraint-check constraint-check-bad-input

constraint-check: $(addprefix constraint-check-,$(CHECK_PAIRS))
	@echo "Constraint check passed: $(CHECK_PAIRS)"

constraint-check-%:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; CHECK_DB=$(FLOW_RESULTS)/6_final.odb CHECK_MODE=$(word 1,$(subst _, ,$*)) \
		CHECK_CORNER=$(word 2,$(subst _, ,$*)) $(CHECK_SDC_OVERRIDE) \
		$(ROUTER_EXE) -threads 2 -exit scripts/check_constraints.tcl 2>&1 | tee $(CHECK_DIR)/$*.log
	python3 scripts/check_constraints_log.py $(CHECK_DIR)/$*.log flow/constraint_check_allow.tsv $(word 1,$(subst _, ,$*))

constraint-check-bad-input:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) constraint-check-func_SS \
		CHECK_DIR=$(CHECK_DIR)/bad CHECK_SDC_OVERRIDE=CHECK_SDC=tests/cases/constraint_nomatch.sdc
