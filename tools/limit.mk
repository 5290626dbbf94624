# Stream limit ECO of release 1.3
#
# Included by the top Makefile after eco.mk. The patch, the start database
# and the output folder are inputs: LIMIT_PATCH, LIMIT_BASE_RESULTS and
# LIMIT_DIR. A later functional ECO runs the same targets with its own values
# of these and of the LIMIT_ settings below (tools/repair.mk).

LIMIT_PATCH ?= eco/limit.patch
LIMIT_PATCH_BEFORE ?=
LIMIT_ECO_CONFIG ?= eco/limit.mk
LIMIT_CONE_PREFIX ?= limit_eco_
LIMIT_HANDOFF ?= handoff/limit
LIMIT_RELEASE ?= 1.3
LIMIT_START_RELEASE ?= 1.2
LIMIT_DIR ?= build/limit
LIMIT_VARIANT ?= limit
LIMIT_BASE_RESULTS ?= $(FLOW_WORK)/results/asap7/kaersutite_ha/clock
LIMIT_SOURCE := $(LIMIT_DIR)/source
LIMIT_RESULTS := $(FLOW_WORK)/results/asap7/kaersutite_ha/$(LIMIT_VARIANT)
LIMIT_REPORTS := $(FLOW_WORK)/reports/asap7/kaersutite_ha/$(LIMIT_VARIANT)
LIMIT_NETLIST := $(PROJECT_DIR)/$(LIMIT_DIR)/synth/kaersutite_ha.v
LIMIT_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,\
	asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

