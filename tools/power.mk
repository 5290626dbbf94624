# Power and IR drop commands
#
# Included by the top Makefile, which runs from the project root. The router
# runs scripts/shift_ir.tcl, and Poppy simulates the netlist for activity.

SHELL := /bin/bash

POWER_ROUTER ?= laypnr
POWER_SIM ?= poppy
POWER_THREADS ?= 4
POWER_SEED ?= 1

POWER_DIR := build/power
POWER_RESULTS ?= build/flow/results/asap7/kaersutite_ha/base
POWER_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_3_fillcell 6_final
POWER_DB ?= $(shell ls -t $(foreach stage,$(POWER_STAGES),$(wildcard $(POWER_RESULTS)/$(stage).odb)) 2>/dev/null | head -n 1)
POWER_SOURCES ?= $(firstword $(wildcard signoff/power_sources.toml $(POWER_RESULTS)/power_sources.toml))
POWER_NETLIST := $(POWER_DIR)/$(basename $(notdir $(POWER_DB)))/kaersutite_ha.v

# Kit models, RVT in place and LVT and SLVT renamed into the build folder,
# and the project's own model of the stagger delay cell
POWER_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_KIT_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v
POWER_CELL_DIR := $(POWER_DIR)/cells
POWER_CELLS := $(foreach vt,L SL,$(addprefix $(POWER_CELL_DIR)/$(vt)_,$(POWER_KIT_FILES)))
POWER_CELL_ARGS := $(foreach file,$(POWER_KIT_FILES),-v $(POWER_KIT_DIR)/$(file)) \
	$(foreach file,$(POWER_CELLS),-v $(file))
POWER_MODELS := sim/models/asap7_netlist_cells.v sim/models/fakeram7_256x32.v sim/models/fakeram_256x64.v

# Functional workload: the bench's sustained window
FUNCTIONAL_DIR := $(POWER_DIR)/functional
FUNCTIONAL_ACTIVITY ?= $(FUNCTIONAL_DIR)/workload.saif
BENCH_FILES ?= model/ha_reference.sv tb/ahb_master.sv tb/tap_driver.sv tb/kaersutite_ha_tb.sv

# Shift workload: the second load pass of the shift simulation
SHIFT_DIR := $(POWER_DIR)/shift
SHIFT_ACTIVITY ?= $(wildcard $(SHIFT_DIR)/shift.saif)
SHIFT_MAP ?= $(POWER_DIR)/scan/stagger_group_map.tsv
STAGGER_CELL_NS ?= 0.082
SHIFT_SIM_ARGS = --threads $(POWER_THREADS) -nospecify --seed $(POWER_SEED) $(POWER_MODELS) $(POWER_CELL_ARGS) \
	+incdir+$(dir $(SHIFT_MAP)) tb/tap_driver.sv tb/scan/kaersutite_ha_shift_tb.sv $(POWER_NETLIST) \
	--top kaersutite_ha_shift_tb +map=$(SHIFT_MAP) +protocol=stopped +stagger_cell_ns=$(STAGGER_CELL_NS) \
	+seed=$(POWER_SEED)

.PHONY: shift-ir functional-ir functional-activity shift-activity ir-bad-input

$(POWER_CELL_DIR)/L_%.v: $(POWER_KIT_DIR)/%.v
	mkdir -p $(POWER_CELL_DIR)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(POWER_CELL_DIR)/SL_%.v: $(POWER_KIT_DIR)/%.v
	mkdir -p $(POWER_CELL_DIR)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Write the netlist of the analysed database
$(POWER_NETLIST): $(POWER_DB)
	mkdir -p $(dir $@)
	echo 'read_db $$::env(POWER_DB); write_verilog $$::env(POWER_OUT)' > $(dir $@)write_netlist.tcl
	POWER_DB=$< POWER_OUT=$@ $(POWER_ROUTER) -threads $(POWER_THREADS) -exit $(dir $@)write_netlist.tcl \
		> $(dir $@)write_netlist.log 2>&1

# Count the functional activity over the workload's sustained window
#
# The window comes from the RTL run of the same bench and seed, whose cycle
# counts the netlist repeats. The netlist run stops at the window's end.
functional-activity: $(POWER_NETLIST) $(POWER_CELLS)
	mkdir -p $(FUNCTIONAL_DIR)
	@echo "functional-activity: RTL run for the window"
	$(POWER_SIM) sim -f $(BENCH_LIST) --top kaersutite_ha_tb --seed $(POWER_SEED) +test=workload +period_ns=0.952 \
		> $(FUNCTIONAL_DIR)/rtl_workload.log 2>&1
	@start=$$(awk '/^FIGURE window_start_ns/ {printf "%d", $$3 * 1000}' $(FUNCTIONAL_DIR)/rtl_workload.log); \
	end=$$(awk '/^FIGURE window_end_ns/ {printf "%d", $$3 * 1000}' $(FUNCTIONAL_DIR)/rtl_workload.log); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "functional-activity: no window in the RTL run"; exit 1; fi; \
	echo "functional-activity: netlist $(POWER_NETLIST), window $$start to $$end ps"; \
	$(POWER_SIM) sim --threads $(POWER_THREADS) -nospecify --seed $(POWER_SEED) $(POWER_MODELS) $(POWER_CELL_ARGS) \
		$(POWER_NETLIST) $(BENCH_FILES) --top kaersutite_ha_tb +test=workload +period_ns=0.952 \
		--activity $(FUNCTIONAL_ACTIVITY) --activity-scope kaersutite_ha_tb.dut \
		--activity-from $$start -timeout $$end > $(FUNCTIONAL_DIR)/netlist_workload.log 2>&1; \
	status=$$?; tail -n 3 $(FUNCTIONAL_DIR)/netlist_workload.log; \
	if grep -q -E 'BENCH FAIL|ERROR|Error|error:' $(FUNCTIONAL_DIR)/netlist_workload.log; then \
		echo "functional-activity: the netlist run reported errors"; exit 1; fi; \
	test -s $(FUNCTIONAL_ACTIVITY) || { echo "functional-activity: no activity written (status $$status)"; exit 1; }

