# Scan and stagger checks
#
# Included by the top Makefile. Netlist simulation runs in Poppy, four-state,
# with the kit's cell models and the project's own model of the stagger delay
# cell (sim/models/asap7_netlist_cells.v), which takes the SS delay here.

SHELL := /bin/bash

SCAN_SIM ?= poppy
SCAN_ROUTER ?= laypnr
SCAN_THREADS ?= 4
SCAN_SEED ?= 1

SCAN_DIR := build/scan
SCAN_RESULTS ?= build/flow/results/asap7/kaersutite_ha/base

# Netlist under test: final once routed, else placed
SCAN_STAGE ?= $(if $(wildcard $(SCAN_RESULTS)/6_final.odb),final,place)
SCAN_DB_final := 6_final.odb
SCAN_DB_place := 3_place.odb
SCAN_WORK := $(SCAN_DIR)/$(SCAN_STAGE)
SCAN_NETLIST := $(SCAN_WORK)/kaersutite_ha.v
SCAN_MAP := $(SCAN_WORK)/stagger_group_map.tsv

# Delay of one stagger cell in simulation (SS, unloaded) and the protocol
STAGGER_CELL_NS ?= 0.082
SCAN_PROTOCOL ?= stopped

# Kit models: RVT in place, LVT and SLVT renamed into the build folder
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v
SCAN_CELL_DIR := $(SCAN_DIR)/cells
SCAN_CELLS_L := $(addprefix $(SCAN_CELL_DIR)/L_,$(KIT_CELL_FILES))
SCAN_CELLS_SL := $(addprefix $(SCAN_CELL_DIR)/SL_,$(KIT_CELL_FILES))
SCAN_CELL_ARGS := $(foreach file,$(KIT_CELL_FILES),-v $(KIT_CELL_DIR)/$(file)) \
	$(foreach file,$(SCAN_CELLS_L) $(SCAN_CELLS_SL),-v $(file))
SCAN_MODELS := sim/models/asap7_netlist_cells.v sim/models/fakeram7_256x32.v sim/models/fakeram_256x64.v

POPPY_NETLIST = $(SCAN_SIM) sim --threads $(SCAN_THREADS) -nospecify --seed $(SCAN_SEED) \
	$(SCAN_MODELS) $(SCAN_CELL_ARGS)

.PHONY: scan-netlist scan-map stagger-map shift-sim shift-sim-running shift-sim-stuck-step xcheck xcheck-withheld \
	stagger-report stagger-report-forced

$(SCAN_CELL_DIR)/L_%.v: $(KIT_CELL_DIR)/%.v
	mkdir -p $(SCAN_CELL_DIR)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_CELL_DIR)/SL_%.v: $(KIT_CELL_DIR)/%.v
	mkdir -p $(SCAN_CELL_DIR)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Write the netlist of the placed or final database
$(SCAN_NETLIST): $(SCAN_RESULTS)/$(SCAN_DB_$(SCAN_STAGE))
	mkdir -p $(SCAN_WORK)
	echo 'read_db $$::env(SCAN_DB); write_verilog $$::env(SCAN_OUT)' > $(SCAN_WORK)/write_netlist.tcl
	SCAN_DB=$< SCAN_OUT=$@ $(SCAN_ROUTER) -threads $(SCAN_THREADS) -exit $(SCAN_WORK)/write_netlist.tcl \
		> $(SCAN_WORK)/write_netlist.log 2>&1

scan-netlist: $(SCAN_NETLIST)

# Trace the chains of that netlist, with the testbench probes
scan-map: $(SCAN_NETLIST)
	python3 scripts/scan_map.py $(SCAN_NETLIST) --flow-map $(SCAN_RESULTS)/scan_map.tsv \
		--run $(SCAN_STAGE) --output $(SCAN_MAP) --probes $(SCAN_WORK)/scan_probes.svh

# The committed map, from the final DEF
SCAN_RUN ?= final at commit $(shell git rev-parse --short HEAD)
STAGGER_MAP_OUT ?= handoff/stagger_group_map.tsv
stagger-map:
	mkdir -p $(dir $(STAGGER_MAP_OUT))
	python3 scripts/scan_map.py $(SCAN_RESULTS)/6_final.def --flow-map $(SCAN_RESULTS)/scan_map.tsv \
		--run "$(SCAN_RUN)" --output $(STAGGER_MAP_OUT)

