# -----------------------------------------------------------------------------
# Makefile  Build of Pibgorn-D2D from RTL to placed layout
# -----------------------------------------------------------------------------

MODULE  := d2d_module
TOP     := pibgorn_d2d
THREADS ?= 8

BUILD_DIR    := build
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
FLOW_DIR     := $(BUILD_DIR)/flow
PYTHON       ?= python3

# ---- Grade ------------------------------------------------------------------
# GRADE=1g2 builds the 1.2 GHz grade, whose levels d2d_module_1g2 and
# pibgorn_d2d_1g2 have their own constraints, build folders and sign-off
# configurations. The designs keep their names, so the grade's top
# instantiates d2d_module and reads the grade module's views.
GRADE        ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
MODULE_LEVEL := $(MODULE)$(GRADE_SUFFIX)
TOP_LEVEL    := $(TOP)$(GRADE_SUFFIX)
GRADE_ENV      := $(if $(GRADE),FLOW_GRADE=$(GRADE))
# Only GRADE chooses the grade: a FLOW_GRADE left in the caller's
# environment never reaches the 1.0 GHz recipes.
unexport FLOW_GRADE
GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).tcl)

# Layout runs repeat exactly only at a fixed thread count. The committed
# figures come from the module built on 4 threads and the top on 7.
$(FLOW_DIR)/$(MODULE_LEVEL)/%: THREADS = 4
$(FLOW_DIR)/$(TOP_LEVEL)/%: THREADS = 7

.DEFAULT_GOAL := place-module
.DELETE_ON_ERROR:
.PHONY: platform synth-module synth-top synth-depths place-module place-top \
        check-floorplan check-floorplan-bad check-no-64x256 check-no-64x256-bad picture-module picture-top module-views clean

# ---- Platform ---------------------------------------------------------------
PLATFORM_STAMP := $(PLATFORM_DIR).stamp

platform:
	scripts/setup_platform.sh $(PLATFORM_DIR)

$(PLATFORM_STAMP):
	scripts/setup_platform.sh $(PLATFORM_DIR)

