# -----------------------------------------------------------------------------
# top.mk  Top-level synthesis, layout and checks
# -----------------------------------------------------------------------------

.PHONY: synth-top place-top check-floorplan-top check-floorplan-top-bad \
        check-stage-top picture-top

# ---- Module views -----------------------------------------------------------
# The top reads the routed module through its abstract and one timing view
# for each corner, each written in a session of its own.
TOP_BLOCK_VIEW_DIR := $(MODULE_PNR_DIR)/views
TOP_BLOCK_LEF      := $(TOP_BLOCK_VIEW_DIR)/$(MODULE).lef
TOP_BLOCK_LIB      := $(TOP_BLOCK_VIEW_DIR)/$(MODULE)_ss.lib
TOP_BLOCK_LIBS     := $(foreach corner,ss tt ff,$(TOP_BLOCK_VIEW_DIR)/$(MODULE)_$(corner).lib)
TOP_BLOCK_DEF      := $(MODULE_PNR_DIR)/13_final.def

TOP_SETTINGS := flow/top_settings.tcl $(FLOW_SETTINGS)

# ---- Synthesis --------------------------------------------------------------
TOP_SYNTH_DIR := $(FLOW_DIR)/$(TOP_LEVEL)/synth
TOP_NETLIST   := $(TOP_SYNTH_DIR)/$(TOP).v

synth-top: $(TOP_NETLIST)

# The top reads the module as a hardened cell through its timing model, so
# the module's own RTL is left out of the top's sources.
TOP_BLOCK_SOURCES = $(filter-out rtl/$(MODULE).v,$(TOP_SOURCES))

# private, so that the module's synthesis, a prerequisite, reads no view of
# itself when make builds the top first.
$(TOP_NETLIST): private SYNTH_LIBS += $(TOP_BLOCK_LIB)
$(TOP_NETLIST): $(PLATFORM_STAMP) $(TOP_SOURCES) $(TOP_SDC) $(SYNTH_TCL) tools/tools.mk $(TOP_BLOCK_LIB)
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
TOP_PNR_DIR := $(FLOW_DIR)/$(TOP_LEVEL)/pnr

top_env = $(GRADE_ENV) FLOW_DESIGN=$(TOP) FLOW_PLATFORM_DIR=$(PLATFORM_DIR) \
          FLOW_RESULTS_DIR=$(TOP_PNR_DIR) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) \
          FLOW_BLOCK_LEF=$(TOP_BLOCK_LEF) FLOW_BLOCK_LIB=$(TOP_BLOCK_LIB) \
          FLOW_BLOCK_DEF=$(TOP_BLOCK_DEF)

place-top: $(TOP_PNR_DIR)/4_place.odb

$(TOP_PNR_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_BLOCK_LEF) $(TOP_SDC) flow/top_floorplan.tcl $(TOP_SETTINGS)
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
# The extra straps follow the macro columns of the routed module.
$(TOP_PNR_DIR)/3_pdn.odb: $(TOP_BLOCK_DEF)
$(eval $(call top_stage,4_1_scan_swap,3_pdn,top_scan_swap))
$(eval $(call top_stage,4_2_global_place,4_1_scan_swap,top_global_place))
$(eval $(call top_stage,4_3_scan_stitch,4_2_global_place,top_scan_stitch))
$(eval $(call top_stage,4_place,4_3_scan_stitch,top_place))
$(TOP_PNR_DIR)/2_io.odb $(TOP_PNR_DIR)/4_place.odb: flow/spare_cells.tcl

$(TOP_PNR_DIR)/4_place.def: $(TOP_PNR_DIR)/4_place.odb
	@test -f $@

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

# ---- Back end ---------------------------------------------------------------
# Scan enable is left free after placement, so that hold repair also sees
# the shift paths. Each stage reads the module view of each of its corners.
TOP_BACKEND_TCL := flow/top_backend.tcl flow/backend.tcl $(FLOW_PNR_HOOK)
TOP_MODULE_FINAL := $(MODULE_PNR_DIR)/13_final
TOP_FINAL       := $(TOP_PNR_DIR)/13_final

.PHONY: cts-top repair-top groute-top route-top eco-top final-top gds-top picture-top-route flat-timing

top_backend_env = $(top_env) FLOW_SCAN_FREE=1 FLOW_BLOCK_VIEW_DIR=$(TOP_BLOCK_VIEW_DIR)

