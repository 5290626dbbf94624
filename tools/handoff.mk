# Integration views of the final layout
#
# Included by the top Makefile after flow.mk, whose paths and flow call it
# takes. laypnr runs each script of flow/ through the flow's run target,
# which hands it the platform's libraries and extraction rules, with one
# corner a session and 4 threads. The scripts write into
# build/handoff/RELEASE/work, and only what they finish is moved up into
# build/handoff/RELEASE.

# Release 1.0 is the routed database of the flow, release 1.1 the leakage
# ECO's copy of it, release 1.2 the clock ECO's copy of 1.1, release 1.3
# the stream limit ECO's copy of 1.2 and release 1.4 the completion queue
# and configuration transfer ECO's copy of 1.3. Release 2.0 is the compact
# derivative's clock ECO. Each has its own committed stagger map and IR
# results.
HANDOFF_RELEASE ?= 1.4
HANDOFF_VARIANT_1.0 := base
HANDOFF_VARIANT_1.1 := eco
HANDOFF_VARIANT_1.2 := clock
HANDOFF_VARIANT_1.3 := limit
HANDOFF_VARIANT_1.4 := repair
HANDOFF_VARIANT_2.0 := compact_clock
HANDOFF_SUMMARIES_1.0 := handoff
HANDOFF_SUMMARIES_1.1 := handoff/eco
HANDOFF_SUMMARIES_1.2 := handoff/clock
HANDOFF_SUMMARIES_1.3 := handoff/limit
HANDOFF_SUMMARIES_1.4 := handoff/repair
HANDOFF_SUMMARIES_2.0 := handoff/compact
ifeq ($(HANDOFF_VARIANT_$(HANDOFF_RELEASE)),)
$(error HANDOFF_RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4 or 2.0, not $(HANDOFF_RELEASE))
endif
HANDOFF_RESULTS := $(FLOW_WORK)/results/asap7/kaersutite_ha/$(HANDOFF_VARIANT_$(HANDOFF_RELEASE))
HANDOFF_SUMMARIES := $(HANDOFF_SUMMARIES_$(HANDOFF_RELEASE))

HANDOFF_DIR := $(PROJECT_DIR)/build/handoff/$(HANDOFF_RELEASE)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4
HANDOFF_DB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SDC := $(HANDOFF_WORK)/kaersutite_ha_func_model.sdc
HANDOFF_CORNERS := ss ff
HANDOFF_SPEF_CORNERS := ss ff tt

# Libraries of each corner. The flow's make expands them, since only it
# reads the platform's lists.
HANDOFF_LIBS_ss := $$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
HANDOFF_LIBS_ff := $$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

# The cell derates of constraints/kaersutite_ha_common.sdc, which the model
# comparison puts on the model's instance, and the largest difference that
# the derated model may show
HANDOFF_DERATE_EARLY := 0.95
HANDOFF_DERATE_LATE := 1.05
HANDOFF_COMPARE_LIMIT_PS ?= 5

HANDOFF_RUN = $(FLOW_MAKE_ON) run NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_LOGS) \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_SDC)

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_SPEF_CORNERS),kaersutite_ha_$(corner).spef)
HANDOFF_MODES := func shift capture
HANDOFF_FILES := kaersutite_ha.gds kaersutite_ha.lef kaersutite_ha.v $(HANDOFF_SPEFS) \
	$(foreach corner,$(HANDOFF_CORNERS),kaersutite_ha_func_$(corner).lib model_compare_$(corner).txt) \
	$(foreach mode,$(HANDOFF_MODES) common,constraints/kaersutite_ha_$(mode).sdc) \
	stagger_group_map.tsv ir_functional.txt ir_shift.txt

.PHONY: handoff handoff-bad-inputs
.NOTPARALLEL: handoff

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_WORK)/abstract_check.txt
	@echo "handoff: release $(HANDOFF_RELEASE), views of $(HANDOFF_DB) in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_FILES)

# The final database must be the newest result, else the GDS and DEF are
# left from an earlier layout
$(HANDOFF_WORK)/layout_dates.txt: $(HANDOFF_DB) $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.def
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@for result in $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.def; do \
		if [ $$result -ot $(HANDOFF_DB) ]; then \
			echo "handoff: $$result is older than $(HANDOFF_DB); run make eco or make leakage-eco"; exit 1; fi; \
	done
	ls -l --time-style=full-iso $^ > $@

$(HANDOFF_DIR)/kaersutite_ha.gds: $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_WORK)/layout_dates.txt
	cp $< $@

