# -----------------------------------------------------------------------------
# top.mk  Top-level synthesis, layout and checks
# -----------------------------------------------------------------------------

.PHONY: synth-top place-top check-floorplan-top check-floorplan-top-bad \
        check-stage-top picture-top

TOP_SETTINGS := flow/top_settings.tcl $(FLOW_SETTINGS)

# ---- Synthesis --------------------------------------------------------------
TOP_SYNTH_DIR := $(FLOW_DIR)/$(TOP)/synth
TOP_NETLIST   := $(TOP_SYNTH_DIR)/$(TOP).v

synth-top: $(TOP_NETLIST)

# The top reads the placed module as a hardened cell through its timing
# model, so the module's own RTL is left out of the top's sources.
TOP_BLOCK_SOURCES = $(filter-out rtl/$(MODULE).v,$(TOP_SOURCES))

$(TOP_NETLIST): SYNTH_LIBS += $(MODULE_LIB)
$(TOP_NETLIST): $(PLATFORM_STAMP) $(TOP_SOURCES) $(TOP_SDC) $(SYNTH_TCL) tools/tools.mk $(MODULE_LIB)
	$(call synth_run,$(TOP),$(TOP_BLOCK_SOURCES),,$(TOP_SDC),$(TOP_SYNTH_DIR))
	$(PYTHON) scripts/netlist_stats.py $@ $(TOP) $(PLATFORM_DIR) | tee $(TOP_SYNTH_DIR)/reports/stats.rpt
	$(PYTHON) scripts/check_no_64x256.py $@

# ---- Module views -----------------------------------------------------------
# Typical and fast views of the placed module, which the top's early
# sign-off reads beside the slow view of the abstract step.
MODULE_CORNER_LIBS := $(MODULE_PNR_DIR)/$(MODULE)_tt.lib $(MODULE_PNR_DIR)/$(MODULE)_ff.lib

$(MODULE_PNR_DIR)/$(MODULE)_%.lib: $(MODULE_PNR_DIR)/7_detail_place.odb flow/top_block_views.tcl $(FLOW_SETTINGS) $(MODULE_SDC)
	$(call pnr_run,flow/top_block_views.tcl,$(MODULE_PNR_DIR)/views_$*.log,$(module_env) \
	  FLOW_STAGE_IN=$< FLOW_VIEW_CORNER=$* FLOW_VIEW_LIB=$@)

# ---- Layout -----------------------------------------------------------------
TOP_PNR_DIR := $(FLOW_DIR)/$(TOP)/pnr

top_env = FLOW_DESIGN=$(TOP) FLOW_PLATFORM_DIR=$(PLATFORM_DIR) \
          FLOW_RESULTS_DIR=$(TOP_PNR_DIR) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
          FLOW_BLOCK_LEF=$(MODULE_LEF) FLOW_BLOCK_LIB=$(MODULE_LIB)

place-top: $(TOP_PNR_DIR)/4_place.odb

$(TOP_PNR_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(MODULE_LEF) $(TOP_SDC) flow/top_floorplan.tcl $(TOP_SETTINGS)
	mkdir -p $(TOP_PNR_DIR)
	$(call pnr_run,flow/top_floorplan.tcl,$(TOP_PNR_DIR)/1_floorplan.log,$(top_env))

# Stage 4 keeps the name of the placed checkpoint, 4_place, and runs the scan
# swap, global placement and chain stitching as its steps 4_1 to 4_3.
define top_stage
$(TOP_PNR_DIR)/$(1).odb: $(TOP_PNR_DIR)/$(2).odb flow/$(3).tcl $(TOP_SETTINGS) $(TOP_SDC)
	$$(call pnr_run,flow/$(3).tcl,$(TOP_PNR_DIR)/$(1).log,$$(top_env) FLOW_STAGE_IN=$$<)
endef

$(eval $(call top_stage,2_io,1_floorplan,top_io))
$(eval $(call top_stage,3_pdn,2_io,top_pdn))
$(eval $(call top_stage,4_1_scan_swap,3_pdn,top_scan_swap))
$(eval $(call top_stage,4_2_global_place,4_1_scan_swap,top_global_place))
$(eval $(call top_stage,4_3_scan_stitch,4_2_global_place,top_scan_stitch))
$(eval $(call top_stage,4_place,4_3_scan_stitch,top_place))

$(TOP_PNR_DIR)/4_place.def: $(TOP_PNR_DIR)/4_place.odb

# ---- Checks -----------------------------------------------------------------
check-stage-top: $(TOP_PNR_DIR)/4_3_scan_stitch.odb flow/check_stage.tcl
	$(call pnr_run,flow/check_stage.tcl,$(TOP_PNR_DIR)/check_stage.log,$(top_env) FLOW_STAGE_IN=$<)
	@grep -E '^(PASS|FAIL)' $(TOP_PNR_DIR)/check_stage.log

check-floorplan-top: $(TOP_PNR_DIR)/4_place.odb flow/check_floorplan.tcl flow/top_check_floorplan.tcl
	$(call pnr_run,flow/check_floorplan.tcl,$(TOP_PNR_DIR)/check_floorplan.log,$(top_env) FLOW_STAGE_IN=$<)
	@grep -E '^(PASS|FAIL|check_floorplan)' $(TOP_PNR_DIR)/check_floorplan.log

# The check must fail on a placement with known faults.
check-floorplan-top-bad: $(TOP_PNR_DIR)/4_place.odb flow/check_floorplan.tcl flow/top_check_floorplan.tcl
	@if $(call pnr_cmd,flow/check_floorplan.tcl,$(TOP_PNR_DIR)/check_floorplan_bad.log,$(top_env) \
	  FLOW_STAGE_IN=$< FLOW_CHECK_EDIT=tests/cases/floorplan/bad_top_floorplan.tcl); then \
	  echo "check-floorplan-top-bad: the check passed a faulty floorplan"; exit 1; fi
	grep -E '^FAIL' $(TOP_PNR_DIR)/check_floorplan_bad.log

# ---- Pictures ---------------------------------------------------------------
picture-top: $(TOP_PNR_DIR)/4_place.odb
	$(call view_run,flow/picture.tcl,$(TOP_PNR_DIR)/picture.log,$(top_env) \
	  FLOW_PICTURE_DEF=$(TOP_PNR_DIR)/4_place.def FLOW_PICTURE=$(TOP_PNR_DIR)/reports/4_place.png)
