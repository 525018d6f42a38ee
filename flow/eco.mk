# -----------------------------------------------------------------------------
# eco.mk  Metal-only ECO stage and its spare cell drill
# -----------------------------------------------------------------------------
# A metal-only fix is a list of edits (eco/*.edits) applied by
# flow/metal_eco.tcl to a copy of a level's routed database. The drill uses
# spare cells alone, keeps the function, and is not released.

.PHONY: drill drill-module drill-top drill-signoff drill-signoff-module drill-signoff-top

DRILL_MODULE_DIR   := $(FLOW_DIR)/$(MODULE_LEVEL)/drill
DRILL_MODULE_FINAL := $(DRILL_MODULE_DIR)/14_eco
DRILL_TOP_DIR      := $(FLOW_DIR)/$(TOP_LEVEL)/drill
DRILL_TOP_FINAL    := $(DRILL_TOP_DIR)/14_eco

drill: drill-module drill-top

# ---- Module -----------------------------------------------------------------
drill-module: $(DRILL_MODULE_FINAL).odb

$(DRILL_MODULE_FINAL).odb: $(MODULE_FINAL).odb $(MODULE_FINAL).spef eco/drill_$(MODULE).edits flow/metal_eco.tcl \
                           $(BACKEND_TCL) $(FLOW_SETTINGS) $(MODULE_SDC)
	@mkdir -p $(DRILL_MODULE_DIR)
	$(call pnr_run,flow/metal_eco.tcl,$(DRILL_MODULE_DIR)/14_eco.log,$(backend_env) FLOW_RESULTS_DIR=$(DRILL_MODULE_DIR) \
	  FLOW_STAGE_IN=$< FLOW_BASE_SPEF=$(MODULE_FINAL).spef FLOW_ECO_EDITS=eco/drill_$(MODULE).edits)
	@grep -E '^metal_eco:' $(DRILL_MODULE_DIR)/14_eco.log

$(DRILL_MODULE_FINAL).def $(DRILL_MODULE_FINAL).v $(DRILL_MODULE_FINAL).spef: $(DRILL_MODULE_FINAL).odb
	@test -f $@

$(DRILL_MODULE_DIR)/$(MODULE).gds: $(DRILL_MODULE_FINAL).def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --empty $(GDS_EMPTY_CELLS) --top $(MODULE) -o $@

# ---- Top --------------------------------------------------------------------
drill-top: $(DRILL_TOP_FINAL).odb

$(DRILL_TOP_FINAL).odb: $(TOP_FINAL).odb $(TOP_FINAL).spef eco/drill_$(TOP).edits flow/metal_eco.tcl \
                        $(TOP_BACKEND_TCL) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_BLOCK_LIBS)
	@mkdir -p $(DRILL_TOP_DIR)
	$(call pnr_run,flow/metal_eco.tcl,$(DRILL_TOP_DIR)/14_eco.log,$(top_backend_env) FLOW_RESULTS_DIR=$(DRILL_TOP_DIR) \
	  FLOW_STAGE_IN=$< FLOW_BASE_SPEF=$(TOP_FINAL).spef FLOW_ECO_EDITS=eco/drill_$(TOP).edits)
	@grep -E '^metal_eco:' $(DRILL_TOP_DIR)/14_eco.log

$(DRILL_TOP_FINAL).def $(DRILL_TOP_FINAL).v $(DRILL_TOP_FINAL).spef: $(DRILL_TOP_FINAL).odb
	@test -f $@

$(DRILL_TOP_DIR)/$(TOP).gds: $(DRILL_TOP_FINAL).def $(MODULE_GDS) $(TOP_BLOCK_LEF) scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(TOP_BLOCK_LEF) --gds $(CELL_GDS) --block $(MODULE)=$(MODULE_GDS) \
	  --top $(TOP) -o $@

# ---- Drill sign-off ---------------------------------------------------------
# Frozen against the released layout, equivalence and RTL against the
# released RTL, routing and timing; each level in an out folder of its own.
DRILL_CHECKS := frozen,equiv,rtl,placement,routing,antenna,corners,parasitics,slack,clocks,electrical

drill-signoff: drill-signoff-module drill-signoff-top

drill-signoff-module: $(DRILL_MODULE_FINAL).def $(DRILL_MODULE_DIR)/$(MODULE).gds $(MODULE_FINAL).def $(MODULE_NETLIST)
	$(SIGNOFF) run signoff/drill/$(MODULE_LEVEL).toml -j $(SIGNOFF_JOBS) --only $(DRILL_CHECKS) \
	  --out $(SIGNOFF_OUT)/$(MODULE_LEVEL).drill

drill-signoff-top: $(DRILL_TOP_FINAL).def $(DRILL_TOP_DIR)/$(TOP).gds $(TOP_FINAL).def $(TOP_NETLIST) $(TOP_BLOCK_LIBS)
	$(SIGNOFF) run signoff/drill/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) --only $(DRILL_CHECKS) \
	  --out $(SIGNOFF_OUT)/$(TOP_LEVEL).drill

# ---- Interface of release 1.3 -------------------------------------------------
# The frozen check of each level compares the layout with interface/LEVEL.def,
# which holds the die, rows, macros and pins of release 1.3's final layout.
# It is written once from a build of commit 7f09ee8 (release 1.3), whose
# final layouts are the ECO stage's: RELEASE_BUILD names that build folder.
.PHONY: interface-extract
RELEASE_BUILD ?=

interface-extract:
	@test -n "$(RELEASE_BUILD)" || { echo "interface-extract: RELEASE_BUILD is not set"; exit 1; }
	$(PYTHON) scripts/interface_extract.py $(RELEASE_BUILD)/flow/$(MODULE)/eco/14_eco.def interface/$(MODULE).def \
	  --release 1.3 --macro fakeram7_128x64
	$(PYTHON) scripts/interface_extract.py $(RELEASE_BUILD)/flow/$(TOP)/eco/14_eco.def interface/$(TOP).def \
	  --release 1.3 --macro $(MODULE)

# ---- Faulty fix ---------------------------------------------------------------
# The stage must stop on a fix that leaves a net without a driver.
.PHONY: metal-eco-bad
METAL_ECO_BAD_DIR := $(FLOW_DIR)/$(MODULE_LEVEL)/metal_eco_bad

metal-eco-bad: $(MODULE_FINAL).odb $(MODULE_FINAL).spef
	@mkdir -p $(METAL_ECO_BAD_DIR)
	@if $(call pnr_cmd,flow/metal_eco.tcl,$(METAL_ECO_BAD_DIR)/14_eco.log,$(backend_env) FLOW_RESULTS_DIR=$(METAL_ECO_BAD_DIR) \
	  FLOW_STAGE_IN=$< FLOW_BASE_SPEF=$(MODULE_FINAL).spef FLOW_ECO_EDITS=tests/cases/eco/undriven_net.edits); then \
	  echo "metal-eco-bad: the stage took a net without a driver"; exit 1; fi
	@grep -q 'undriven_input has 0 drivers' $(METAL_ECO_BAD_DIR)/14_eco.log \
	  || { echo "metal-eco-bad: the stage stopped for another reason"; tail -3 $(METAL_ECO_BAD_DIR)/14_eco.log; exit 1; }
	@echo "metal-eco-bad: a net without a driver stops the stage as it must"
