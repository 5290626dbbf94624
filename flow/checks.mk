# Floorplan, threshold, stagger and hold cell checks
#
# Included by the top Makefile, which runs from the project root. Targets:
# check-floorplan, check-slvt, check-groups, check-hold, check-route,
# check-bad-inputs, leakage-report, leakage-compare, leakage-report-bad-input.

PLACED_DEF ?= build/flow/results/asap7/kaersutite_ha/base/3_place.def
SYNTH_NETLIST ?= build/synth/kaersutite_ha.v
FINAL_DEF ?= build/flow/results/asap7/kaersutite_ha/base/6_final.def
FINAL_REPORTS ?= build/flow/reports/asap7/kaersutite_ha/base

.PHONY: check-floorplan check-slvt check-groups check-hold check-route check-bad-inputs \
	leakage-report leakage-compare leakage-report-bad-input

check-floorplan:
	python3 scripts/check_floorplan.py $(PLACED_DEF) --config $(FLOW_CONFIG)

check-slvt:
	python3 scripts/slvt_share.py $(SYNTH_NETLIST)
	python3 scripts/slvt_share.py $(PLACED_DEF)

check-groups:
	python3 scripts/group_balance.py $(PLACED_DEF)

check-hold:
	python3 scripts/hold_share.py $(FINAL_DEF)

# Router DRC and slack after the ECO, unless the pending list names them
check-route:
	python3 scripts/check_route.py --drc $(FINAL_REPORTS)/5_route_drc.rpt --slack $(FINAL_REPORTS)/7_eco_slack.txt

# Each check must fail on its bad input in tests/cases
check-bad-inputs:
	@for run in "scripts/check_floorplan.py tests/cases/floorplan_bad.def --config flow/config.mk" \
	            "scripts/slvt_share.py tests/cases/slvt_heavy.v" \
	            "scripts/group_balance.py tests/cases/group_unbalanced.v" \
	            "scripts/hold_share.py tests/cases/hold_heavy.v" \
	            "scripts/check_route.py --drc tests/cases/route_drc_short.rpt --slack tests/cases/route_slack_clean.txt --pending tests/cases/pending_empty" \
	            "scripts/check_route.py --drc tests/cases/route_drc_clean.rpt --slack tests/cases/route_slack_negative.txt --pending tests/cases/pending_empty"; do \
		echo "Expecting a failure: $$run"; \
		if python3 $$run; then echo "ERROR: passed on a bad input"; exit 1; fi; \
	done
	@echo "Every check failed on its bad input"

# Standard cell leakage from the Liberty at TT and SS
#
# LEAKAGE_POWER may name the sign-off per-instance power table of the same
# layout, to set the Liberty figures against it. For leakage-compare, set
# LEAKAGE_BASE to the layout before the change and LEAKAGE_DEF to the one after.
LEAKAGE_DEF ?= $(FLOW_RESULTS)/6_final.def
LEAKAGE_DIR ?= build/leakage
LEAKAGE_POWER ?=
LEAKAGE_BASE ?=
LEAKAGE_REDUCTION ?=
LEAKAGE_INCREASE ?=

leakage-report:
	mkdir -p $(LEAKAGE_DIR)
	set -o pipefail; python3 scripts/leakage_report.py $(LEAKAGE_DEF) --out $(LEAKAGE_DIR) \
		--instances $(LEAKAGE_DIR)/instances.tsv $(if $(LEAKAGE_POWER),--power $(LEAKAGE_POWER)) \
		| tee $(LEAKAGE_DIR)/report.txt

leakage-compare:
	@test -n "$(LEAKAGE_BASE)" || { echo "ERROR: set LEAKAGE_BASE to the DEF before the change"; exit 1; }
	mkdir -p $(LEAKAGE_DIR)/compare
	set -o pipefail; python3 scripts/leakage_report.py $(LEAKAGE_BASE) --compare $(LEAKAGE_DEF) \
		--out $(LEAKAGE_DIR)/compare $(if $(LEAKAGE_REDUCTION),--reduction $(LEAKAGE_REDUCTION)) \
		$(if $(LEAKAGE_INCREASE),--increase $(LEAKAGE_INCREASE)) \
		| tee $(LEAKAGE_DIR)/compare/report.txt

# The report must stop on each bad input, with the message for that input
leakage-report-bad-input:
	@for run in "tests/cases/leakage_unknown_master.def|have no Liberty cell" \
	            "tests/cases/leakage_no_components.def|no COMPONENTS section" \
	            "tests/cases/leakage_unknown_master.def --sram-lib tests/cases/leakage_broken.lib|unbalanced braces" \
	            "tests/cases/leakage_small.def --compare tests/cases/leakage_small.def --reduction 30|leakage reduction under"; do \
		arguments=$${run%%|*}; message=$${run#*|}; \
		echo "Expecting a failure: $$arguments"; \
		if output=$$(python3 scripts/leakage_report.py $$arguments 2>&1); then \
			echo "$$output"; echo "ERROR: passed on a bad input"; exit 1; \
		fi; \
		echo "$$output" | tail -n 1; \
		if ! echo "$$output" | grep -q "$$message"; then \
			echo "ERROR: failed without the message \"$$message\""; exit 1; \
		fi; \
	done
	@echo "The leakage report failed on every bad input"

# Pins and timing arcs of two releases' integration views
VIEWS_BEFORE ?= build/handoff/1.3
VIEWS_AFTER ?= build/handoff/1.4
views-compare:
	python3 scripts/compare_views.py $(VIEWS_BEFORE) $(VIEWS_AFTER)

# The comparison must fail on a copy with one pin's direction and one arc's
# sense changed
views-compare-bad-input:
	rm -rf build/views_bad
	mkdir -p build/views_bad
	sed -e '0,/DIRECTION INPUT/s//DIRECTION OUTPUT/' $(VIEWS_BEFORE)/kaersutite_ha.lef > build/views_bad/kaersutite_ha.lef
	for corner in ss ff; do \
		sed -e '0,/negative_unate/s//positive_unate/' $(VIEWS_BEFORE)/kaersutite_ha_func_$$corner.lib \
			> build/views_bad/kaersutite_ha_func_$$corner.lib; \
	done
	@if python3 scripts/compare_views.py $(VIEWS_BEFORE) build/views_bad > build/views_bad/compare.log; then \
		echo "views-compare-bad-input: FAIL, the comparison passed a changed copy"; exit 1; \
	elif grep -q "LEF pins: .* 1 differ" build/views_bad/compare.log && grep -Eq "ss arcs: .* [1-9][0-9]* differ" build/views_bad/compare.log; then \
		echo "views-compare-bad-input: PASS, the comparison found the changed pin and arc"; \
	else \
		echo "views-compare-bad-input: FAIL, the comparison failed for another reason"; cat build/views_bad/compare.log; exit 1; \
	fi
