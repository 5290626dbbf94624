# Equivalence checking

EQCHECK_EXE ?= eqcheck
SYNTH_EXE ?= gatesyn
ROUTER_EXE ?= $(shell command -v laypnr)
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1800

PROJECT_DIR ?= $(CURDIR)
SYNTH_DIR ?= $(PROJECT_DIR)/build/synth
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
FLOW_RESULTS ?= $(PROJECT_DIR)/build/flow/results/asap7/kaersutite_ha/base

EQ_DIR := $(PROJECT_DIR)/build/eq
EQ_REFERENCE := $(EQ_DIR)/ref/ref.v
EQ_FLOW_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
EQ_PROVE = python3 $(PROJECT_DIR)/tools/eqcheck/prove.py --threads $(EQ_THREADS) \
	--synth-exe $(SYNTH_EXE) --eqcheck-exe $(EQCHECK_EXE)

# The reference has the RTL's own tracker size
eq_entries_guard = test -z "$(TRACKER_ENTRIES)" || { echo "eqcheck: FAIL, the reference takes the RTL's own TRACKER_ENTRIES, not $(TRACKER_ENTRIES)"; exit 1; }

# Pick the newest current layout and write its netlist, in a shell recipe
define eq_layout_netlist
layout_db=$$($(EQ_PROVE) pick-layout --results $(FLOW_RESULTS) --netlist $(EQ_FLOW_NETLIST)) || exit 1; \
stage=$$(basename $$layout_db .odb); \
layout_netlist=$(EQ_DIR)/layout_netlist/$$stage.v; \
mkdir -p $(EQ_DIR)/layout_netlist; \
echo "eqcheck: writing the netlist of $$layout_db"; \
LAYOUT_DB=$$layout_db LAYOUT_NETLIST=$$layout_netlist \
	$(ROUTER_EXE) -threads $(EQ_THREADS) -exit $(PROJECT_DIR)/tools/eqcheck/write_layout_netlist.tcl \
	> $(EQ_DIR)/layout_netlist/$$stage.log 2>&1 \
	|| { echo "eqcheck: FAIL, the router did not write $$layout_netlist"; exit 1; }
endef

.PHONY: eqcheck eqcheck-synth eqcheck-fault eqcheck-reference

# Reference of the RTL, with the scan outputs taken off
eqcheck-reference: $(EQ_REFERENCE)

$(EQ_REFERENCE): $(RTL_FILES) $(PROJECT_DIR)/tools/eqcheck/prove.py
	@$(eq_entries_guard)
	$(EQ_PROVE) reference --out $(EQ_DIR)/ref $(RTL_FILES)

# Synthesized netlist against the RTL
eqcheck-synth: $(EQ_REFERENCE) $(SYNTH_DIR)/kaersutite_ha.v
	@$(eq_entries_guard)
	$(EQ_PROVE) check --work $(EQ_DIR)/synth --label "synthesized netlist = RTL" \
		--reference $(EQ_DIR)/ref --candidate $(SYNTH_DIR)/kaersutite_ha.v --budget $(EQ_BUDGET_S)

# Newest layout against the RTL, through the netlist that the flow read
eqcheck: $(EQ_REFERENCE)
	@$(eq_entries_guard); \
	$(eq_layout_netlist); \
	fail() { echo "eqcheck: VERDICT $$stage layout = RTL: FAIL"; exit 1; }; \
	$(EQ_PROVE) check --work $(EQ_DIR)/flow_synth --label "flow input netlist = RTL" \
		--reference $(EQ_DIR)/ref --candidate $(EQ_FLOW_NETLIST) --budget $(EQ_BUDGET_S) || fail; \
	$(EQ_PROVE) check --work $(EQ_DIR)/layout --label "$$stage netlist = flow input netlist" \
		--golden $(EQ_FLOW_NETLIST) --candidate $$layout_netlist --budget $(EQ_BUDGET_S) || fail; \
	echo "eqcheck: VERDICT $$stage layout = RTL: PASS"

# One altered gate in each proof must be found
eqcheck-fault: $(EQ_REFERENCE) $(SYNTH_DIR)/kaersutite_ha.v
	@$(eq_entries_guard); \
	fail() { echo "eqcheck: VERDICT fault injection: FAIL"; exit 1; }; \
	$(EQ_PROVE) check --work $(EQ_DIR)/fault_synth --label "synthesized netlist with a fault" --fault \
		--reference $(EQ_DIR)/ref --candidate $(SYNTH_DIR)/kaersutite_ha.v --budget $(EQ_BUDGET_S) || fail; \
	$(eq_layout_netlist); \
	$(EQ_PROVE) check --work $(EQ_DIR)/fault_layout --label "$$stage netlist with a fault" --fault \
		--golden $(EQ_FLOW_NETLIST) --candidate $$layout_netlist --budget $(EQ_BUDGET_S) || fail; \
	echo "eqcheck: VERDICT fault injection: PASS, both proofs rejected their faulty copy"

# Tool-neutral names for the top Makefile and CI
.PHONY: equivalence equivalence-synth
equivalence: eqcheck
equivalence-synth: eqcheck-synth
