# Simulation commands
#
# Included by the top Makefile. The simulator here is Poppy, in four states.

SIM_EXE ?= poppy
BENCH_DIR := build/bench
SIM_SEED ?= 1
BENCH_LIST ?= tb/files.f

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

# Minimum-length resets from random start states
#
# The DUT runs in two states from a random or all-ones start, and the bench
# around it stays in four states. Each start runs reset_min, whose first
# resets meet that start state at their minimum length.
#
# A flop left out of reset shows from about half of the starts (9 of these 17
# for the bad input), so sixteen fixed seeds rarely miss one, and a failing
# start repeats. The runs take about a minute in all.
RESET_RANDOM_DIR ?= build/reset_random
RESET_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
RESET_RANDOM_STARTS ?= $(RESET_RANDOM_SEEDS) ones
RESET_RANDOM_RTL ?=
RESET_RANDOM_BAD := $(RESET_RANDOM_DIR)/bad_rtl/ha_csr.v

.PHONY: reset-random reset-random-bad-input

# Give the scope beside the module, because a module name that matches
# nothing leaves the DUT in four states without a message, while an unknown
# scope stops the run. One simulation and one build thread keep a run near
# two cores. With its defaults a run took nearly four and gained only a tenth.
reset-random:
	rm -rf $(RESET_RANDOM_DIR)/runs
	mkdir -p $(RESET_RANDOM_DIR)/runs
	@status=0; count=0; total=$(words $(RESET_RANDOM_STARTS)); \
	if [ $$total -eq 0 ]; then echo "reset-random: no start given"; exit 1; fi; \
	for start in $(RESET_RANDOM_STARTS); do \
		count=$$((count + 1)); \
		case $$start in \
			ones) mode=1 ;; \
			*[!0-9]*) echo "reset-random: unknown start $$start"; status=1; continue ;; \
			*) mode=random:$$start ;; \
		esac; \
		log=$(RESET_RANDOM_DIR)/runs/reset_min.$$start.log; \
		echo "reset-random: start $$start ($$count of $$total, $$(date -u +%H:%M:%S))"; \
		timeout 600 $(SIM_EXE) sim $(RESET_RANDOM_RTL) -f $(BENCH_LIST) --top kaersutite_ha_tb --seed $(SIM_SEED) \
			--threads 1 --build-threads 1 --two-state=$$mode --two-state-module kaersutite_ha \
			--two-state-scope kaersutite_ha_tb.dut +test=reset_min +period_ns=0.952 > $$log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && tail -n 1 $$log | grep -q "^BENCH PASS"; then \
			echo "  $$(tail -n 1 $$log), $$(grep -m 1 '^FIGURE cycles ' $$log | cut -d ' ' -f 3) cycles"; \
		else \
			echo "  FAILED with exit code $$code, see $$log"; \
			grep -m 1 '^BENCH FAIL' $$log | sed 's/^/  /'; \
			status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "reset-random: $$total of $$total starts passed"; \
	else echo "reset-random: FAILED"; fi; \
	exit $$status

# The same runs with inject_double_q left out of reset must fail in the bench
reset-random-bad-input:
	rm -rf $(RESET_RANDOM_DIR)/bad $(dir $(RESET_RANDOM_BAD))
	mkdir -p $(dir $(RESET_RANDOM_BAD))
	sed "/inject_double_q <= 1'b0;/d" rtl/ha_csr.v > $(RESET_RANDOM_BAD)
	test $$(diff rtl/ha_csr.v $(RESET_RANDOM_BAD) | grep -c '^<') -eq 1
	@echo "Expecting a failure: $(RESET_RANDOM_BAD), rtl/ha_csr.v without the reset of inject_double_q"
	@if $(MAKE) --no-print-directory reset-random RESET_RANDOM_DIR=$(RESET_RANDOM_DIR)/bad \
		RESET_RANDOM_RTL=$(RESET_RANDOM_BAD); then \
		echo "ERROR: passed on a bad input"; exit 1; fi
	@failed=$$(grep -l '^BENCH FAIL' $(RESET_RANDOM_DIR)/bad/runs/*.log | wc -l); \
	if [ $$failed -eq 0 ]; then echo "ERROR: no run failed in the bench"; exit 1; fi; \
	echo "The random-start runs failed on their bad input, $$failed of $(words $(RESET_RANDOM_STARTS)) in the bench"

# Stagger groups reset in shift, the extra bench of sign-off
#
# The bad input ties the second delay step's input high in a copy of the
# RTL, so groups 2 and 3 miss the reset in shift and the bench must fail.
STAGGER_BENCH_DIR ?= build/stagger_bench
STAGGER_BENCH_FILES := -f tb/stagger_files.f
STAGGER_BAD_RTL := $(STAGGER_BENCH_DIR)/bad_rtl

.PHONY: stagger-bench stagger-bench-bad-input

stagger-bench:
	mkdir -p $(STAGGER_BENCH_DIR)
	$(SIM_EXE) sim -y rtl -y sim/models -v sim/models/asap7_cells.v +libext+.v $(STAGGER_BENCH_FILES) \
		--top kaersutite_ha_stagger_tb --seed 1 +seed=1 +period_ns=0.952 > $(STAGGER_BENCH_DIR)/pass.log 2>&1 \
		|| { cat $(STAGGER_BENCH_DIR)/pass.log; exit 1; }
	@grep -v '^$$' $(STAGGER_BENCH_DIR)/pass.log | grep -v "^real\|^user\|^sys" | tail -n 4
	@tail -n 1 $(STAGGER_BENCH_DIR)/pass.log | grep -q "^BENCH PASS" || { echo "stagger-bench: no BENCH PASS"; exit 1; }

stagger-bench-bad-input:
	rm -rf $(STAGGER_BAD_RTL)
	mkdir -p $(STAGGER_BAD_RTL)
	cp rtl/*.v $(STAGGER_BAD_RTL)/
	sed -i '/u_step_2 (/,/);/s/\.in  (clk_step_1)/.in  (1'"'"'b1)/' $(STAGGER_BAD_RTL)/ha_clock_ctrl.v
	@if cmp -s rtl/ha_clock_ctrl.v $(STAGGER_BAD_RTL)/ha_clock_ctrl.v; then \
		echo "stagger-bench-bad-input: the fault was not planted"; exit 1; fi
	@if $(SIM_EXE) sim -y $(STAGGER_BAD_RTL) -y sim/models -v sim/models/asap7_cells.v +libext+.v $(STAGGER_BENCH_FILES) \
		--top kaersutite_ha_stagger_tb --seed 1 +seed=1 +period_ns=0.952 > $(STAGGER_BENCH_DIR)/bad.log 2>&1; then \
		echo "stagger-bench-bad-input: the bench passed with the second step stuck high"; exit 1; fi
	@grep -q "BENCH FAIL" $(STAGGER_BENCH_DIR)/bad.log || { echo "stagger-bench-bad-input: no BENCH FAIL"; exit 1; }
	@grep "ERROR\|BENCH FAIL" $(STAGGER_BENCH_DIR)/bad.log | head -n 3
	@echo "stagger-bench-bad-input: the bench failed, as it must"