# Shift, capture and unload through every chain
shift-sim: scan-map $(SCAN_CELLS_L) $(SCAN_CELLS_SL)
	@echo "shift-sim: $(SCAN_STAGE) netlist, protocol $(SCAN_PROTOCOL), log $(SCAN_WORK)/shift_$(SCAN_PROTOCOL).log"
	$(POPPY_NETLIST) +incdir+$(SCAN_WORK) tb/tap_driver.sv tb/scan/kaersutite_ha_shift_tb.sv $(SCAN_NETLIST) \
		--top kaersutite_ha_shift_tb +map=$(SCAN_MAP) +protocol=$(SCAN_PROTOCOL) \
		+stagger_cell_ns=$(STAGGER_CELL_NS) +seed=$(SCAN_SEED) 2>&1 | tee $(SCAN_WORK)/shift_$(SCAN_PROTOCOL).log; \
		exit $${PIPESTATUS[0]}

# The same with scan_en changed while clk runs, which must fail
shift-sim-running:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) shift-sim SCAN_PROTOCOL=running

# The same with the input of the second stagger step stuck at 1, which
# leaves groups 2 and 3 without a shift clock and must fail on data
STUCK_DIR := $(SCAN_WORK)/stuck_step
shift-sim-stuck-step: scan-map $(SCAN_CELLS_L) $(SCAN_CELLS_SL)
	mkdir -p $(STUCK_DIR)
	sed -e 's/\(u_step_2\.g_stage\[0\]\.u_cell  (\.A(\)[^)]*)/\11'"'"'b1)/' $(SCAN_NETLIST) > $(STUCK_DIR)/kaersutite_ha.v
	grep -c "u_step_2.g_stage\[0\].u_cell  (.A(1'b1)" $(STUCK_DIR)/kaersutite_ha.v
	@echo "shift-sim-stuck-step: expecting SHIFT FAIL, log $(STUCK_DIR)/shift.log"
	$(POPPY_NETLIST) +incdir+$(SCAN_WORK) tb/tap_driver.sv tb/scan/kaersutite_ha_shift_tb.sv $(STUCK_DIR)/kaersutite_ha.v \
		--top kaersutite_ha_shift_tb +map=$(SCAN_MAP) +protocol=stopped \
		+stagger_cell_ns=$(STAGGER_CELL_NS) +seed=$(SCAN_SEED) > $(STUCK_DIR)/shift.log 2>&1 || true
	grep -m1 "SHIFT FAIL" $(STUCK_DIR)/shift.log
	! grep -q "SHIFT PASS" $(STUCK_DIR)/shift.log

# Functional outputs known after the resets, from X
xcheck: scan-netlist $(SCAN_CELLS_L) $(SCAN_CELLS_SL)
	@echo "xcheck: $(SCAN_STAGE) netlist, log $(SCAN_WORK)/xcheck$(XCHECK_WITHHOLD:%=_%).log"
	$(POPPY_NETLIST) tb/scan/kaersutite_ha_xcheck_tb.sv $(SCAN_NETLIST) --top kaersutite_ha_xcheck_tb \
		$(XCHECK_WITHHOLD:%=+withhold=%) 2>&1 | tee $(SCAN_WORK)/xcheck$(XCHECK_WITHHOLD:%=_%).log; \
		exit $${PIPESTATUS[0]}

# The same with rst_n never asserted, which must fail
xcheck-withheld:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK_WITHHOLD=rst_n

# Group clock arrivals and separations, one session for each corner
STAGGER_DB ?= $(firstword $(wildcard $(SCAN_RESULTS)/6_final.odb $(SCAN_RESULTS)/4_cts.odb))
stagger-report:
	mkdir -p $(SCAN_DIR)
	@status=0; \
	for corner in ss ff; do \
		STAGGER_CORNER=$$corner STAGGER_DB=$(STAGGER_DB) STAGGER_SPEF="$(STAGGER_SPEF)" \
		STAGGER_FORCE_GROUP="$(STAGGER_FORCE_GROUP)" \
			$(SCAN_ROUTER) -threads $(SCAN_THREADS) -exit scripts/stagger_report.tcl \
			> $(SCAN_DIR)/stagger_$$corner.log 2>&1 || status=1; \
		sed -n '/^Stagger report/p;/^Group clock/,$$p' $(SCAN_DIR)/stagger_$$corner.log; \
	done; \
	exit $$status

# The same with group 2 forced onto clk, which must fail
stagger-report-forced:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) stagger-report STAGGER_FORCE_GROUP=2 SCAN_DIR=$(SCAN_DIR)/forced