define top_backend_stage
$(TOP_PNR_DIR)/$(1).odb: $(TOP_PNR_DIR)/$(2).odb flow/$(3).tcl $(TOP_BACKEND_TCL) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_BLOCK_LIBS)
	$$(call pnr_run,flow/$(3).tcl,$(TOP_PNR_DIR)/$(1).log,$$(top_backend_env) FLOW_STAGE_IN=$$<)
endef

$(eval $(call top_backend_stage,8_cts,4_place,top_cts))
$(eval $(call top_backend_stage,9_repair,8_cts,top_repair))
$(eval $(call top_backend_stage,10_groute,9_repair,top_global_route))
$(eval $(call top_backend_stage,11_droute,10_groute,top_detail_route))
$(eval $(call top_backend_stage,12_eco,11_droute,top_eco))
$(eval $(call top_backend_stage,13_final,12_eco,top_final))

cts-top:    $(TOP_PNR_DIR)/8_cts.odb
repair-top: $(TOP_PNR_DIR)/9_repair.odb
groute-top: $(TOP_PNR_DIR)/10_groute.odb
route-top:  $(TOP_PNR_DIR)/11_droute.odb
eco-top:    $(TOP_PNR_DIR)/12_eco.odb
final-top:  $(TOP_FINAL).odb

$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef: $(TOP_FINAL).odb
	@test -f $@

# ---- GDS --------------------------------------------------------------------
# The top's GDS holds the routed module's own GDS in place of its abstract.
TOP_GDS        := $(TOP_PNR_DIR)/$(TOP).gds
TOP_MODULE_GDS := $(MODULE_PNR_DIR)/$(MODULE).gds
TOP_CELL_LEFS   = $(CELL_LEFS) $(TOP_BLOCK_LEF)

gds-top: $(TOP_GDS)

$(TOP_GDS): $(TOP_FINAL).def $(TOP_MODULE_GDS) scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_CELL_LEFS) --gds $(CELL_GDS) --block $(MODULE)=$(TOP_MODULE_GDS) \
	  --top $(TOP) -o $@

# ---- Merged layout ----------------------------------------------------------
# The top's final layout with the module's routed layout in place of each
# instance, extracted once, so that the top's M6 and M7 wires over a module
# couple to the module's own wires beneath them. Neither level's extraction
# holds that coupling.
MERGED_DIR     := $(TOP_PNR_DIR)/merged
MERGED_DEF     := $(MERGED_DIR)/$(TOP).def
MERGED_SPEF    := $(MERGED_DIR)/$(TOP).spef
MERGED_NETLIST := $(MERGED_DIR)/$(TOP).v

.PHONY: merged-layout merged-extract
merged-layout:  $(MERGED_DEF)
merged-extract: $(MERGED_SPEF) $(MERGED_NETLIST)

$(MERGED_DIR)/%: THREADS = 4

# The cell LEFs, which give the pin directions, come with the platform.
$(MERGED_DEF): $(TOP_FINAL).def $(TOP_MODULE_FINAL).def scripts/merge_def.py $(PLATFORM_STAMP)
	@mkdir -p $(MERGED_DIR)
	$(PYTHON) scripts/merge_def.py --top $(TOP_FINAL).def --module $(TOP_MODULE_FINAL).def \
	  --lef $(CELL_LEFS) -o $@ > $(MERGED_DIR)/merge.log; status=$$?; cat $(MERGED_DIR)/merge.log; exit $$status

$(MERGED_SPEF): $(MERGED_DEF) flow/flat_extract.tcl flow/top_backend.tcl flow/backend.tcl $(TOP_SETTINGS) \
                $(PLATFORM_STAMP) $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
	$(call pnr_run,flow/flat_extract.tcl,$(MERGED_DIR)/extract.log,$(top_env) FLOW_MERGED_DEF=$<)

$(MERGED_NETLIST): $(MERGED_SPEF)
	@test -f $@

# ---- Flat timing ------------------------------------------------------------
# The merged layout's netlist and extraction, one corner a session: setup
# at SS, hold at SS and FF. The ports count from the reference register's
# arrival as sign-off reads it, in flat. FLAT_PORT_REFERENCE=pin gives the
# timer the reference pin instead, the reading of releases up to 1.4, in
# flat_pin, which the 1.0 GHz target for flat setup is judged on.
FLAT_PORT_REFERENCE ?= arrival
FLAT_ARRIVAL_DIR := $(TOP_PNR_DIR)/flat
FLAT_PIN_DIR     := $(TOP_PNR_DIR)/flat_pin
FLAT_DIR         := $(if $(filter pin,$(FLAT_PORT_REFERENCE)),$(FLAT_PIN_DIR),$(FLAT_ARRIVAL_DIR))
FLAT_CORNERS     := ss_setup ss_hold ff_hold