# Run the shift simulation once for its times
$(SHIFT_DIR)/shift_times.log: $(POWER_NETLIST) $(POWER_CELLS)
	mkdir -p $(SHIFT_DIR) $(dir $(SHIFT_MAP))
	python3 scripts/scan_map.py $(POWER_NETLIST) --flow-map $(POWER_RESULTS)/scan_map.tsv \
		--run $(basename $(notdir $(POWER_DB))) --output $(SHIFT_MAP) --probes $(dir $(SHIFT_MAP))scan_probes.svh
	$(POWER_SIM) sim $(SHIFT_SIM_ARGS) > $@.part 2>&1 || { tail -n 5 $@.part; exit 1; }
	grep -q '^SHIFT PASS' $@.part
	mv $@.part $@

# Count the shift activity over the second load pass
#
# The chains hold known data from the first pass on, so the second pass has
# no unknown flops. The simulation prints its times in ns or in ps.
SHIFT_TIME_PS = awk 'match($$0, /^\[[0-9.]+( ns)?\]/) { \
	time = substr($$0, 2, RLENGTH - 2); scale = time ~ / ns$$/ ? 1000 : 1; sub(/ ns$$/, "", time); \
	printf "%d", time * scale }'
shift-activity: $(SHIFT_DIR)/shift_times.log
	rm -f $(SHIFT_DIR)/shift.saif
	@start=$$(awk '/pass 1 done/ {print; exit}' $< | $(SHIFT_TIME_PS)); \
	end=$$(awk '/pass 2 done/ {print; exit}' $< | $(SHIFT_TIME_PS)); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "shift-activity: no second pass in $<"; exit 1; fi; \
	echo "shift-activity: netlist $(POWER_NETLIST), window $$start to $$end ps"; \
	$(POWER_SIM) sim $(SHIFT_SIM_ARGS) --activity $(SHIFT_DIR)/shift.saif \
		--activity-scope kaersutite_ha_shift_tb.dut --activity-from $$start -timeout $$end \
		> $(SHIFT_DIR)/shift_activity.log 2>&1; \
	test -s $(SHIFT_DIR)/shift.saif || { echo "shift-activity: no activity written"; exit 1; }

# IR drop of each workload, with the SRAMs at the budget figures or, with
# POWER_SRAM=liberty, at their Liberty power
POWER_SRAM ?= budget
SHIFT_SUMMARY ?= handoff/ir_shift.txt
FUNCTIONAL_SUMMARY ?= handoff/ir_functional.txt

shift-ir:
	POWER_WORKLOAD=shift POWER_DB=$(POWER_DB) POWER_RESULTS=$(POWER_RESULTS) POWER_SOURCES=$(POWER_SOURCES) \
	POWER_ACTIVITY=$(SHIFT_ACTIVITY) POWER_SCOPE=kaersutite_ha_shift_tb/dut POWER_WORK=$(SHIFT_DIR) \
	POWER_SUMMARY=$(SHIFT_SUMMARY) POWER_SRAM=$(POWER_SRAM) \
		$(POWER_ROUTER) -threads $(POWER_THREADS) -exit scripts/shift_ir.tcl 2>&1 | tee $(POWER_DIR)/shift_ir_$(POWER_SRAM).log; \
		exit $${PIPESTATUS[0]}

functional-ir:
	POWER_WORKLOAD=functional POWER_DB=$(POWER_DB) POWER_RESULTS=$(POWER_RESULTS) POWER_SOURCES=$(POWER_SOURCES) \
	POWER_ACTIVITY=$(FUNCTIONAL_ACTIVITY) POWER_SCOPE=kaersutite_ha_tb/dut POWER_WORK=$(FUNCTIONAL_DIR) \
	POWER_SUMMARY=$(FUNCTIONAL_SUMMARY) POWER_SRAM=$(POWER_SRAM) \
		$(POWER_ROUTER) -threads $(POWER_THREADS) -exit scripts/shift_ir.tcl 2>&1 | tee $(POWER_DIR)/functional_ir_$(POWER_SRAM).log; \
		exit $${PIPESTATUS[0]}

# A feed-point file without sources must stop the script
ir-bad-input:
	mkdir -p $(POWER_DIR)/bad
	printf '[power]\nsources.VDD = [\n]\nsources.VSS = [\n]\n' > $(POWER_DIR)/bad/power_sources.toml
	@echo "Expecting a failure: shift IR with no feed points"
	@if POWER_DB=$(POWER_DB) POWER_RESULTS=$(POWER_RESULTS) POWER_SOURCES=$(POWER_DIR)/bad/power_sources.toml \
		POWER_WORK=$(POWER_DIR)/bad POWER_SUMMARY=$(POWER_DIR)/bad/ir_shift.txt \
		$(POWER_ROUTER) -threads $(POWER_THREADS) -exit scripts/shift_ir.tcl > $(POWER_DIR)/bad/shift_ir.log 2>&1; then \
		echo "ERROR: passed on a bad input"; exit 1; fi
	@grep '^IR FAIL' $(POWER_DIR)/bad/shift_ir.log
	@echo "The IR script failed on its bad input"
