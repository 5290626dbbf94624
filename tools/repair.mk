# Completion queue and configuration transfer ECO of release 1.4
#
# Included by the top Makefile after limit.mk. Release 1.4 runs release 1.3's
# functional ECO targets with its own patches, start database, cone search,
# tests and sign-off configuration: each repair-NAME target is limit-NAME
# with the settings below.

REPAIR_DIR := build/repair
REPAIR_VARIANT := repair
REPAIR_RESULTS := $(FLOW_WORK)/results/asap7/kaersutite_ha/$(REPAIR_VARIANT)
REPAIR_REPORTS := $(FLOW_WORK)/reports/asap7/kaersutite_ha/$(REPAIR_VARIANT)
REPAIR_FUNCTIONAL_VARIANT := repair_functional
REPAIR_FUNCTIONAL := $(FLOW_WORK)/results/asap7/kaersutite_ha/$(REPAIR_FUNCTIONAL_VARIANT)
REPAIR_START := $(FLOW_WORK)/results/asap7/kaersutite_ha/limit
REPAIR_CONFIG := signoff/kaersutite_ha_repair.toml
REPAIR_TESTS := cpl_stall cpl_turns cpl_held_run reset_hold
REPAIR_OWN := repair-full-scan-before limit-check-slvt limit-check-groups limit-check-hold limit-check-route limit-constraint-check \
	limit-clock-check limit-exception-check limit-shift-sim limit-xcheck limit-stagger-report limit-stagger-map \
	limit-signoff-ir limit-bench repair-bench-old repair-bench-224 limit-netlist-bench limit-equivalence \
	limit-equivalence-old limit-reset-random limit-leakage

# The proof against release 1.3's synthesis pairs registers by behaviour:
# paired by name, the checker gave no answer on the layout of 1b23a4d, whose
# eight new queue registers have no partner (unmatched registers), while by
# behaviour it named 38 of the 41 changed endpoints and the queue's slots.
#
# The completion queue's cone is built by eco/repair_queue.py, so that its
# cells sit beside the registers they read and load no critical net of the
# layout with a long wire; the cone search builds the rest and checks both
# against the new netlist. Only the scan pins and registers and the scan
# outputs differ between the layout and a synthesis without scan.
REPAIR_QUEUE_CONES := $(REPAIR_DIR)/queue_cones.tsv
REPAIR_CONE_IGNORE := */SE */SI scan_out* scan_head_* scan_tail_*
LIMIT_NETLIST_REPAIR := $(PROJECT_DIR)/$(REPAIR_DIR)/synth/kaersutite_ha.v
REPAIR_OVERRIDES := LIMIT_PATCH_BEFORE="eco/limit.patch eco/repair_tests.patch" LIMIT_PATCH=eco/repair.patch \
	LIMIT_DIR=$(REPAIR_DIR) LIMIT_VARIANT=$(REPAIR_VARIANT) LIMIT_BASE_RESULTS=$(REPAIR_START) \
	LIMIT_ECO_CONFIG=eco/repair.mk LIMIT_CONE_PREFIX=repair_eco_ LIMIT_HANDOFF=handoff/repair \
	LIMIT_RELEASE=1.4 LIMIT_START_RELEASE=1.3 \
	LIMIT_CONE_INPUTS="--start $(REPAIR_START)/6_final.v --leave 'u_completion.*' --merge $(REPAIR_QUEUE_CONES)" \
	LIMIT_CONE_IGNORE="$(REPAIR_CONE_IGNORE)" LIMIT_TESTS="$(REPAIR_TESTS)" LIMIT_CONFIG=$(REPAIR_CONFIG) \
	LIMIT_LEAKAGE_BASE=$(FLOW_WORK)/results/asap7/kaersutite_ha/clock/6_final.def LIMIT_OWN="$(REPAIR_OWN)" \
	LIMIT_EQ_OLD_PAIRING=--settled

REPAIR_TARGETS := source synth cones slack-before bench netlist-bench layout-netlist equivalence \
	equivalence-old leakage own reset-random $(patsubst limit-%,%,$(filter limit-check-% \
	limit-constraint-check limit-clock-check limit-exception-check limit-shift-sim limit-xcheck \
	limit-stagger-report limit-stagger-map limit-signoff-ir,$(REPAIR_OWN)))

