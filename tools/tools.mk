# -----------------------------------------------------------------------------
# tools.mk  Synthesis and layout tool commands
# -----------------------------------------------------------------------------

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= laypnr
SYNTH_TCL  := tools/synth.tcl

# ---- Synthesis --------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and the SDF cells are put in by the
# scan swap after the floorplan, so synthesis may not use them.
SYNTH_DONT_USE ?= $(strip *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* ICGx*DC_* $(GRADE_SYNTH_DONT_USE))
SYNTH_EFFORT   ?= medium

# The constraints source the sign-off helper, which lives beside the
# signoff command.
SIGNOFF_HOME    ?= $(realpath $(dir $(realpath $(shell command -v signoff)))/..)
SIGNOFF_SDC_TCL ?= $(SIGNOFF_HOME)/sdc.tcl
export SIGNOFF_SDC_TCL

# $(call synth_run,TOP,SOURCES,PARAMS,SDC,OUT_DIR)
define synth_run
	@echo "synthesis: $(1) $(3) -> $(5)"
	@mkdir -p $(5)
	@SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_PARAMS='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(THREADS)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	SYNTH_NETLIST='$(5)/$(1).v' SYNTH_REPORT_DIR='$(5)/reports' SYNTH_STAGES='$(5)/stages' \
	TMPDIR=/tmp $(SYNTH_EXE) $(SYNTH_TCL) > $(5)/synth.log 2>&1 \
	  || { tail -20 $(5)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|ERROR' $(5)/synth.log || true
endef

# ---- Layout -----------------------------------------------------------------
# $(call pnr_cmd,SCRIPT,LOG,ENV) is the bare command, and pnr_run also shows
# the errors when it fails.
pnr_cmd = $(3) $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1

define pnr_run
	@echo "layout: $(1) -> $(2)"
	@$(call pnr_cmd,$(1),$(2),$(3)) \
	  || { grep -E '^(ERROR|Error|FAIL)' $(2) | head -20; tail -5 $(2); exit 1; }
endef

# ---- Pictures ---------------------------------------------------------------
# The layout tool draws no picture, so OpenROAD reads the DEF for it.
VIEW_EXE ?= openroad

define view_run
	$(3) QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1
endef

# ---- Hooks ------------------------------------------------------------------
FLOW_PNR_HOOK ?= tools/pnr_hook.tcl
export FLOW_PNR_HOOK
