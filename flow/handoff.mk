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
# corner. Each level's spare map gives every spare cell, its place and the
# tie nets of its inputs.
HANDOFF_DIR   := $(BUILD_DIR)/handoff$(GRADE_SUFFIX)
HANDOFF_SDCS  := $(MODULE_SDC) $(MODULE_SHIFT_SDC) $(TOP_SDC) $(TOP_SHIFT_SDC)
HANDOFF_VIEWS := $(foreach level,$(MODULE) $(TOP),$(level).gds $(level).lef \
                   $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib) $(level).v $(level).spef) \
                 $(notdir $(HANDOFF_SDCS)) $(foreach level,$(MODULE) $(TOP),$(level).spares.csv)
WITHDRAWN     := fakeram7_64x256

$(MODULE_FINAL).spef: $(MODULE_FINAL).odb
	@test -f $@

# The name check passes over GDS files, so the GDS is searched for the
# withdrawn cell's name as text.
handoff: $(MODULE_GDS) $(TOP_GDS) $(MODULE_VIEW_DIR)/$(MODULE).lef $(TOP_VIEW_DIR)/$(TOP).lef \
         $(MODULE_VIEW_LIBS) $(TOP_VIEW_LIBS) $(MODULE_FINAL).v $(TOP_FINAL).v \
         $(MODULE_FINAL).spef $(TOP_FINAL).spef $(HANDOFF_SDCS) scripts/setup_platform.sh \
         $(MODULE_SPARE_MAP) $(TOP_SPARE_MAP)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(MODULE_GDS) $(TOP_GDS) $(MODULE_VIEW_DIR)/$(MODULE).lef $(TOP_VIEW_DIR)/$(TOP).lef \
	  $(MODULE_VIEW_LIBS) $(TOP_VIEW_LIBS) $(HANDOFF_SDCS) scripts/setup_platform.sh $(HANDOFF_DIR)/
	cp $(MODULE_FINAL).v    $(HANDOFF_DIR)/$(MODULE).v
	cp $(MODULE_FINAL).spef $(HANDOFF_DIR)/$(MODULE).spef
	cp $(TOP_FINAL).v       $(HANDOFF_DIR)/$(TOP).v
	cp $(TOP_FINAL).spef    $(HANDOFF_DIR)/$(TOP).spef
	cp $(MODULE_SPARE_MAP)  $(HANDOFF_DIR)/$(MODULE).spares.csv
	cp $(TOP_SPARE_MAP)     $(HANDOFF_DIR)/$(TOP).spares.csv
	@missing=0; for name in $(HANDOFF_VIEWS) setup_platform.sh; do \
	  [ -s $(HANDOFF_DIR)/$$name ] || { echo "handoff: $$name is missing or empty"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	$(PYTHON) scripts/check_no_64x256.py $(addprefix $(HANDOFF_DIR)/,$(filter-out %.gds,$(HANDOFF_VIEWS)))
	@if grep -a -l $(WITHDRAWN) $(HANDOFF_DIR)/*.gds; then \
	  echo "handoff: the GDS above names $(WITHDRAWN)"; exit 1; fi
	ls -l $(HANDOFF_DIR)

# ---- Whole sign-off ---------------------------------------------------------
# Rebuilds both levels to GDS, runs the sign-off command on the module and
# then on the top, one whole run at a time, and the project's own checks.
# SIGNOFF_RECORD=--record renews runs/signoff.csv with the run's figures.
SIGNOFF_RECORD ?=

signoff-module-full: $(MODULE_GDS) $(MODULE_VIEW_LIBS) $(MODULE_NETLIST) $(BENCH_STAMP)
	$(SIGNOFF) run signoff/$(MODULE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(MODULE_LEVEL)

signoff-top-full: signoff-module-full $(TOP_GDS) $(TOP_NETLIST)
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(TOP_LEVEL)

own-checks: scan-shift reset-x reset-test-mode handshake-stale handshake-stale-bad retry-count retry-count-bad check-targets flat-timing check-floorplan check-floorplan-top \
            scan-capture scan-capture-bad scan-enable-timing top-cts-steps-bad spare-map merged-layout-bad

signoff: signoff-top-full own-checks handoff

# ---- Pictures for the records -----------------------------------------------
# The committed pictures under runs/pictures are made here, scaled down.
SCALE_PICTURE = convert $(1) -resize 400x -strip -colors 128 $(2)

.PHONY: pictures picture-spares
pictures: picture-module-route picture-top-route picture-spares
	mkdir -p runs/pictures
	$(call SCALE_PICTURE,$(MODULE_PNR_DIR)/reports/13_final.png,runs/pictures/d2d_module_final.png)
	convert $(TOP_PNR_DIR)/reports/13_final.png -resize 1000x -strip -colors 128 runs/pictures/pibgorn_d2d_final.png
	convert $(MODULE_PNR_DIR)/reports/13_spares.png -fill none -stroke yellow -strokewidth 6 \
	  -draw "$$(cat $(MODULE_PNR_DIR)/reports/13_spares.draw)" -resize 400x -strip -colors 128 runs/pictures/d2d_module_spares.png
	convert $(TOP_PNR_DIR)/reports/13_spares.png -fill none -stroke yellow -strokewidth 12 \
	  -draw "$$(cat $(TOP_PNR_DIR)/reports/13_spares.draw)" -resize 1000x -strip -colors 128 runs/pictures/pibgorn_d2d_spares.png

# Each level's final layout with its spare groups alone beside the macros,
# a circle round each group
picture-spares: $(MODULE_FINAL).odb $(TOP_FINAL).odb
	$(call view_run,flow/picture.tcl,$(MODULE_PNR_DIR)/picture_spares.log,$(module_env) FLOW_PICTURE_SPARES=1 \
	  FLOW_PICTURE_DEF=$(MODULE_FINAL).def FLOW_PICTURE=$(MODULE_PNR_DIR)/reports/13_spares.png)
	$(call view_run,flow/picture.tcl,$(TOP_PNR_DIR)/picture_spares.log,$(top_env) FLOW_PICTURE_SPARES=1 \
	  FLOW_PICTURE_DEF=$(TOP_FINAL).def FLOW_PICTURE=$(TOP_PNR_DIR)/reports/13_spares.png)

# The top's early run reads the routed module's views at every corner.
early-top: $(MODULE_VIEW_DIR)/$(MODULE).lef $(MODULE_VIEW_LIBS)

# ---- scan_en changes --------------------------------------------------------
# The fall of scan_en before capture and its rise after it, at every clock
# gate and scan flop of each level, one corner a session.
.PHONY: scan-enable-timing
SCAN_ENABLE_CORNERS := ss ff

scan-enable-timing: $(foreach corner,$(SCAN_ENABLE_CORNERS),$(MODULE_PNR_DIR)/timing/scan_enable_$(corner).summary \
                      $(TOP_PNR_DIR)/timing/scan_enable_$(corner).summary)
	@cat $^

$(MODULE_PNR_DIR)/timing/scan_enable_%.summary: $(MODULE_FINAL).odb $(MODULE_FINAL).spef \
                                               flow/scan_enable_timing.tcl $(MODULE_SHIFT_SDC)
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/scan_enable_timing.tcl,$(dir $@)scan_enable_$*.log,$(backend_env) \
	  FLOW_STAGE_IN=$< FLOW_TIMING_SPEF=$(MODULE_FINAL).spef FLOW_TIMING_CORNER=$* \
	  FLOW_TIMING_DIR=$(dir $@) FLOW_SHIFT_SDC=$(MODULE_SHIFT_SDC))

$(TOP_PNR_DIR)/timing/scan_enable_%.summary: $(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_BLOCK_LIBS) \
                                            flow/scan_enable_timing.tcl $(TOP_SHIFT_SDC)
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/scan_enable_timing.tcl,$(dir $@)scan_enable_$*.log,$(top_backend_env) \
	  FLOW_STAGE_IN=$< FLOW_TIMING_SPEF=$(TOP_FINAL).spef FLOW_TIMING_CORNER=$* \
	  FLOW_TIMING_DIR=$(dir $@) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC))

# ---- Views against an earlier release ---------------------------------------
# Largest change of every boundary arc and pin capacitance of the module's
# views against those of an earlier release's build, for the integration
# notes. COMPARE_VIEW_DIR names that build's view folder.
.PHONY: views-compare
COMPARE_VIEW_DIR ?=

views-compare: $(MODULE_VIEW_LIBS)
	@test -n "$(COMPARE_VIEW_DIR)" || { echo "views-compare: COMPARE_VIEW_DIR is not set"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/compare_views.py --limit-ps 1000 --limit-ff 1000 --skip scan_en \
	    $(COMPARE_VIEW_DIR)/$(MODULE)_$$corner.lib $(MODULE_VIEW_DIR)/$(MODULE)_$$corner.lib || exit 1; \
	done