# ---- Libraries --------------------------------------------------------------
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
VT_NAMES  := RVT LVT SLVT
SYNTH_LIBS = $(foreach vt,$(VT_NAMES), \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(LIB_DIR)/fakeram7_128x64.lib

include tools/tools.mk

# ---- Constraints ------------------------------------------------------------
# Trials before the project's constraints exist read a scratch SDC from the
# build folder.
sdc_of = $(firstword $(wildcard constraints/$(1).$(2).sdc) $(FLOW_DIR)/scratch/$(1).$(2).sdc)

MODULE_SDC := $(call sdc_of,$(MODULE_LEVEL),func)
TOP_SDC    := $(call sdc_of,$(TOP_LEVEL),func)

# Scan shift runs at 100 MHz in both grades, under one set of constraints.
MODULE_SHIFT_SDC := constraints/$(MODULE).shift.sdc
TOP_SHIFT_SDC    := constraints/$(TOP).shift.sdc

# ---- Synthesis --------------------------------------------------------------
MODULE_SOURCES ?= $(shell $(PYTHON) scripts/design_sources.py $(MODULE_LEVEL))
TOP_SOURCES    ?= $(shell $(PYTHON) scripts/design_sources.py $(TOP_LEVEL))
DESKEW_DEPTH  ?=
DEPTHS        := 4 5 6

MODULE_SYNTH_DIR := $(FLOW_DIR)/$(MODULE_LEVEL)/synth
MODULE_NETLIST   := $(MODULE_SYNTH_DIR)/$(MODULE).v
MODULE_PNR_DIR   := $(FLOW_DIR)/$(MODULE_LEVEL)/pnr

synth-module: $(MODULE_NETLIST)

# A grade's module maps its flip-flops and clock gates to RVT, the release
# threshold, and leaves faster ones to the layout's repair where a path
# needs them. The top's synthesis keeps its own choice, which at the grade
# took 61 of 8,445 flip-flops faster than RVT against 17 in release 1.5,
# because its egress select registers feed the fabric outputs' 417 ps.
GRADE_SYNTH_DONT_USE :=
$(MODULE_NETLIST): GRADE_SYNTH_DONT_USE := $(if $(GRADE),DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL)

$(MODULE_NETLIST): $(PLATFORM_STAMP) $(MODULE_SOURCES) $(MODULE_SDC) $(SYNTH_TCL) tools/tools.mk
	$(call synth_run,$(MODULE),$(MODULE_SOURCES),$(if $(DESKEW_DEPTH),DESKEW_DEPTH=$(DESKEW_DEPTH)),$(MODULE_SDC),$(MODULE_SYNTH_DIR))
	$(PYTHON) scripts/netlist_stats.py $@ $(MODULE) $(PLATFORM_DIR) | tee $(MODULE_SYNTH_DIR)/reports/stats.rpt
	$(PYTHON) scripts/check_no_64x256.py $@

# Cell counts across the accepted deskew depths
synth-depths: $(foreach depth,$(DEPTHS),$(FLOW_DIR)/$(MODULE)/synth_depth$(depth)/reports/stats.rpt)
	@for depth in $(DEPTHS); do \
	  printf 'DESKEW_DEPTH=%s  ' $$depth; grep -E '^total' $(FLOW_DIR)/$(MODULE)/synth_depth$$depth/reports/stats.rpt; \
	done

$(FLOW_DIR)/$(MODULE)/synth_depth%/reports/stats.rpt: $(PLATFORM_STAMP) $(MODULE_SOURCES) $(MODULE_SDC) $(SYNTH_TCL)
	$(call synth_run,$(MODULE),$(MODULE_SOURCES),DESKEW_DEPTH=$*,$(MODULE_SDC),$(FLOW_DIR)/$(MODULE)/synth_depth$*)
	$(PYTHON) scripts/netlist_stats.py $(FLOW_DIR)/$(MODULE)/synth_depth$*/$(MODULE).v $(MODULE) $(PLATFORM_DIR) > $@

# The top's rules stand in flow/top.mk.

# ---- Module layout ----------------------------------------------------------
MODULE_STAGES  := 1_floorplan 2_io 3_pdn 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place
FLOW_SETTINGS  := flow/settings.tcl $(GRADE_SETTINGS)
# Cell area measured after a placement; empty means an estimate from synthesis.
PLACED_CELL_AREA ?=

module_env = $(GRADE_ENV) FLOW_DESIGN=$(MODULE) FLOW_PLATFORM_DIR=$(PLATFORM_DIR) \
             FLOW_RESULTS_DIR=$(MODULE_PNR_DIR) FLOW_NETLIST=$(MODULE_NETLIST) \
             FLOW_SDC=$(MODULE_SDC) FLOW_PLACED_CELL_AREA=$(PLACED_CELL_AREA)

place-module: $(MODULE_PNR_DIR)/7_detail_place.odb

$(MODULE_PNR_DIR)/1_floorplan.odb: $(MODULE_NETLIST) $(MODULE_SDC) flow/floorplan.tcl $(FLOW_SETTINGS)
	mkdir -p $(MODULE_PNR_DIR)
	$(call pnr_run,flow/floorplan.tcl,$(MODULE_PNR_DIR)/1_floorplan.log,$(module_env))

# Each stage reads the checkpoint of the one before, so make restarts from
# the first stage whose script or input changed.
define module_stage
$(MODULE_PNR_DIR)/$(1).odb: $(MODULE_PNR_DIR)/$(2).odb flow/$(3).tcl $(FLOW_SETTINGS) $(MODULE_SDC)
	$$(call pnr_run,flow/$(3).tcl,$(MODULE_PNR_DIR)/$(1).log,$$(module_env) FLOW_STAGE_IN=$$<)
endef

$(eval $(call module_stage,2_io,1_floorplan,io))
$(eval $(call module_stage,3_pdn,2_io,pdn))
$(eval $(call module_stage,4_scan_swap,3_pdn,scan_swap))
$(eval $(call module_stage,5_global_place,4_scan_swap,global_place))
$(eval $(call module_stage,6_scan_stitch,5_global_place,scan_stitch))
$(eval $(call module_stage,7_detail_place,6_scan_stitch,detail_place))
$(MODULE_PNR_DIR)/7_detail_place.odb: flow/spare_cells.tcl

# ---- Module views -----------------------------------------------------------
MODULE_LEF := $(MODULE_PNR_DIR)/$(MODULE).lef
MODULE_LIB := $(MODULE_PNR_DIR)/$(MODULE).lib

module-views: $(MODULE_LEF)

$(MODULE_LEF): $(MODULE_PNR_DIR)/7_detail_place.odb flow/abstract.tcl $(FLOW_SETTINGS)
	$(call pnr_run,flow/abstract.tcl,$(MODULE_PNR_DIR)/abstract.log,$(module_env) FLOW_STAGE_IN=$<)

$(MODULE_LIB): $(MODULE_LEF)
	@test -f $@

# ---- Checks -----------------------------------------------------------------
check-floorplan: $(MODULE_PNR_DIR)/7_detail_place.odb
	$(call pnr_run,flow/check_floorplan.tcl,$(MODULE_PNR_DIR)/check_floorplan.log,$(module_env) FLOW_STAGE_IN=$<)
	@grep -E '^(PASS|FAIL|check_floorplan)' $(MODULE_PNR_DIR)/check_floorplan.log

# The check must fail on a placement with known faults.
check-floorplan-bad: $(MODULE_PNR_DIR)/7_detail_place.odb
	@if $(call pnr_cmd,flow/check_floorplan.tcl,$(MODULE_PNR_DIR)/check_floorplan_bad.log,$(module_env) \
	  FLOW_STAGE_IN=$< FLOW_CHECK_EDIT=tests/cases/floorplan/bad_floorplan.tcl); then \
	  echo "check-floorplan-bad: the check passed a faulty floorplan"; exit 1; fi
	grep -E '^FAIL' $(MODULE_PNR_DIR)/check_floorplan_bad.log

check-no-64x256: $(MODULE_NETLIST) $(MODULE_PNR_DIR)/7_detail_place.odb
	$(PYTHON) scripts/check_no_64x256.py $(MODULE_NETLIST) $(MODULE_PNR_DIR)/7_detail_place.def \
	  $(PLATFORM_DIR)/lef $(PLATFORM_DIR)/lib $(PLATFORM_DIR)/verilog $(PLATFORM_DIR)/ram \
	  $(wildcard $(MODULE_LEF) $(TOP_NETLIST) $(FLOW_DIR)/$(TOP)/pnr/4_place.def)

# The check must fail on each kept case of the withdrawn macro.
check-no-64x256-bad:
	@for case in tests/cases/no_64x256/*old*; do \
	  if $(PYTHON) scripts/check_no_64x256.py $$case > /dev/null; then \
	    echo "check-no-64x256-bad: $$case passed"; exit 1; fi; \
	  echo "check-no-64x256-bad: $$case fails as it must"; \
	done

# ---- Pictures ---------------------------------------------------------------
picture-module: $(MODULE_PNR_DIR)/7_detail_place.odb
	$(call view_run,flow/picture.tcl,$(MODULE_PNR_DIR)/picture.log,$(module_env) \
	  FLOW_PICTURE_DEF=$(MODULE_PNR_DIR)/7_detail_place.def FLOW_PICTURE=$(MODULE_PNR_DIR)/reports/7_detail_place.png)

# ---- Top level and equivalence ---------------------------------------------
include flow/top.mk
include tools/equivalence.mk

# ---- Stage checks -----------------------------------------------------------
# The CI flow ends at the stitched global placement, which must have no
# unconstrained endpoint, no constraint that matches nothing, no illegal
# macro and no open supply pin.
check-stage-module: $(MODULE_PNR_DIR)/6_scan_stitch.odb flow/check_stage.tcl
	$(call pnr_run,flow/check_stage.tcl,$(MODULE_PNR_DIR)/check_stage.log,$(module_env) FLOW_STAGE_IN=$<)
	@grep -E '^(PASS|FAIL)' $(MODULE_PNR_DIR)/check_stage.log

# The check must fail on a stage with known faults.
check-stage-module-bad: $(MODULE_PNR_DIR)/6_scan_stitch.odb flow/check_stage.tcl
	@if $(call pnr_cmd,flow/check_stage.tcl,$(MODULE_PNR_DIR)/check_stage_bad.log,$(module_env) \
	  FLOW_STAGE_IN=$< FLOW_SDC=tests/cases/stage/bad_stage.sdc FLOW_CHECK_EDIT=tests/cases/stage/bad_stage.tcl); then \
	  echo "check-stage-module-bad: the check passed a faulty stage"; exit 1; fi
	grep -E '^FAIL' $(MODULE_PNR_DIR)/check_stage_bad.log

# ---- Early sign-off ---------------------------------------------------------
# The module is judged on its placed DEF and the top on its own, with the
# placed module's views at each corner.
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_OUT  := $(BUILD_DIR)/signoff

early: early-module early-top

early-module: $(MODULE_PNR_DIR)/7_detail_place.odb
	$(SIGNOFF) run signoff/$(MODULE_LEVEL).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(MODULE_LEVEL).early \
	  --early $(MODULE_PNR_DIR)/7_detail_place.def

early-top: $(TOP_PNR_DIR)/4_place.odb $(MODULE_CORNER_LIBS)
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP_LEVEL).early \
	  --early $(TOP_PNR_DIR)/4_place.def

# ---- Continuous integration -------------------------------------------------
# Each step runs in its own make, so that one failure does not stop the
# others, and its log stands in build/ci.
CI_DIR   := $(BUILD_DIR)/ci$(GRADE_SUFFIX)
CI_STEPS := signoff-top signoff-module check-stage-module equivalence-module \
            early-module early-top check-floorplan check-floorplan-top \
            signoff-grade-top signoff-grade-module handshake-stale retry-count

.PHONY: ci early early-module early-top signoff-top signoff-module check-stage-module check-stage-module-bad \
        signoff-grade-top signoff-grade-module

signoff-top:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP_LEVEL).ci --only lock,design,bench,coverage,mutants

signoff-module:
	$(SIGNOFF) run signoff/$(MODULE_LEVEL).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(MODULE_LEVEL).ci --only lock,design,bench,coverage,mutants

# The 1.2 GHz grade has release 1.5's RTL, so its coverage and mutants are
# those of the 1.0 GHz levels, and CI runs its lock, design and bench items.
CI_GRADE := 1g2

signoff-grade-top:
	$(SIGNOFF) run signoff/$(TOP)_$(CI_GRADE).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP)_$(CI_GRADE).ci --only lock,design,bench

signoff-grade-module:
	$(SIGNOFF) run signoff/$(MODULE)_$(CI_GRADE).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(MODULE)_$(CI_GRADE).ci --only lock,design,bench

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; tail -15 $(CI_DIR)/$$step.log; \
	  fi; \
	  echo "ci: $$result $$step in $$(($$(date +%s) - begin)) s"; \
	done; \
	echo "ci: $$(($$(date +%s) - start)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR)/$(MODULE_LEVEL) $(FLOW_DIR)/$(TOP_LEVEL)

include flow/module_backend.mk
include flow/eco.mk
include flow/spares.mk
include tests/checks.mk

# ---- Protocol models --------------------------------------------------------
# Outside CI: each model runs within five minutes.
.PHONY: model
model:
	model/run_models.sh
include flow/handoff.mk
include flow/grade.mk