LIMIT_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/$(LIMIT_ECO_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(ROUTER_EXE) \
	FLOW_VARIANT=$(LIMIT_VARIANT) \
	LIMIT_BASE_RESULTS=$(LIMIT_BASE_RESULTS) \
	LIMIT_CONES=$(PROJECT_DIR)/$(LIMIT_DIR)/cones.tsv \
	LIMIT_REPAIR_TCL=$(PROJECT_DIR)/tools/hooks/limit_repair.tcl

.PHONY: limit-source limit-synth limit-cones limit-cones-bad-input limit-slack-before limit-eco

# Copy the RTL, bench, model and design file, and apply the patch
limit-source:
	rm -rf $(LIMIT_SOURCE)
	mkdir -p $(LIMIT_SOURCE)
	cp -r rtl tb model sim design.json $(LIMIT_SOURCE)/
	for file in $(LIMIT_PATCH_BEFORE) $(LIMIT_PATCH); do \
		patch -p1 --no-backup-if-mismatch -d $(LIMIT_SOURCE) < $$file || exit 1; \
	done
	python3 scripts/relocate_design.py design.json $(LIMIT_SOURCE) > $(LIMIT_SOURCE)/design.json.relocated
	mv $(LIMIT_SOURCE)/design.json.relocated $(LIMIT_SOURCE)/design.json
	sed -E 's#^(-[yv] )?([a-z])#\1$(LIMIT_SOURCE)/\2#' $(LIMIT_SOURCE)/tb/files.f > $(LIMIT_SOURCE)/files.f

# Synthesize the patched RTL with the slice's script
limit-synth: limit-source
	mkdir -p $(LIMIT_DIR)/synth
	set -o pipefail; RTL_FILES="$(sort $(wildcard $(PROJECT_DIR)/$(LIMIT_SOURCE)/rtl/*.v))" TRACKER_ENTRIES= \
		$(SYNTH_EXE) tools/synth.tcl $(LIMIT_DIR)/synth 2>&1 | tee $(LIMIT_DIR)/synth/synth.log

# Find the changed endpoints and their cones
LIMIT_CONE_INPUTS ?= --old $(LIMIT_BASE_RESULTS)/1_2_yosys.v
LIMIT_CONE_IGNORE ?=

limit-cones:
	set -o pipefail; python3 scripts/eco_cones.py $(LIMIT_CONE_INPUTS) --new $(LIMIT_NETLIST) \
		$(foreach pattern,$(LIMIT_CONE_IGNORE),--ignore '$(pattern)') \
		$(addprefix --lib ,$(LIMIT_LIBS)) --prefix $(LIMIT_CONE_PREFIX) --out $(LIMIT_DIR)/cones.tsv \
		--report $(LIMIT_DIR)/cones_report.tsv 2>&1 | tee $(LIMIT_DIR)/cones.log

# The cone search must stop when nothing changed
limit-cones-bad-input:
	mkdir -p $(LIMIT_DIR)/bad_input
	@if python3 scripts/eco_cones.py --old $(SYNTH_DIR)/kaersutite_ha.v --new $(SYNTH_DIR)/kaersutite_ha.v \
		$(addprefix --lib ,$(LIMIT_LIBS)) --prefix limit_eco_ --out $(LIMIT_DIR)/bad_input/cones.tsv \
		--report $(LIMIT_DIR)/bad_input/report.tsv > $(LIMIT_DIR)/bad_input/cones.log 2>&1; then \
		echo "limit-cones-bad-input: FAIL, the search passed two equal netlists"; exit 1; \
	elif grep -q "no endpoint changed" $(LIMIT_DIR)/bad_input/cones.log; then \
		echo "limit-cones-bad-input: PASS, the search stopped on two equal netlists"; \
	else \
		echo "limit-cones-bad-input: FAIL, the search stopped for another reason"; tail -n 5 $(LIMIT_DIR)/bad_input/cones.log; exit 1; \
	fi

# Slack of the changed endpoints on the start database alone
limit-slack-before:
	mkdir -p $(LIMIT_DIR)/before
	$(LIMIT_FLOW_MAKE) FLOW_VARIANT=$(LIMIT_VARIANT)_before LIMIT_REPORT_ONLY=1 run \
		RUN_SCRIPT=$(PROJECT_DIR)/eco/limit_eco.tcl RUN_LOG_NAME_STEM=8_limit_before

# Bring the cones into a copy of the routed database, then its GDS
limit-eco:
	rm -rf $(LIMIT_RESULTS) $(LIMIT_REPORTS)
	mkdir -p $(LIMIT_RESULTS) $(LIMIT_REPORTS)
	cp $(LIMIT_NETLIST) $(LIMIT_RESULTS)/1_2_yosys.v
	cp $(LIMIT_BASE_RESULTS)/6_final.sdc $(LIMIT_BASE_RESULTS)/scan_map.tsv $(LIMIT_RESULTS)/
	$(LIMIT_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/limit_eco.tcl RUN_LOG_NAME_STEM=8_limit_eco
	$(LIMIT_FLOW_MAKE) do-gds

# Bench tests of the patch, beside the slice's
LIMIT_TESTS ?= limit_read limit_zero id_version
LIMIT_BENCH_DIR := $(PROJECT_DIR)/$(LIMIT_DIR)/bench

.PHONY: limit-bench limit-bench-old

# Run every test on the patched RTL with the patched bench, four at a time
limit-bench:
	mkdir -p $(LIMIT_BENCH_DIR)
	@status=0; \
	for test in $(TESTS) $(LIMIT_TESTS); do \
		( $(SIM_EXE) sim -f $(LIMIT_SOURCE)/files.f --top kaersutite_ha_tb --seed $(SIM_SEED) --threads 1 \
			+test=$$test +period_ns=0.952 > $(LIMIT_BENCH_DIR)/$$test.log 2>&1 ) & \
		while [ $$(jobs -r | wc -l) -ge 4 ]; do sleep 1; done; \
	done; wait; \
	for test in $(TESTS) $(LIMIT_TESTS); do \
		if tail -n 1 $(LIMIT_BENCH_DIR)/$$test.log | grep -q "^BENCH PASS"; then \
			echo "limit-bench: +test=$$test passed"; \
		else \
			echo "limit-bench: +test=$$test FAILED, see $(LIMIT_BENCH_DIR)/$$test.log"; status=1; \
		fi; \
	done; \
	exit $$status

# The patch's tests on release 1.2's RTL must fail: the hang as a time-out,
# the readback as 0 and the version as 1. The bench stops printing after 20
# errors unless told otherwise, and the readback comes later.
LIMIT_OLD := $(LIMIT_DIR)/old_rtl
limit-bench-old: limit-source
	rm -rf $(LIMIT_OLD) $(LIMIT_BENCH_DIR)/old
	mkdir -p $(LIMIT_BENCH_DIR)/old
	cp -r $(LIMIT_SOURCE) $(LIMIT_OLD)
	rm -rf $(LIMIT_OLD)/rtl
	cp -r rtl $(LIMIT_OLD)/rtl
	@cd $(LIMIT_OLD) && status=0; \
	for pair in "limit_zero:time-out: interleaved traffic stopped" \
			"limit_read:reads 00000000 after a write of 00000000" \
			"id_version:ID version 1 after bring-up"; do \
		test=$${pair%%:*}; expected=$${pair#*:}; log=$(LIMIT_BENCH_DIR)/old/$$test.log; \
		$(SIM_EXE) sim -f tb/files.f --top kaersutite_ha_tb --seed $(SIM_SEED) --threads 1 \
			+test=$$test +period_ns=0.952 +error_limit=1000 > $$log 2>&1; \
		if tail -n 1 $$log | grep -q "^BENCH PASS"; then \
			echo "limit-bench-old: +test=$$test PASSED on release 1.2's RTL, so it does not see the change"; status=1; \
		elif grep -q "$$expected" $$log; then \
			echo "limit-bench-old: +test=$$test failed as expected: $$(grep -m 1 "$$expected" $$log)"; \
		else \
			echo "limit-bench-old: +test=$$test failed without '$$expected', see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

# Equivalence of the ECO layout with the patched RTL, and its bad input
#
# The patched synthesis is proved against the patched RTL, and the ECO
# layout against the patched synthesis. The same layout proved against
# release 1.2's synthesis, which is proved against release 1.2's RTL, must
# fail and name endpoints that the cone search found changed. Its registers
# are paired by name, because with registers matched by behaviour the
# checker named only ports that differ under a guessed pairing. Paired, it
# named 32 of the 34 changed endpoints, and in one run also two completion
# registers that the change does not reach, so points outside the change are
# listed but do not fail the target. A later ECO that adds registers which
# the checker cannot pair (tools/repair.mk) sets LIMIT_EQ_OLD_PAIRING to
# --settled, where the checker pairs registers by behaviour.
LIMIT_EQ_OLD_PAIRING ?= --paired
LIMIT_EQ_DIR := $(PROJECT_DIR)/$(LIMIT_DIR)/eq
LIMIT_LAYOUT_NETLIST := $(LIMIT_EQ_DIR)/layout_netlist/$(LIMIT_VARIANT).v

.PHONY: limit-equivalence limit-equivalence-old limit-layout-netlist

limit-layout-netlist:
	mkdir -p $(LIMIT_EQ_DIR)/layout_netlist
	LAYOUT_DB=$(LIMIT_RESULTS)/6_final.odb LAYOUT_NETLIST=$(LIMIT_LAYOUT_NETLIST) \
		$(ROUTER_EXE) -threads $(EQ_THREADS) -exit $(PROJECT_DIR)/tools/eqcheck/write_layout_netlist.tcl \
		> $(LIMIT_EQ_DIR)/layout_netlist/$(LIMIT_VARIANT).log 2>&1

limit-equivalence: limit-layout-netlist
	$(EQ_PROVE) reference --out $(LIMIT_EQ_DIR)/ref $(sort $(wildcard $(PROJECT_DIR)/$(LIMIT_SOURCE)/rtl/*.v))
	$(EQ_PROVE) check --work $(LIMIT_EQ_DIR)/synth --label "patched synthesis = patched RTL" \
		--reference $(LIMIT_EQ_DIR)/ref --candidate $(LIMIT_NETLIST) --budget $(EQ_BUDGET_S)
	$(EQ_PROVE) check --work $(LIMIT_EQ_DIR)/layout --label "release $(LIMIT_RELEASE) layout = patched synthesis" \
		--golden $(LIMIT_NETLIST) --candidate $(LIMIT_LAYOUT_NETLIST) --budget $(EQ_BUDGET_S)
	@echo "eqcheck: VERDICT release $(LIMIT_RELEASE) layout = patched RTL: PASS"

limit-equivalence-old: limit-layout-netlist
	$(EQ_PROVE) check --work $(LIMIT_EQ_DIR)/layout_old --label "release $(LIMIT_RELEASE) layout = release $(LIMIT_START_RELEASE) synthesis" \
		--golden $(LIMIT_BASE_RESULTS)/1_2_yosys.v --candidate $(LIMIT_LAYOUT_NETLIST) --budget $(EQ_BUDGET_S) \
		--changed $(LIMIT_DIR)/cones_report.tsv $(LIMIT_EQ_OLD_PAIRING)

# The project's own checks, each on the ECO's layout
#
# The leakage check holds release 1.3 to at most 1% above release 1.2 at TT.
LIMIT_CONFIG ?= signoff/kaersutite_ha_limit.toml
LIMIT_CHECK_DIR := $(PROJECT_DIR)/$(LIMIT_DIR)/checks
LIMIT_OWN ?= limit-check-slvt limit-check-groups limit-check-hold limit-check-route limit-constraint-check \
	limit-clock-check limit-exception-check limit-shift-sim limit-xcheck limit-stagger-report limit-stagger-map \
	limit-signoff-ir limit-bench limit-bench-old limit-netlist-bench limit-equivalence limit-equivalence-old limit-reset-random \
	limit-leakage
LIMIT_OVERRIDES := SYNTH_NETLIST=$(LIMIT_NETLIST) PLACED_DEF=$(LIMIT_RESULTS)/6_final.def \
	FINAL_DEF=$(LIMIT_RESULTS)/6_final.def FLOW_RESULTS=$(LIMIT_RESULTS) SCAN_RESULTS=$(LIMIT_RESULTS) \
	POWER_RESULTS=$(LIMIT_RESULTS) TIMING_CHECK_DB=$(LIMIT_RESULTS)/6_final.odb \
	CHECK_DIR=$(LIMIT_CHECK_DIR)/constraint_check TIMING_CHECK_DIR=$(LIMIT_CHECK_DIR)/timing_check \
	SHIFT_SUMMARY=$(LIMIT_HANDOFF)/ir_shift.txt FUNCTIONAL_SUMMARY=$(LIMIT_HANDOFF)/ir_functional.txt \
	STAGGER_MAP_OUT=$(LIMIT_HANDOFF)/stagger_group_map.tsv BENCH_LIST=$(LIMIT_SOURCE)/files.f \
	BENCH_FILES="$(addprefix $(LIMIT_SOURCE)/,model/ha_reference.sv tb/ahb_master.sv tb/tap_driver.sv tb/kaersutite_ha_tb.sv)"

.PHONY: limit-own limit-check-route limit-reset-random limit-leakage signoff-limit signoff-limit-command \
	release-1.3-layout

limit-check-slvt limit-check-groups limit-check-hold limit-constraint-check limit-clock-check \
limit-exception-check limit-shift-sim limit-xcheck limit-stagger-report limit-stagger-map limit-signoff-ir:
	mkdir -p $(LIMIT_HANDOFF)
	$(MAKE) --no-print-directory $(patsubst limit-%,%,$@) $(LIMIT_OVERRIDES)

limit-check-route:
	python3 scripts/check_route.py --drc $(LIMIT_REPORTS)/8_6_drc.rpt --slack $(LIMIT_REPORTS)/8_eco_slack.txt

limit-reset-random:
	$(MAKE) --no-print-directory reset-random BENCH_LIST=$(LIMIT_SOURCE)/files.f \
		RESET_RANDOM_DIR=$(LIMIT_DIR)/reset_random

LIMIT_LEAKAGE_BASE ?= $(LIMIT_BASE_RESULTS)/6_final.def

limit-leakage:
	mkdir -p $(LIMIT_CHECK_DIR)/leakage
	$(MAKE) --no-print-directory leakage-compare LEAKAGE_BASE=$(LIMIT_LEAKAGE_BASE) \
		LEAKAGE_DEF=$(LIMIT_RESULTS)/6_final.def LEAKAGE_DIR=$(LIMIT_CHECK_DIR)/leakage LEAKAGE_INCREASE=1

limit-own:
	$(call run_own,$(LIMIT_CHECK_DIR),$(LIMIT_OWN))

# Release 1.2's layout, then the patch and the ECO
release-1.3-layout:
	$(MAKE) --no-print-directory limit-synth
	$(MAKE) --no-print-directory limit-cones limit-eco

# Release 1.0 from a clean build, release 1.2's ECOs, the stream limit ECO,
# then release 1.3's whole sign-off run beside the own checks; fails if any
# of them fails
signoff-limit:
	rm -rf build/synth build/flow build/scan build/power build/constraint_check build/eco build/clock build/eq \
		$(LIMIT_DIR) build/signoff/kaersutite_ha_limit
	$(MAKE) --no-print-directory release-1.0-layout
	$(MAKE) --no-print-directory release-1.2-layout
	$(MAKE) --no-print-directory release-1.3-layout
	$(MAKE) --no-print-directory -k -j 2 signoff-limit-command limit-own

signoff-limit-command:
	signoff run $(LIMIT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_LIMIT_ARGS)

# The bench and the patch's tests on the ECO's final netlist, without delays
#
# Each run takes the final netlist that the power targets write, the kit's
# cell models and the patched bench, four runs at a time.
LIMIT_NETLIST_BENCH_DIR := $(PROJECT_DIR)/$(LIMIT_DIR)/netlist_bench
LIMIT_NETLIST_TESTS ?= $(TESTS) $(LIMIT_TESTS)

.PHONY: limit-netlist-bench

limit-netlist-bench:
	$(MAKE) --no-print-directory $(POWER_DIR)/6_final/kaersutite_ha.v $(POWER_CELLS) POWER_DB=$(LIMIT_RESULTS)/6_final.odb
	mkdir -p $(LIMIT_NETLIST_BENCH_DIR)
	@status=0; \
	for test in $(LIMIT_NETLIST_TESTS); do \
		( $(SIM_EXE) sim --threads 1 -nospecify --seed $(SIM_SEED) $(POWER_MODELS) $(POWER_CELL_ARGS) \
			$(POWER_DIR)/6_final/kaersutite_ha.v $(addprefix $(LIMIT_SOURCE)/,model/ha_reference.sv tb/ahb_master.sv \
			tb/tap_driver.sv tb/kaersutite_ha_tb.sv) --top kaersutite_ha_tb +test=$$test +period_ns=0.952 \
			> $(LIMIT_NETLIST_BENCH_DIR)/$$test.log 2>&1 ) & \
		while [ $$(jobs -r | wc -l) -ge 4 ]; do sleep 2; done; \
	done; wait; \
	for test in $(LIMIT_NETLIST_TESTS); do \
		if tail -n 1 $(LIMIT_NETLIST_BENCH_DIR)/$$test.log | grep -q "^BENCH PASS"; then \
			echo "limit-netlist-bench: +test=$$test passed on the final netlist"; \
		else \
			echo "limit-netlist-bench: +test=$$test FAILED, see $(LIMIT_NETLIST_BENCH_DIR)/$$test.log"; status=1; \
		fi; \
	done; \
	exit $$status