.PHONY: $(addprefix repair-,$(REPAIR_TARGETS)) repair-eco repair-scan-plan repair-scan-eco repair-full-scan-before repair-queue-cones repair-cones-bad-input repair-bench-old repair-bench-224 release-1.4-layout \
	signoff-repair signoff-repair-command

$(addprefix repair-,$(REPAIR_TARGETS)):
	$(MAKE) --no-print-directory $(patsubst repair-%,limit-%,$@) $(REPAIR_OVERRIDES)

# The functional ECO writes a variant of its own, which the scan ECO starts
# from; the checks and sign-off read the scan ECO's result
repair-eco:
	$(MAKE) --no-print-directory limit-eco $(REPAIR_OVERRIDES) LIMIT_VARIANT=$(REPAIR_FUNCTIONAL_VARIANT)

# Scan ECO: every flop of the functional ECO that no chain holds becomes a
# scan flop and joins a chain of its group, in the laypnr sessions of
# eco/scan_eco.tcl, with the plan and the new stitch map from
# scripts/scan_eco_plan.py
REPAIR_SCAN_PLAN := $(REPAIR_DIR)/scan_plan.tsv

# Sessions of the scan ECO, as step:constraints. Hold is repaired first with
# the flow's constraints, as the flow does for every chain, then in shift.
REPAIR_SCAN_RUNS := stitch:flow hold:flow hold:constraints/kaersutite_ha_shift.sdc finish:flow
REPAIR_SCAN_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/eco/repair_scan.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(ROUTER_EXE) \
	FLOW_VARIANT=$(REPAIR_VARIANT) \
	SCAN_ECO_BASE=$(REPAIR_FUNCTIONAL) \
	SCAN_ECO_PLAN=$(PROJECT_DIR)/$(REPAIR_SCAN_PLAN) \
	SCAN_HOLD_REPAIR_TCL=$(PROJECT_DIR)/tools/hooks/scan_hold_repair.tcl

repair-scan-plan:
	mkdir -p $(REPAIR_DIR) $(REPAIR_RESULTS)
	set -o pipefail; python3 scripts/scan_eco_plan.py $(REPAIR_FUNCTIONAL)/6_final.def \
		--flow-map $(REPAIR_FUNCTIONAL)/scan_map.tsv --plan $(REPAIR_SCAN_PLAN) \
		--map $(REPAIR_RESULTS)/scan_map.tsv 2>&1 | tee $(REPAIR_DIR)/scan_plan.log

