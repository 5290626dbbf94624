# Leakage ECO of release 1.1
#
# Included by the top Makefile after flow.mk, equivalence.mk and the check
# includes. Targets: leakage-eco, equivalence-eco, eco-own, signoff-eco.

ECO_VARIANT ?= eco

# Settings of both ECOs: eco/config.mk for releases 1.1 and 1.2,
# eco/compact.mk for the compact derivative
ECO_SETTINGS ?= eco/config.mk
ECO_RESULTS := $(FLOW_WORK)/results/asap7/kaersutite_ha/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/kaersutite_ha/$(ECO_VARIANT)
ECO_CONFIG := signoff/kaersutite_ha_eco.toml
ECO_DIR := $(PROJECT_DIR)/build/eco

# Least standard-cell leakage saving at TT and at SS, in percent, set from
# the analysis in runs/leakage_eco.rst; the target is 30
ECO_LEAKAGE_GOAL := 35

ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/$(ECO_SETTINGS) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(ROUTER_EXE) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	ECO_BASE_RESULTS=$(FLOW_RESULTS)

.PHONY: leakage-eco equivalence-eco eco-own signoff-eco signoff-eco-command clock-eco clock-own \
	signoff-clock signoff-clock-command

# Clock skew repair of release 1.2, on a copy of release 1.1's routed database
CLOCK_ECO_VARIANT ?= clock
CLOCK_ECO_RESULTS := $(FLOW_WORK)/results/asap7/kaersutite_ha/$(CLOCK_ECO_VARIANT)
CLOCK_ECO_REPORTS := $(FLOW_WORK)/reports/asap7/kaersutite_ha/$(CLOCK_ECO_VARIANT)
CLOCK_ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/$(ECO_SETTINGS) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(ROUTER_EXE) \
	FLOW_VARIANT=$(CLOCK_ECO_VARIANT) \
	ECO_CLOCK_BASE_RESULTS=$(ECO_RESULTS) \
	CLOCK_WINDOW_SHARE=$(CLOCK_WINDOW_SHARE) \
	CLOCK_WINDOW_FLOOR_PS=$(CLOCK_WINDOW_FLOOR_PS)

clock-eco:
	rm -rf $(CLOCK_ECO_RESULTS) $(CLOCK_ECO_REPORTS)
	mkdir -p $(CLOCK_ECO_RESULTS) $(CLOCK_ECO_REPORTS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/scan_map.tsv $(CLOCK_ECO_RESULTS)/
	$(CLOCK_ECO_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/clock_skew.tcl RUN_LOG_NAME_STEM=9_clock_skew
	$(CLOCK_ECO_FLOW_MAKE) do-gds

# Threshold swap on a copy of the routed database, then its GDS
leakage-eco:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/scan_map.tsv $(ECO_RESULTS)/
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/leakage_swap.tcl RUN_LOG_NAME_STEM=8_leakage_swap
	$(ECO_FLOW_MAKE) do-gds

# ECO layout against the flow's input netlist, which is proved against the RTL
#
# EQ_ECO_VARIANT names the ECO's flow variant: eco for release 1.1, clock
# for release 1.2.
EQ_ECO_VARIANT ?= $(ECO_VARIANT)
EQ_ECO_RESULTS = $(FLOW_WORK)/results/asap7/kaersutite_ha/$(EQ_ECO_VARIANT)
equivalence-eco: $(EQ_REFERENCE)
	@$(eq_entries_guard); \
	fail() { echo "eqcheck: VERDICT ECO layout = RTL: FAIL"; exit 1; }; \
	layout_netlist=$(EQ_DIR)/layout_netlist/$(EQ_ECO_VARIANT).v; \
	mkdir -p $(EQ_DIR)/layout_netlist; \
	echo "eqcheck: writing the netlist of $(EQ_ECO_RESULTS)/6_final.odb"; \
	LAYOUT_DB=$(EQ_ECO_RESULTS)/6_final.odb LAYOUT_NETLIST=$$layout_netlist \
		$(ROUTER_EXE) -threads $(EQ_THREADS) -exit $(PROJECT_DIR)/tools/eqcheck/write_layout_netlist.tcl \
		> $(EQ_DIR)/layout_netlist/$(EQ_ECO_VARIANT).log 2>&1 || fail; \
	$(EQ_PROVE) check --work $(EQ_DIR)/flow_synth --label "flow input netlist = RTL" \
		--reference $(EQ_DIR)/ref --candidate $(EQ_FLOW_NETLIST) --budget $(EQ_BUDGET_S) || fail; \
	$(EQ_PROVE) check --work $(EQ_DIR)/$(EQ_ECO_VARIANT) --label "ECO netlist = flow input netlist" \
		--golden $(EQ_FLOW_NETLIST) --candidate $$layout_netlist --budget $(EQ_BUDGET_S) || fail; \
	echo "eqcheck: VERDICT ECO layout = RTL: PASS"

# The project's own checks, each on the ECO layout
ECO_OWN := eco-check-slvt eco-check-groups eco-check-hold eco-constraint-check eco-clock-check \
	eco-exception-check eco-shift-sim eco-xcheck eco-stagger-report eco-stagger-map eco-signoff-ir \
	equivalence-eco reset-random eco-leakage
ECO_OVERRIDES := PLACED_DEF=$(ECO_RESULTS)/6_final.def FINAL_DEF=$(ECO_RESULTS)/6_final.def \
	FLOW_RESULTS=$(ECO_RESULTS) SCAN_RESULTS=$(ECO_RESULTS) POWER_RESULTS=$(ECO_RESULTS) \
	TIMING_CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_DIR=$(ECO_DIR)/constraint_check \
	TIMING_CHECK_DIR=$(ECO_DIR)/timing_check \
	SHIFT_SUMMARY=handoff/eco/ir_shift.txt FUNCTIONAL_SUMMARY=handoff/eco/ir_functional.txt \
	STAGGER_MAP_OUT=handoff/eco/stagger_group_map.tsv

eco-check-slvt eco-check-groups eco-check-hold eco-constraint-check eco-clock-check eco-exception-check \
eco-shift-sim eco-xcheck eco-stagger-report eco-stagger-map eco-signoff-ir:
	mkdir -p handoff/eco
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_OVERRIDES)

eco-leakage:
	mkdir -p $(ECO_DIR)/leakage
	$(MAKE) --no-print-directory leakage-compare LEAKAGE_BASE=$(PROJECT_DIR)/build/flow/results/asap7/kaersutite_ha/base/6_final.def \
		LEAKAGE_DEF=$(ECO_RESULTS)/6_final.def LEAKAGE_DIR=$(ECO_DIR)/leakage LEAKAGE_REDUCTION=$(ECO_LEAKAGE_GOAL)

# Run each target of a list, keep its log in a folder, and fail if any failed
define run_own
	@mkdir -p $(1); status=0; \
	for target in $(2); do \
		echo "=== $$target ($$(date -u +%H:%M:%S))"; \
		if $(MAKE) --no-print-directory $$target > $(1)/own_$$target.log 2>&1; then \
			echo "PASS  $$target"; tail -n 4 $(1)/own_$$target.log; \
		else \
			echo "FAIL  $$target, log $(1)/own_$$target.log"; tail -n 12 $(1)/own_$$target.log; status=1; \
		fi; \
	done; \
	exit $$status
endef

eco-own:
	$(call run_own,$(ECO_DIR),$(ECO_OWN))

# Release 1.0 from a clean build, the ECO, then the ECO's whole sign-off run
# beside the own checks; fails if any of them fails
signoff-eco:
	rm -rf build/synth build/flow build/scan build/power build/constraint_check build/eco build/eq \
		build/signoff/kaersutite_ha_eco
	$(MAKE) --no-print-directory synth place cts route finish eco leakage-eco
	$(MAKE) --no-print-directory -k -j 2 signoff-eco-command eco-own

signoff-eco-command:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ECO_ARGS)