# Abstract, netlist and parasitics, in one session
$(addprefix $(HANDOFF_DIR)/,kaersutite_ha.lef kaersutite_ha.v $(HANDOFF_SPEFS)) &: \
		$(HANDOFF_WORK)/layout_dates.txt flow/handoff_views.tcl
	@echo "handoff: abstract, netlist and parasitics"
	rm -f $(addprefix $(HANDOFF_DIR)/,kaersutite_ha.lef kaersutite_ha.v $(HANDOFF_SPEFS))
	$(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=views \
		HANDOFF_SPEF_CORNERS="$(HANDOFF_SPEF_CORNERS)"
	cd $(HANDOFF_WORK) && mv kaersutite_ha.lef kaersutite_ha.v $(HANDOFF_SPEFS) $(HANDOFF_DIR)/

$(HANDOFF_WORK)/abstract_check.txt: $(HANDOFF_DIR)/kaersutite_ha.lef scripts/check_abstract.py
	python3 scripts/check_abstract.py $< $(HANDOFF_RESULTS)/6_final.def | tee $@.part; exit $${PIPESTATUS[0]}
	mv $@.part $@

# Functional constraints without input drivers, for the timing model
$(HANDOFF_SDC): constraints/kaersutite_ha_func.sdc constraints/kaersutite_ha_common.sdc scripts/flatten_sdc.py
	python3 scripts/flatten_sdc.py constraints/kaersutite_ha_func.sdc $@ --drop set_driving_cell

# Timing model of each corner, in a session of its own
$(HANDOFF_DIR)/kaersutite_ha_func_%.lib: $(HANDOFF_DIR)/kaersutite_ha_%.spef $(HANDOFF_SDC) flow/handoff_model.tcl
	@echo "handoff: timing model at $*"
	rm -f $@
	$(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=model_$* \
		HANDOFF_CORNER=$* HANDOFF_LIBS='$(HANDOFF_LIBS_$*)'
	mv $(HANDOFF_WORK)/$(notdir $@) $@

# Model against flat timing, each corner in two sessions: the flat layout,
# then the model alone
$(HANDOFF_DIR)/model_compare_%.txt: $(HANDOFF_DIR)/kaersutite_ha_func_%.lib $(HANDOFF_DIR)/kaersutite_ha_%.spef \
		$(HANDOFF_SDC) flow/handoff_flat.tcl flow/handoff_compare.tcl flow/handoff_paths.tcl
	@echo "handoff: flat port timing at $*"
	rm -f $@
	$(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_flat.tcl RUN_LOG_NAME_STEM=flat_$* \
		HANDOFF_CORNER=$* HANDOFF_LIBS='$(HANDOFF_LIBS_$*)'
	@echo "handoff: model port timing at $*"
	$(HANDOFF_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/handoff_compare.tcl RUN_LOG_NAME_STEM=compare_$* \
		HANDOFF_CORNER=$* HANDOFF_DERATE_EARLY=$(HANDOFF_DERATE_EARLY) HANDOFF_DERATE_LATE=$(HANDOFF_DERATE_LATE) \
		HANDOFF_COMPARE_LIMIT_PS=$(HANDOFF_COMPARE_LIMIT_PS)
	cp $(HANDOFF_WORK)/$(notdir $@) $@

# Constraints of every mode, read from build/handoff so that each mode's
# source of the common file holds
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# Stagger map and IR figures of the final layout
$(addprefix $(HANDOFF_DIR)/,stagger_group_map.tsv ir_functional.txt ir_shift.txt): $(HANDOFF_DIR)/%: $(HANDOFF_SUMMARIES)/%
	mkdir -p $(dir $@)
	cp $< $@

# The abstract check and the constraint filter must fail on bad inputs
handoff-bad-inputs: $(HANDOFF_DIR)/kaersutite_ha.lef
	mkdir -p $(HANDOFF_WORK)/bad
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $< > $(HANDOFF_WORK)/bad/no_supply.lef
	@echo "Expecting a failure: an abstract without VDD"
	@if python3 scripts/check_abstract.py $(HANDOFF_WORK)/bad/no_supply.lef $(HANDOFF_RESULTS)/6_final.def; then \
		echo "ERROR: passed on a bad input"; exit 1; fi
	@echo "Expecting a failure: a removal that the constraints do not hold"
	@if python3 scripts/flatten_sdc.py constraints/kaersutite_ha_shift.sdc $(HANDOFF_WORK)/bad/shift.sdc \
		--drop set_input_transition; then echo "ERROR: passed on a bad input"; exit 1; fi
	@echo "The handoff checks failed on their bad inputs"
