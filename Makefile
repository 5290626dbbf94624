# Kaersutite-HA build

SHELL := /bin/bash
TESTS := workload latency ordering acks full backpressure ecc ahb tap reset_mid reset_min reset_cross
CONFIG := signoff/kaersutite_ha.toml

.PHONY: all model bench lint ci signoff signoff-command signoff-own signoff-ir signoff-quick signoff-early handoff

all: bench

include tools/sim.mk
include tools/flow.mk
include tools/equivalence.mk
include tools/scan.mk
include tools/power.mk
include tools/handoff.mk
include flow/checks.mk
include tools/timing_checks.mk
include tools/eco.mk
include tools/compact.mk
include tools/limit.mk
include tools/repair.mk

# Ordering models, outside CI
model:
	$(MAKE) -C model/murphi all

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module kaersutite_ha rtl/*.v sim/models/*.v

# Project checks of the sign-off command: lock, design and bench
signoff-quick:
	signoff run $(CONFIG) --only lock,design,bench

# Constraints and taps on the placed design
signoff-early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.def

# Sign-off from a clean build
#
# The layout is rebuilt from synthesis to the routed ECO and the GDS. The
# project's own checks of that layout and the command's whole run then go
# side by side, and the target fails if any of them fails.
SIGNOFF_CORES ?= 8
SIGNOFF_OWN := check-floorplan check-slvt check-groups check-hold check-route constraint-check \
	clock-check exception-check shift-sim xcheck stagger-report stagger-map signoff-ir reset-random

signoff:
	rm -rf build/synth build/flow build/scan build/power build/constraint_check build/signoff/kaersutite_ha
	$(MAKE) --no-print-directory synth place cts route finish eco
	$(MAKE) --no-print-directory -k -j 3 signoff-command signoff-own

signoff-command:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

signoff-own:
	@status=0; \
	for target in $(SIGNOFF_OWN); do \
		echo "=== $$target ($$(date -u +%H:%M:%S))"; \
		if $(MAKE) --no-print-directory $$target > build/signoff_$$target.log 2>&1; then \
			echo "PASS  $$target"; tail -n 4 build/signoff_$$target.log; \
		else \
			echo "FAIL  $$target, log build/signoff_$$target.log"; tail -n 12 build/signoff_$$target.log; status=1; \
		fi; \
	done; \
	exit $$status

# Both IR workloads on the final layout, with the activity of each
signoff-ir:
	$(MAKE) --no-print-directory functional-activity shift-activity
	$(MAKE) --no-print-directory functional-ir shift-ir

# Continuous integration: bench, flow as far as it goes, early sign-off, floorplan checks
ci:
	scripts/ci.sh