repair-scan-eco:
	rm -rf $(REPAIR_RESULTS) $(REPAIR_REPORTS) $(FLOW_WORK)/logs/asap7/kaersutite_ha/$(REPAIR_VARIANT)
	mkdir -p $(REPAIR_RESULTS) $(REPAIR_REPORTS)
	cp $(REPAIR_FUNCTIONAL)/1_2_yosys.v $(REPAIR_FUNCTIONAL)/6_final.sdc $(REPAIR_RESULTS)/
	$(MAKE) --no-print-directory repair-scan-plan
	for run in $(REPAIR_SCAN_RUNS); do \
		step=$${run%%:*}; sdc=$${run#*:}; \
		$(REPAIR_SCAN_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/eco/scan_eco.tcl \
			RUN_LOG_NAME_STEM=9_scan_$${step}_$$(basename $$sdc .sdc) SCAN_ECO_STEP=$$step SCAN_ECO_SDC=$$sdc || exit 1; \
	done
	$(REPAIR_SCAN_FLOW_MAKE) do-gds

# The full-scan check of the group map's script must fail on the functional
# ECO's layout, on exactly the registers that the functional ECO adds
REPAIR_UNSCANNED := u_completion.commit_first u_completion.commit_second u_completion.last_ready \
	$(foreach bit,0 1 2 3 4,u_completion.last_stream[$(bit)]) u_csr.drain_wait[0] u_csr.drain_wait[1]
REPAIR_BEFORE_DIR := $(REPAIR_DIR)/full_scan_before

repair-full-scan-before:
	mkdir -p $(REPAIR_BEFORE_DIR)
	@python3 scripts/scan_map.py $(REPAIR_FUNCTIONAL)/6_final.def --flow-map $(REPAIR_FUNCTIONAL)/scan_map.tsv \
		--run "functional ECO" --output $(REPAIR_BEFORE_DIR)/stagger_group_map.tsv > $(REPAIR_BEFORE_DIR)/scan_map.log 2>&1; \
	status=$$?; \
	found=$$(sed -n 's/^    not scanned: \([^$$ ]*\).*/\1/p' $(REPAIR_BEFORE_DIR)/scan_map.log | sort | tr '\n' ' '); \
	expected=$$(printf '%s\n' $(REPAIR_UNSCANNED) | sort | tr '\n' ' '); \
	if [ $$status -eq 0 ]; then \
		echo "repair-full-scan-before: FAIL, the check passed the functional ECO's layout"; exit 1; \
	elif [ "$$found" != "$$expected" ]; then \
		echo "repair-full-scan-before: FAIL, the check named: $$found"; tail -n 5 $(REPAIR_BEFORE_DIR)/scan_map.log; exit 1; \
	else \
		echo "repair-full-scan-before: PASS, the check failed on the functional ECO's layout, on $$found"; \
	fi

# The new tests on release 1.3's RTL with only the patch's bench, model and
# check must fail: the completion as late, at both tracker sizes, and the
# reset as data that changed under a load. Each entry is test, defines and
# the expected message, with _ for a space.
REPAIR_OLD := $(REPAIR_DIR)/old_source
REPAIR_BENCH_DIR := $(PROJECT_DIR)/$(REPAIR_DIR)/bench
REPAIR_OLD_EXPECTED := cpl_stall::cycles_after_its_run_was_ready,_bound_8 \
	cpl_stall:+define+TB_TRACKER_ENTRIES=224:cycles_after_its_run_was_ready,_bound_8 \
	cpl_turns::cycles_after_its_run_was_ready,_bound_8 \
	cpl_turns:+define+TB_TRACKER_ENTRIES=224:cycles_after_its_run_was_ready,_bound_8 \
	reset_hold::held_data_changed_while_the_clk_side_owed_a_load

repair-bench-old:
	rm -rf $(REPAIR_OLD) $(REPAIR_BENCH_DIR)/old
	mkdir -p $(REPAIR_OLD) $(REPAIR_BENCH_DIR)/old
	cp -r rtl tb model sim $(REPAIR_OLD)/
	for file in eco/limit.patch eco/repair_tests.patch; do \
		patch -p1 --no-backup-if-mismatch -d $(REPAIR_OLD) < $$file || exit 1; \
	done
	@cd $(REPAIR_OLD) && status=0; \
	for entry in $(REPAIR_OLD_EXPECTED); do \
		test=$${entry%%:*}; rest=$${entry#*:}; defines=$${rest%%:*}; expected=$${rest#*:}; \
		expected=$$(echo "$$expected" | tr _ ' '); log=$(REPAIR_BENCH_DIR)/old/$$test$${defines##*=}.log; \
		$(SIM_EXE) sim -f tb/files.f --top kaersutite_ha_tb --seed $(SIM_SEED) --threads 1 $$defines \
			+test=$$test +period_ns=0.952 +error_limit=1000 > $$log 2>&1; \
		if [ $$? -eq 0 ] && tail -n 1 $$log | grep -q "^BENCH PASS"; then \
			echo "repair-bench-old: +test=$$test $$defines PASSED on release 1.3's RTL, so it does not see the fault"; status=1; \
		elif grep -q "$$expected" $$log; then \
			echo "repair-bench-old: +test=$$test $$defines failed as expected: $$(grep -m 1 "$$expected" $$log)"; \
		else \
			echo "repair-bench-old: +test=$$test $$defines failed without '$$expected', see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

# The completion queue's cone on the start layout's nets
repair-queue-cones:
	set -o pipefail; python3 eco/repair_queue.py --start $(REPAIR_START)/6_final.v --def $(REPAIR_START)/6_final.def \
		--new $(LIMIT_NETLIST_REPAIR) $(addprefix --lib ,$(LIMIT_LIBS)) \
		--out $(REPAIR_QUEUE_CONES) 2>&1 | tee $(REPAIR_DIR)/queue_cones.log

# The queue's test and the runs that hold it at 224 tracker entries, on the
# patched RTL
REPAIR_224_TESTS := cpl_stall backpressure

repair-bench-224: repair-source
	mkdir -p $(REPAIR_BENCH_DIR)/224
	@status=0; \
	for test in $(REPAIR_224_TESTS); do \
		log=$(REPAIR_BENCH_DIR)/224/$$test.log; \
		$(SIM_EXE) sim -f $(REPAIR_DIR)/source/files.f --top kaersutite_ha_tb --seed $(SIM_SEED) --threads 1 \
			+define+TB_TRACKER_ENTRIES=224 +test=$$test +period_ns=0.952 > $$log 2>&1; \
		if [ $$? -eq 0 ] && tail -n 1 $$log | grep -q "^BENCH PASS" && grep -q "224 tracker entries" $$log; then \
			echo "repair-bench-224: +test=$$test passed at 224 tracker entries"; \
		else \
			echo "repair-bench-224: +test=$$test FAILED at 224 tracker entries, see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

# Release 1.3's layout, then the patches and the ECO
release-1.4-layout:
	$(MAKE) --no-print-directory repair-synth
	$(MAKE) --no-print-directory repair-queue-cones repair-cones repair-eco
	$(MAKE) --no-print-directory repair-scan-eco

# Release 1.0 from a clean build, the ECOs of releases 1.2 and 1.3, this
# release's functional and scan ECOs, then release 1.4's whole sign-off run
# and after it the own checks; fails if any of them fails. The two run one
# after the other, since side by side with a CI run they took the machine's
# whole memory.
signoff-repair:
	rm -rf build/synth build/flow build/scan build/power build/constraint_check build/eco build/clock build/eq \
		build/limit $(REPAIR_DIR) build/signoff/kaersutite_ha_repair
	$(MAKE) --no-print-directory release-1.0-layout
	$(MAKE) --no-print-directory release-1.2-layout
	$(MAKE) --no-print-directory release-1.3-layout
	$(MAKE) --no-print-directory release-1.4-layout
	status=0; \
	$(MAKE) --no-print-directory signoff-repair-command || status=1; \
	$(MAKE) --no-print-directory repair-own || status=1; \
	exit $$status

signoff-repair-command:
	signoff run $(REPAIR_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_REPAIR_ARGS)

# The check of the cone search must fail when the hand-built cones miss a
# load: one moved load of the queue's push is left out of a copy
repair-cones-bad-input:
	mkdir -p $(REPAIR_DIR)/bad_input
	awk -F'\t' '$$1 == "endpoint" && !dropped { dropped = 1; next } { print }' $(REPAIR_QUEUE_CONES) \
		> $(REPAIR_DIR)/bad_input/queue_cones.tsv
	@if python3 scripts/eco_cones.py --start $(REPAIR_START)/6_final.v --leave 'u_completion.*' \
		--merge $(REPAIR_DIR)/bad_input/queue_cones.tsv --new $(LIMIT_NETLIST_REPAIR) \
		$(foreach pattern,$(REPAIR_CONE_IGNORE),--ignore '$(pattern)') $(addprefix --lib ,$(LIMIT_LIBS)) \
		--prefix repair_eco_ --out $(REPAIR_DIR)/bad_input/cones.tsv --report $(REPAIR_DIR)/bad_input/report.tsv \
		> $(REPAIR_DIR)/bad_input/cones.log 2>&1; then \
		echo "repair-cones-bad-input: FAIL, the check passed cones that miss a load"; exit 1; \
	elif grep -q "endpoints still differ" $(REPAIR_DIR)/bad_input/cones.log; then \
		echo "repair-cones-bad-input: PASS, $$(grep -m 1 'endpoints still differ' $(REPAIR_DIR)/bad_input/cones.log)"; \
	else \
		echo "repair-cones-bad-input: FAIL, the search stopped for another reason"; tail -n 5 $(REPAIR_DIR)/bad_input/cones.log; exit 1; \
	fi
