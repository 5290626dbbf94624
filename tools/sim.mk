# Simulation commands
#
# Included by the top Makefile. The simulator here is Poppy, in four states.

SIM_EXE ?= poppy
BENCH_DIR := build/bench
SIM_SEED ?= 1

.PHONY: bench

# Run every bench test in the four-state simulator
bench:
	mkdir -p $(BENCH_DIR)
	@status=0; \
	for test in $(TESTS); do \
		echo "bench: +test=$$test"; \
		if $(SIM_EXE) sim -f tb/files.f --top kaersutite_ha_tb --seed $(SIM_SEED) \
			+test=$$test +period_ns=0.952 > $(BENCH_DIR)/$$test.log 2>&1 \
			&& tail -n 1 $(BENCH_DIR)/$$test.log | grep -q "^BENCH PASS"; then \
			echo "  passed"; \
		else \
			echo "  FAILED, see $(BENCH_DIR)/$$test.log"; status=1; \
		fi; \
	done; \
	exit $$status