# The project's own checks, each on the clock ECO's layout
#
# The leakage check holds release 1.2 to at most 1% above release 1.1 at TT.
CLOCK_CONFIG := signoff/kaersutite_ha_clock.toml
CLOCK_DIR := $(PROJECT_DIR)/build/clock
CLOCK_LEAKAGE_INCREASE := 1
CLOCK_OWN := clock-check-slvt clock-check-groups clock-check-hold clock-constraint-check clock-clock-check \
	clock-exception-check clock-shift-sim clock-xcheck clock-stagger-report clock-stagger-map clock-signoff-ir \
	clock-equivalence reset-random clock-leakage
CLOCK_OVERRIDES := PLACED_DEF=$(CLOCK_ECO_RESULTS)/6_final.def FINAL_DEF=$(CLOCK_ECO_RESULTS)/6_final.def \
	FLOW_RESULTS=$(CLOCK_ECO_RESULTS) SCAN_RESULTS=$(CLOCK_ECO_RESULTS) POWER_RESULTS=$(CLOCK_ECO_RESULTS) \
	TIMING_CHECK_DB=$(CLOCK_ECO_RESULTS)/6_final.odb CHECK_DIR=$(CLOCK_DIR)/constraint_check \
	TIMING_CHECK_DIR=$(CLOCK_DIR)/timing_check \
	SHIFT_SUMMARY=handoff/clock/ir_shift.txt FUNCTIONAL_SUMMARY=handoff/clock/ir_functional.txt \
	STAGGER_MAP_OUT=handoff/clock/stagger_group_map.tsv

clock-check-slvt clock-check-groups clock-check-hold clock-constraint-check clock-clock-check clock-exception-check \
clock-shift-sim clock-xcheck clock-stagger-report clock-stagger-map clock-signoff-ir:
	mkdir -p handoff/clock
	$(MAKE) --no-print-directory $(patsubst clock-%,%,$@) $(CLOCK_OVERRIDES)

clock-equivalence:
	$(MAKE) --no-print-directory equivalence-eco EQ_ECO_VARIANT=$(CLOCK_ECO_VARIANT)

clock-leakage:
	mkdir -p $(CLOCK_DIR)/leakage
	$(MAKE) --no-print-directory leakage-compare LEAKAGE_BASE=$(ECO_RESULTS)/6_final.def \
		LEAKAGE_DEF=$(CLOCK_ECO_RESULTS)/6_final.def LEAKAGE_DIR=$(CLOCK_DIR)/leakage LEAKAGE_INCREASE=$(CLOCK_LEAKAGE_INCREASE)

clock-own:
	$(call run_own,$(CLOCK_DIR),$(CLOCK_OWN))

# Release 1.0 from a clean build, both ECOs, then release 1.2's whole
# sign-off run beside the own checks; fails if any of them fails
signoff-clock:
	rm -rf build/synth build/flow build/scan build/power build/constraint_check build/eco build/clock build/eq \
		build/signoff/kaersutite_ha_clock
	$(MAKE) --no-print-directory synth place cts route finish eco leakage-eco clock-eco
	$(MAKE) --no-print-directory -k -j 2 signoff-clock-command clock-own

signoff-clock-command:
	signoff run $(CLOCK_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_CLOCK_ARGS)
