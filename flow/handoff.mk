# -----------------------------------------------------------------------------
# handoff.mk  Hand-off views and the whole sign-off build
# -----------------------------------------------------------------------------

.PHONY: handoff views-top signoff signoff-module-full signoff-top-full own-checks

# ---- Top views --------------------------------------------------------------
# Each corner's timing view of the top is written in a session of its own,
# with the module view of the same corner, and the abstract with the SS view.
TOP_VIEW_DIR  := $(TOP_PNR_DIR)/views
TOP_VIEW_LIBS  = $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/$(TOP)_$(corner).lib)

views-top: $(TOP_VIEW_DIR)/$(TOP).lef $(TOP_VIEW_LIBS)

$(TOP_VIEW_DIR)/$(TOP)_%.lib: $(TOP_FINAL).odb $(TOP_FINAL).spef flow/top_views.tcl $(TOP_BACKEND_TCL) \
                              $(TOP_SETTINGS) $(TOP_SDC) $(TOP_BLOCK_LIBS)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call pnr_run,flow/top_views.tcl,$(TOP_VIEW_DIR)/views_$*.log,$(top_backend_env) \
	  FLOW_STAGE_IN=$< FLOW_VIEW_CORNER=$* FLOW_VIEW_DIR=$(TOP_VIEW_DIR))

$(TOP_VIEW_DIR)/$(TOP).lef: $(TOP_VIEW_DIR)/$(TOP)_ss.lib
	@test -f $@

# ---- Hand-off views ---------------------------------------------------------
# Both levels' GDS, abstracts, timing views at SS, TT and FF, final netlists,
# SPEF and the SDC of each mode, with the platform set-up script. ASAP7 has
# a single set of extraction rules, so one SPEF of each level serves every
# corner. Release 1.3 hands off the ECO stage's layouts and views.
HANDOFF_DIR   := $(BUILD_DIR)/handoff
HANDOFF_SDCS  := $(foreach level,$(MODULE) $(TOP),$(foreach mode,func shift,constraints/$(level).$(mode).sdc))
HANDOFF_VIEWS := $(foreach level,$(MODULE) $(TOP),$(level).gds $(level).lef \
                   $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib) $(level).v $(level).spef) \
                 $(notdir $(HANDOFF_SDCS))
WITHDRAWN     := fakeram7_64x256

$(MODULE_FINAL).spef: $(MODULE_FINAL).odb
	@test -f $@

RELEASE_MODULE_GDS  := $(ECO_MODULE_GDS)
RELEASE_TOP_GDS     := $(ECO_TOP_GDS)
RELEASE_MODULE_LEF  := $(ECO_MODULE_LEF)
RELEASE_TOP_LEF     := $(ECO_TOP_VIEW_DIR)/$(TOP).lef
RELEASE_MODULE_LIBS  = $(ECO_MODULE_LIBS)
RELEASE_TOP_LIBS     = $(ECO_TOP_LIBS)
RELEASE_MODULE      := $(ECO_MODULE_FINAL)
RELEASE_TOP         := $(ECO_TOP_FINAL)

# The name check passes over GDS files, so the GDS is searched for the
# withdrawn cell's name as text.
handoff: $(RELEASE_MODULE_GDS) $(RELEASE_TOP_GDS) $(RELEASE_MODULE_LEF) $(RELEASE_TOP_LEF) \
         $(RELEASE_MODULE_LIBS) $(RELEASE_TOP_LIBS) $(RELEASE_MODULE).v $(RELEASE_TOP).v \
         $(RELEASE_MODULE).spef $(RELEASE_TOP).spef $(HANDOFF_SDCS) scripts/setup_platform.sh
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(RELEASE_MODULE_GDS) $(RELEASE_TOP_GDS) $(RELEASE_MODULE_LEF) $(RELEASE_TOP_LEF) \
	  $(RELEASE_MODULE_LIBS) $(RELEASE_TOP_LIBS) $(HANDOFF_SDCS) scripts/setup_platform.sh $(HANDOFF_DIR)/
	cp $(RELEASE_MODULE).v    $(HANDOFF_DIR)/$(MODULE).v
	cp $(RELEASE_MODULE).spef $(HANDOFF_DIR)/$(MODULE).spef
	cp $(RELEASE_TOP).v       $(HANDOFF_DIR)/$(TOP).v
	cp $(RELEASE_TOP).spef    $(HANDOFF_DIR)/$(TOP).spef
	@missing=0; for name in $(HANDOFF_VIEWS) setup_platform.sh; do \
	  [ -s $(HANDOFF_DIR)/$$name ] || { echo "handoff: $$name is missing or empty"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	$(PYTHON) scripts/check_no_64x256.py $(addprefix $(HANDOFF_DIR)/,$(filter-out %.gds,$(HANDOFF_VIEWS)))
	@if grep -a -l $(WITHDRAWN) $(HANDOFF_DIR)/*.gds; then \
	  echo "handoff: the GDS above names $(WITHDRAWN)"; exit 1; fi
	ls -l $(HANDOFF_DIR)

# ---- Whole sign-off ---------------------------------------------------------
# Rebuilds release 1.2's databases, checks them against its DEFs, applies the
# release 1.3 ECO, runs the sign-off command on the module and then on the
# top, one whole run at a time, and the project's own checks.
signoff-module-full: check-eco-base $(ECO_MODULE_GDS) $(ECO_MODULE_LIBS) $(ECO_MODULE_NETLIST) $(ECO_BENCH_STAMP)
	$(SIGNOFF) run signoff/$(MODULE).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(MODULE)

signoff-top-full: signoff-module-full $(ECO_TOP_GDS) $(ECO_TOP_NETLIST)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP)

own-checks: scan-shift reset-x check-targets eco-flat-timing check-floorplan check-floorplan-top \
            scan-capture scan-capture-bad scan-enable-timing check-eco-base-bad top-cts-steps-bad

signoff: signoff-top-full own-checks handoff

# ---- Pictures for the records -----------------------------------------------
# The committed pictures under runs/pictures are made here, scaled down.
SCALE_PICTURE = convert $(1) -resize 400x -strip -colors 128 $(2)

.PHONY: pictures picture-eco-module picture-eco-top
pictures: picture-eco-module picture-eco-top
	mkdir -p runs/pictures
	$(call SCALE_PICTURE,$(ECO_MODULE_DIR)/reports/14_eco.png,runs/pictures/d2d_module_final.png)
	convert $(ECO_TOP_DIR)/reports/14_eco.png -resize 1000x -strip -colors 128 runs/pictures/pibgorn_d2d_final.png

picture-eco-module: $(ECO_MODULE_FINAL).odb
	$(call view_run,flow/picture.tcl,$(ECO_MODULE_DIR)/picture.log,$(eco_module_env) \
	  FLOW_PICTURE_DEF=$(ECO_MODULE_FINAL).def FLOW_PICTURE=$(ECO_MODULE_DIR)/reports/14_eco.png)

picture-eco-top: $(ECO_TOP_FINAL).odb
	$(call view_run,flow/picture.tcl,$(ECO_TOP_DIR)/picture.log,$(eco_top_env) \
	  FLOW_PICTURE_DEF=$(ECO_TOP_FINAL).def FLOW_PICTURE=$(ECO_TOP_DIR)/reports/14_eco.png)

# The top's early run reads the module's release 1.3 views at every corner.
early-top: $(ECO_MODULE_LEF) $(ECO_MODULE_LIBS)
