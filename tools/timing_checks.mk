# Clock and exception checks
#
# Included by the top Makefile after flow.mk, whose paths and router it
# takes. Each mode and corner is one laypnr session of its own. The sessions
# use 2 threads, so `make -j 2` keeps to 4. Give TIMING_CHECK_DB (and a
# TIMING_CHECK_DIR of its own) to check another variant's layout.

TIMING_CHECK_DB ?= $(FLOW_RESULTS)/6_final.odb
TIMING_CHECK_DIR ?= $(PROJECT_DIR)/build/timing_check
TIMING_CHECK_THREADS ?= 2
TIMING_CHECK_MODES ?= func shift capture
TIMING_CHECK_CORNERS ?= SS FF TT
TIMING_CHECK_SDC ?=
TIMING_CHECK_SPEF = $(TIMING_CHECK_DIR)/kaersutite_ha.spef

# The platform's extraction rules, which the flow takes as RCX_RULES
TIMING_CHECK_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The exception check looks at the netlist's arcs alone, so one corner serves
TIMING_CHECK_EXCEPTION_CORNER ?= TT

# Clock pin slew limit at the typical corner, and the arrival window of the
# port registers around their mean, the larger of a share of the period and
# a floor
CLOCK_SLEW_CORNER := TT
CLOCK_SLEW_LIMIT_PS := 60
CLOCK_WINDOW_SHARE := 0.05
CLOCK_WINDOW_FLOOR_PS := 30

TIMING_CHECK_ENV = TIMING_CHECK_DB=$(TIMING_CHECK_DB) TIMING_CHECK_SDC=$(TIMING_CHECK_SDC) \
	TIMING_CHECK_SPEF=$(TIMING_CHECK_SPEF) TIMING_CHECK_RULES=$(TIMING_CHECK_RULES)
CLOCK_CHECK_PAIRS := $(foreach mode,$(TIMING_CHECK_MODES),$(foreach corner,$(TIMING_CHECK_CORNERS),$(mode)_$(corner)))

.PHONY: clock-check exception-check clock-check-bad-input exception-check-bad-input timing-check-parasitics

clock-check: $(addprefix clock-check-,$(CLOCK_CHECK_PAIRS))
	@echo "Clock check passed: $(CLOCK_CHECK_PAIRS)"

# Extract the wires once for all sessions of one make call
timing-check-parasitics:
	mkdir -p $(TIMING_CHECK_DIR)
	set -o pipefail; $(TIMING_CHECK_ENV) $(ROUTER_EXE) -threads $(TIMING_CHECK_THREADS) -exit scripts/write_parasitics.tcl \
		2>&1 | tee $(TIMING_CHECK_DIR)/parasitics.log

clock-check-%: timing-check-parasitics
	set -o pipefail; $(TIMING_CHECK_ENV) TIMING_CHECK_MODE=$(word 1,$(subst _, ,$*)) TIMING_CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
		$(ROUTER_EXE) -threads $(TIMING_CHECK_THREADS) -exit scripts/check_clocks.tcl 2>&1 | tee $(TIMING_CHECK_DIR)/clocks_$*.log
	set -o pipefail; python3 scripts/check_clocks_log.py $(TIMING_CHECK_DIR)/clocks_$*.log \
		--slew-corner $(CLOCK_SLEW_CORNER) --slew-limit-ps $(CLOCK_SLEW_LIMIT_PS) \
		--window-share $(CLOCK_WINDOW_SHARE) --window-floor-ps $(CLOCK_WINDOW_FLOOR_PS) \
		--allow flow/clock_check_allow.tsv | tee $(TIMING_CHECK_DIR)/clocks_$*.txt

exception-check: $(addprefix exception-session-,$(TIMING_CHECK_MODES))
	set -o pipefail; python3 scripts/check_exceptions_log.py --table $(TIMING_CHECK_DIR)/exceptions.tsv \
		$(foreach mode,$(TIMING_CHECK_MODES),$(TIMING_CHECK_DIR)/exceptions_$(mode).log) | tee $(TIMING_CHECK_DIR)/exceptions.txt

exception-session-%:
	mkdir -p $(TIMING_CHECK_DIR)
	set -o pipefail; $(TIMING_CHECK_ENV) TIMING_CHECK_MODE=$* TIMING_CHECK_CORNER=$(TIMING_CHECK_EXCEPTION_CORNER) \
		$(ROUTER_EXE) -threads $(TIMING_CHECK_THREADS) -exit scripts/check_exceptions.tcl 2>&1 | tee $(TIMING_CHECK_DIR)/exceptions_$*.log

# Each check must fail on its bad input, and for the reason that the input
# was made for
clock-check-bad-input:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-check-func_TT \
		TIMING_CHECK_DIR=$(TIMING_CHECK_DIR)/bad TIMING_CHECK_SDC=tests/cases/clock_leaf_heavy.sdc
	grep "FAIL slew" $(TIMING_CHECK_DIR)/bad/clocks_func_TT.txt
	grep "FAIL arrival" $(TIMING_CHECK_DIR)/bad/clocks_func_TT.txt

exception-check-bad-input:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) exception-check TIMING_CHECK_MODES=func \
		TIMING_CHECK_DIR=$(TIMING_CHECK_DIR)/bad TIMING_CHECK_SDC=tests/cases/exception_nomatch.sdc
	grep "FAIL .*exception_nomatch.sdc:[0-9]* matches no path" $(TIMING_CHECK_DIR)/bad/exceptions.txt

# Clock trace of chosen registers at one mode and corner
#
# Traces the registers that CLOCK_TRACE_REGISTERS names stage by stage from
# the clock root, against the mean arrival of the port registers, with the
# clock check's parasitics, or with the
# placement estimate of the tree's wires for an empty CLOCK_TRACE_SPEF. The record of the trace is in runs/.
CLOCK_TRACE_MODE ?= func
CLOCK_TRACE_CORNER ?= SS
CLOCK_TRACE_CLOCK ?= clk
CLOCK_TRACE_REGISTERS ?= u_completion.entry_release*
CLOCK_TRACE_LATE_PS ?= 40
CLOCK_TRACE_SPEF ?= $(TIMING_CHECK_SPEF)

.PHONY: clock-trace
clock-trace: $(if $(CLOCK_TRACE_SPEF),timing-check-parasitics)
	mkdir -p $(TIMING_CHECK_DIR)
	set -o pipefail; TRACE_DB=$(TIMING_CHECK_DB) TRACE_SPEF=$(CLOCK_TRACE_SPEF) TRACE_MODE=$(CLOCK_TRACE_MODE) \
		TRACE_CORNER=$(CLOCK_TRACE_CORNER) TRACE_CLOCK=$(CLOCK_TRACE_CLOCK) TRACE_REGISTERS='$(CLOCK_TRACE_REGISTERS)' \
		TRACE_LATE_PS=$(CLOCK_TRACE_LATE_PS) TRACE_WINDOW_SHARE=$(CLOCK_WINDOW_SHARE) TRACE_WINDOW_FLOOR=$(CLOCK_WINDOW_FLOOR_PS) \
		$(ROUTER_EXE) -threads $(TIMING_CHECK_THREADS) -exit scripts/clock_trace.tcl \
		2>&1 | tee $(TIMING_CHECK_DIR)/trace_$(CLOCK_TRACE_MODE)_$(CLOCK_TRACE_CORNER).log
