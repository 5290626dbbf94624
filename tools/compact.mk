# Compact derivative, release 2.0
#
# Included by the top Makefile after the other includes. The derivative runs
# the slice's flow, ECOs, checks and sign-off on its own variants: compact
# (flow/compact.mk), compact_eco (leakage swap) and compact_clock (clock
# repair), whose database is release 2.0.

COMPACT_INPUT := $(FLOW_WORK)/results/asap7/kaersutite_ha/compact_input
COMPACT_VARS := FLOW_VARIANT=compact FLOW_CONFIG=flow/compact.mk ECO_VARIANT=compact_eco ECO_SETTINGS=eco/compact.mk \
	CLOCK_ECO_VARIANT=compact_clock LAYOUT_PICTURE=runs/layout_2_0.png CONGESTION_PICTURE=runs/congestion_2_0.png \
	FLOW_NETLIST=$(COMPACT_INPUT)/kaersutite_ha.v
COMPACT_FLOW := $(FLOW_WORK)/results/asap7/kaersutite_ha/compact
COMPACT_RESULTS := $(FLOW_WORK)/results/asap7/kaersutite_ha/compact_clock
COMPACT_CONFIG := signoff/kaersutite_ha_compact.toml
COMPACT_DIR := $(PROJECT_DIR)/build/compact
RELEASE_1_2_DEF := $(FLOW_WORK)/results/asap7/kaersutite_ha/clock/6_final.def

# Standard-cell leakage at TT at most 5% above release 1.2 (Liberty sums)
COMPACT_LEAKAGE_INCREASE := 5

.PHONY: compact-netlist release-1.0-layout compact-place compact-cts compact-grt compact-route compact-finish compact-eco compact-leakage-eco \
	compact-clock-eco compact-layout compact-pictures compact-congestion-map release-1.2-layout \
	compact-own signoff-compact signoff-compact-command

# Release 1.0's routed netlist without taps, fill, clock tree and buffers,
# with its scan map
compact-netlist:
	mkdir -p $(COMPACT_INPUT)
	set -o pipefail; PROJECT_DIR=$(PROJECT_DIR) COMPACT_SOURCE_DB=$(FLOW_WORK)/results/asap7/kaersutite_ha/base/6_final.odb \
		COMPACT_NETLIST=$(COMPACT_INPUT)/kaersutite_ha.v \
		$(ROUTER_EXE) -threads 4 -exit flow/compact_netlist.tcl 2>&1 | tee $(COMPACT_INPUT)/compact_netlist.log
	cp $(FLOW_WORK)/results/asap7/kaersutite_ha/base/scan_map.tsv $(COMPACT_INPUT)/scan_map.tsv

# Flow stages of the derivative, each as the slice's target of the same name
compact-place compact-cts compact-grt compact-route compact-finish compact-eco compact-leakage-eco compact-clock-eco:
	$(MAKE) --no-print-directory $(patsubst compact-%,%,$@) $(COMPACT_VARS)

compact-pictures:
	$(MAKE) --no-print-directory final-pictures $(COMPACT_VARS) FLOW_VARIANT=compact_clock

compact-congestion-map:
	$(MAKE) --no-print-directory congestion-map $(COMPACT_VARS)

# The derivative from release 1.0's routed netlist to its released database,
# after release 1.0's flow, and release 1.2 from release 1.0. The stages of
# each go one at a time, also when the two go side by side.
release-1.0-layout:
	$(MAKE) --no-print-directory -j 1 synth place cts route finish eco

compact-layout:
	$(MAKE) --no-print-directory -j 1 compact-netlist
	$(MAKE) --no-print-directory -j 1 place cts route finish eco leakage-eco clock-eco $(COMPACT_VARS)

release-1.2-layout:
	$(MAKE) --no-print-directory -j 1 leakage-eco clock-eco

# The project's own checks, each on the derivative's layout
COMPACT_OWN := compact-check-floorplan compact-check-slvt compact-check-groups compact-check-hold \
	compact-check-route compact-constraint-check compact-clock-check compact-exception-check \
	compact-shift-sim compact-xcheck compact-stagger-report compact-stagger-map compact-signoff-ir \
	compact-equivalence reset-random compact-leakage
COMPACT_OVERRIDES := PLACED_DEF=$(COMPACT_RESULTS)/6_final.def FINAL_DEF=$(COMPACT_RESULTS)/6_final.def \
	FLOW_RESULTS=$(COMPACT_RESULTS) SCAN_RESULTS=$(COMPACT_RESULTS) POWER_RESULTS=$(COMPACT_RESULTS) \
	POWER_SOURCES=signoff/power_sources_compact.toml \
	TIMING_CHECK_DB=$(COMPACT_RESULTS)/6_final.odb CHECK_DIR=$(COMPACT_DIR)/constraint_check \
	TIMING_CHECK_DIR=$(COMPACT_DIR)/timing_check \
	SHIFT_SUMMARY=handoff/compact/ir_shift.txt FUNCTIONAL_SUMMARY=handoff/compact/ir_functional.txt \
	STAGGER_MAP_OUT=handoff/compact/stagger_group_map.tsv

compact-check-slvt compact-check-groups compact-check-hold compact-constraint-check compact-clock-check \
compact-exception-check compact-shift-sim compact-xcheck compact-stagger-report compact-stagger-map compact-signoff-ir:
	mkdir -p handoff/compact
	$(MAKE) --no-print-directory $(patsubst compact-%,%,$@) $(COMPACT_OVERRIDES)

compact-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(COMPACT_FLOW)/3_place.def FLOW_CONFIG=flow/compact.mk

compact-check-route:
	$(MAKE) --no-print-directory check-route FINAL_REPORTS=$(FLOW_WORK)/reports/asap7/kaersutite_ha/compact

compact-equivalence:
	$(MAKE) --no-print-directory equivalence-eco EQ_ECO_VARIANT=compact_clock

compact-leakage:
	mkdir -p $(COMPACT_DIR)/leakage
	$(MAKE) --no-print-directory leakage-compare LEAKAGE_BASE=$(RELEASE_1_2_DEF) \
		LEAKAGE_DEF=$(COMPACT_RESULTS)/6_final.def LEAKAGE_DIR=$(COMPACT_DIR)/leakage \
		LEAKAGE_INCREASE=$(COMPACT_LEAKAGE_INCREASE)

compact-own:
	$(call run_own,$(COMPACT_DIR),$(COMPACT_OWN))

# Release 1.0 from a clean build, then release 1.2's ECOs and the derivative
# side by side, then the derivative's whole sign-off run beside the own
# checks; fails if any fails
signoff-compact:
	rm -rf build/synth build/flow build/scan build/power build/constraint_check build/eco build/clock build/compact \
		build/eq build/signoff/kaersutite_ha_compact
	$(MAKE) --no-print-directory release-1.0-layout
	$(MAKE) --no-print-directory -j 2 release-1.2-layout compact-layout
	$(MAKE) --no-print-directory -k -j 2 signoff-compact-command compact-own

signoff-compact-command:
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_COMPACT_ARGS)
