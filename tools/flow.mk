# Synthesis and layout commands
#
# Included by the top Makefile, which runs from the project root. Targets:
# synth, floorplan, place, place-report, cts.

SYNTH_EXE ?= gatesyn
ROUTER_EXE ?= $(shell command -v laypnr)
VIEWER_EXE ?= openroad

PROJECT_DIR := $(CURDIR)
SYNTH_DIR := $(PROJECT_DIR)/build/synth
FLOW_WORK := $(PROJECT_DIR)/build/flow
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
TRACKER_ENTRIES ?=
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/kaersutite_ha/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/kaersutite_ha/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/kaersutite_ha/base

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(ROUTER_EXE) \
	SYNTH_NETLIST_FILES=$(SYNTH_DIR)/kaersutite_ha.v

.PHONY: synth floorplan place place-report cts

# Synthesis, 8 threads
synth: $(SYNTH_DIR)/kaersutite_ha.v

$(SYNTH_DIR)/kaersutite_ha.v: $(RTL_FILES) $(PROJECT_DIR)/tools/synth.tcl $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" TRACKER_ENTRIES="$(TRACKER_ENTRIES)" \
		$(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 scripts/slvt_share.py $@ | tee $(SYNTH_DIR)/slvt_share.txt

# Floorplan: scan swap, outline, SRAMs, taps, power grid and its feed points
floorplan: synth
	$(FLOW_MAKE) floorplan

# Placement, then the placed timing, the DEF and the pictures
place: floorplan
	$(FLOW_MAKE) place
	$(MAKE) --no-print-directory -f tools/flow.mk place-report

place-report:
	mkdir -p $(FLOW_REPORTS)
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
		$(ROUTER_EXE) -threads 8 -exit flow/report_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_report.log
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) QT_QPA_PLATFORM=offscreen \
		$(VIEWER_EXE) -no_splash -exit flow/pictures.tcl 2>&1 | tee $(FLOW_LOGS)/3_pictures.log

# Clock tree, with the repair of flow/post_cts.tcl
cts: place
	$(FLOW_MAKE) cts