flat-timing: $(foreach run,$(FLAT_CORNERS),$(FLAT_DIR)/$(run).rpt)
	@cat $(foreach run,$(FLAT_CORNERS),$(FLAT_DIR)/$(run).summary)

# The functional mode is timed as sign-off times it, with scan_en held.
FLAT_INPUTS := $(MERGED_NETLIST) $(MERGED_SPEF) flow/flat_timing.tcl flow/port_reference.tcl \
               $(TOP_SDC) $(MODULE_SDC) $(TOP_BACKEND_TCL)

define flat_run
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/flat_timing.tcl,$(dir $@)$*.log,$(top_env) FLOW_BLOCK_VIEW_DIR=$(TOP_BLOCK_VIEW_DIR) \
	  FLOW_FLAT_PORT_REFERENCE=$(1) \
	  FLOW_FLAT_RUN=$* FLOW_FLAT_DIR=$(dir $@) FLOW_MODULE_SDC=$(MODULE_SDC) \
	  FLOW_FLAT_NETLIST=$(MERGED_NETLIST) FLOW_FLAT_SPEF=$(MERGED_SPEF))
endef

$(FLAT_ARRIVAL_DIR)/%.rpt: $(FLAT_INPUTS)
	$(call flat_run,arrival)

$(FLAT_PIN_DIR)/%.rpt: $(FLAT_INPUTS)
	$(call flat_run,pin)

# ---- Pictures ---------------------------------------------------------------
picture-top-route: $(TOP_FINAL).odb
	$(call view_run,flow/picture.tcl,$(TOP_PNR_DIR)/picture_final.log,$(top_env) \
	  FLOW_PICTURE_DEF=$(TOP_FINAL).def FLOW_PICTURE=$(TOP_PNR_DIR)/reports/13_final.png)

# ---- Final timing -----------------------------------------------------------
# The routed top timed as sign-off times it: the functional mode with scan_en
# held, one corner a session with its own module view and port reference,
# on the final extraction.
TOP_TIMING_DIR  := $(TOP_PNR_DIR)/timing
TOP_TIMING_RUNS := ss_setup ss_hold ff_hold

.PHONY: final-timing-top
final-timing-top: $(foreach run,$(TOP_TIMING_RUNS),$(TOP_TIMING_DIR)/$(run).summary)
	@cat $^

$(TOP_TIMING_DIR)/%.summary: $(TOP_FINAL).odb flow/top_timing.tcl flow/port_reference.tcl $(TOP_BACKEND_TCL) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_BLOCK_LIBS)
	@mkdir -p $(TOP_TIMING_DIR)
	$(call pnr_run,flow/top_timing.tcl,$(TOP_TIMING_DIR)/$*.log,$(top_env) FLOW_BLOCK_VIEW_DIR=$(TOP_BLOCK_VIEW_DIR) \
	  FLOW_STAGE_IN=$< FLOW_TIMING_RUN=$* FLOW_TIMING_DIR=$(TOP_TIMING_DIR) FLOW_TIMING_SPEF=$(TOP_FINAL).spef)

# ---- Common path credit -----------------------------------------------------
# Module-to-egress hold paths of each lane, split into the derates' share and
# that of the libraries' input capacitance ranges.
.PHONY: common-path-top
common-path-top: $(foreach corner,ss ff,$(TOP_TIMING_DIR)/common_path_$(corner).summary)
	@cat $^

$(TOP_TIMING_DIR)/common_path_%.summary: $(TOP_FINAL).odb flow/top_common_path.tcl $(TOP_BACKEND_TCL) $(TOP_SDC) $(TOP_BLOCK_LIBS)
	@mkdir -p $(TOP_TIMING_DIR)
	$(call pnr_run,flow/top_common_path.tcl,$(TOP_TIMING_DIR)/common_path_$*.log,$(top_env) FLOW_BLOCK_VIEW_DIR=$(TOP_BLOCK_VIEW_DIR) \
	  FLOW_STAGE_IN=$< FLOW_TIMING_CORNER=$* FLOW_TIMING_DIR=$(TOP_TIMING_DIR) FLOW_TIMING_SPEF=$(TOP_FINAL).spef)

# ---- Clock tree loops -------------------------------------------------------
# The balancing loops of the clock tree stage must stop the flow and name
# what is left short when they run out of steps: the lane loop with one step
# allowed (release 1.2 took seven), the module pin loop with none and a lead
# of 0 ps, which every lane exceeds (release 1.5 took one step, and the
# trees of releases 1.6 and 2.1 none at the lead of 150 ps).
.PHONY: top-cts-steps-bad
STEPS_BAD_DIR := $(TOP_PNR_DIR)/steps_bad

