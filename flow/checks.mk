# Floorplan, threshold, stagger and hold cell checks
#
# Included by the top Makefile, which runs from the project root. Targets:
# check-floorplan, check-slvt, check-groups, check-hold, check-route,
# check-bad-inputs.

PLACED_DEF ?= build/flow/results/asap7/kaersutite_ha/base/3_place.def
SYNTH_NETLIST ?= build/synth/kaersutite_ha.v
FINAL_DEF ?= build/flow/results/asap7/kaersutite_ha/base/6_final.def
FINAL_REPORTS ?= build/flow/reports/asap7/kaersutite_ha/base

.PHONY: check-floorplan check-slvt check-groups check-hold check-route check-bad-inputs

check-floorplan:
	python3 scripts/check_floorplan.py $(PLACED_DEF) --config flow/config.mk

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
