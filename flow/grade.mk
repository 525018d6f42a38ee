# -----------------------------------------------------------------------------
# grade.mk  Census of the released layouts at a grade's clock
# -----------------------------------------------------------------------------
# make GRADE=1g2 grade-census times release 1.5's routed layouts, the final
# databases of the 1.0 GHz build in the same build folder, under the grade's
# constraints, one corner a session, and sorts the ends within the margin by
# class. The top reads the 1.0 GHz module's views.

.PHONY: grade-census

BASE_MODULE_DIR := $(FLOW_DIR)/$(MODULE)/pnr
BASE_TOP_DIR    := $(FLOW_DIR)/$(TOP)/pnr
CENSUS_RUNS     := ss_setup ss_hold ff_hold
GRADE_CENSUS_DIR := $(FLOW_DIR)/$(TOP_LEVEL)/grade_census
CENSUS_MARGIN   ?= 0

GRADE_CENSUS_ENDS := $(foreach level,module top,$(foreach run,$(CENSUS_RUNS),$(GRADE_CENSUS_DIR)/$(level)_$(run).ends))
.SECONDARY: $(GRADE_CENSUS_ENDS)

grade-census: $(GRADE_CENSUS_DIR)/module.rpt $(GRADE_CENSUS_DIR)/top.rpt
	@cat $^

$(GRADE_CENSUS_DIR)/module_%.ends: $(BASE_MODULE_DIR)/13_final.odb flow/grade_census.tcl flow/port_reference.tcl $(MODULE_SDC)
	@mkdir -p $(GRADE_CENSUS_DIR)/module
	$(call pnr_run,flow/grade_census.tcl,$(GRADE_CENSUS_DIR)/module_$*.log,$(module_env) \
	  FLOW_RESULTS_DIR=$(GRADE_CENSUS_DIR)/module FLOW_STAGE_IN=$< FLOW_TIMING_SPEF=$(BASE_MODULE_DIR)/13_final.spef \
	  FLOW_TIMING_RUN=$* FLOW_TIMING_DIR=$(GRADE_CENSUS_DIR)/module FLOW_CENSUS_MARGIN=$(CENSUS_MARGIN))
	cp $(GRADE_CENSUS_DIR)/module/$*.ends $@

$(GRADE_CENSUS_DIR)/top_%.ends: $(BASE_TOP_DIR)/13_final.odb flow/grade_census.tcl flow/port_reference.tcl $(TOP_SDC)
	@mkdir -p $(GRADE_CENSUS_DIR)/top
	$(call pnr_run,flow/grade_census.tcl,$(GRADE_CENSUS_DIR)/top_$*.log,$(top_env) \
	  FLOW_RESULTS_DIR=$(GRADE_CENSUS_DIR)/top FLOW_STAGE_IN=$< FLOW_TIMING_SPEF=$(BASE_TOP_DIR)/13_final.spef \
	  FLOW_BLOCK_VIEW_DIR=$(BASE_MODULE_DIR)/views \
	  FLOW_TIMING_RUN=$* FLOW_TIMING_DIR=$(GRADE_CENSUS_DIR)/top FLOW_CENSUS_MARGIN=$(CENSUS_MARGIN))
	cp $(GRADE_CENSUS_DIR)/top/$*.ends $@

$(GRADE_CENSUS_DIR)/%.rpt: $(foreach run,$(CENSUS_RUNS),$(GRADE_CENSUS_DIR)/%_$(run).ends) scripts/grade_census.py
	$(PYTHON) scripts/grade_census.py --level $* \
	  $(foreach run,$(CENSUS_RUNS),$(run)=$(GRADE_CENSUS_DIR)/$*_$(run).ends) > $@