top-cts-steps-bad: $(TOP_PNR_DIR)/4_place.odb
	@mkdir -p $(STEPS_BAD_DIR)/lane $(STEPS_BAD_DIR)/pin
	@if $(call pnr_cmd,flow/top_cts.tcl,$(STEPS_BAD_DIR)/lane/8_cts.log,$(top_backend_env) \
	  FLOW_STAGE_IN=$< FLOW_RESULTS_DIR=$(STEPS_BAD_DIR)/lane FLOW_LANE_STEPS=1); then \
	  echo "top-cts-steps-bad: the lane loop passed with one step"; exit 1; fi
	@if $(call pnr_cmd,flow/top_cts.tcl,$(STEPS_BAD_DIR)/pin/8_cts.log,$(top_backend_env) \
	  FLOW_STAGE_IN=$< FLOW_RESULTS_DIR=$(STEPS_BAD_DIR)/pin FLOW_PIN_STEPS=0 FLOW_PIN_LEAD=0); then \
	  echo "top-cts-steps-bad: the module pin loop passed with no step"; exit 1; fi
	grep -h -E 'top_cts: (step|lane|after)' $(STEPS_BAD_DIR)/lane/8_cts.log $(STEPS_BAD_DIR)/pin/8_cts.log
	@grep -q 'top_cts: after 1 steps the branches' $(STEPS_BAD_DIR)/lane/8_cts.log \
	  || { echo "top-cts-steps-bad: the lane loop failed for another reason"; exit 1; }
	@grep -q 'top_cts: after 0 steps the module pins' $(STEPS_BAD_DIR)/pin/8_cts.log \
	  || { echo "top-cts-steps-bad: the module pin loop failed for another reason"; exit 1; }
	@echo "top-cts-steps-bad: both loops stop the flow as they must"

# ---- Hold census ------------------------------------------------------------
# The cause of each hold delay cell of a top stage: its end, the start of
# that end's worst hold path at FF, and both registers' clock arrivals and
# branches. CENSUS_STAGE picks the stage (13_final by default; a stage
# before routing is timed on placement estimates).
.PHONY: hold-census-top
CENSUS_STAGE ?= 13_final
CENSUS_DIR   := $(TOP_PNR_DIR)/census

hold-census-top: $(CENSUS_DIR)/$(CENSUS_STAGE).rpt
	@cat $<

$(CENSUS_DIR)/%.rpt: $(TOP_PNR_DIR)/%.odb flow/hold_census.tcl scripts/hold_census.py $(TOP_BACKEND_TCL) $(TOP_SDC) $(TOP_BLOCK_LIBS)
	@mkdir -p $(CENSUS_DIR)
	$(call pnr_run,flow/hold_census.tcl,$(CENSUS_DIR)/$*.log,$(top_backend_env) FLOW_STAGE_IN=$< \
	  FLOW_TIMING_SPEF=$(if $(filter 13_final,$*),$(TOP_FINAL).spef,) FLOW_CENSUS_CSV=$(CENSUS_DIR)/$*.csv)
	$(PYTHON) scripts/hold_census.py --causes $(CENSUS_DIR)/$*.csv > $@

# ---- Flow-to-extraction correlation -----------------------------------------
# Hold at FF of a routed top read on placement estimates, on global routes
# with the port reference kept and read again, and on the extraction, with
# each end's slack in a table beside the report.
.PHONY: correlation-top
CORRELATION_DIR := $(TOP_PNR_DIR)/correlation

correlation-top: $(CORRELATION_DIR)/13_final.rpt
	@grep -v '^    ' $<

$(CORRELATION_DIR)/13_final.rpt: $(TOP_FINAL).odb $(TOP_FINAL).spef flow/top_correlation.tcl $(TOP_BACKEND_TCL) $(TOP_SDC) $(TOP_BLOCK_LIBS)
	@mkdir -p $(CORRELATION_DIR)
	$(call pnr_run,flow/top_correlation.tcl,$(CORRELATION_DIR)/13_final.log,$(top_backend_env) FLOW_STAGE_IN=$< \
	  FLOW_TIMING_SPEF=$(TOP_FINAL).spef FLOW_CORRELATION_RPT=$@)
	$(PYTHON) scripts/hold_census.py --correlation $(CORRELATION_DIR)/13_final.csv | tee -a $@
