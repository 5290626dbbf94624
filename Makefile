# Kaersutite-HA build

SHELL := /bin/bash
TESTS := workload latency ordering acks full backpressure ecc ahb tap reset_mid reset_min reset_cross
CONFIG := signoff/kaersutite_ha.toml

.PHONY: all model bench lint ci signoff signoff-quick signoff-early handoff

all: bench

include tools/sim.mk
include tools/flow.mk
include tools/equivalence.mk
include tools/scan.mk
include tools/power.mk
include tools/handoff.mk
include flow/checks.mk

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

# Every check on the routed design
signoff:
	signoff run $(CONFIG)

# Continuous integration: bench, flow as far as it goes, early sign-off, floorplan checks
ci:
	scripts/ci.sh
