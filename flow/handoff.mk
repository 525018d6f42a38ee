# -----------------------------------------------------------------------------
# handoff.mk  Hand-off views and the whole sign-off build
# -----------------------------------------------------------------------------

HANDOFF_DIR := $(BUILD_DIR)/handoff

.PHONY: handoff signoff signoff-module-full signoff-top-full own-checks

# ---- Hand-off views ---------------------------------------------------------
# GDS, LEF and per-corner Liberty of the module, and netlists, SPEF and SDC of
# both levels, all from the final databases.
handoff: $(MODULE_GDS) $(MODULE_VIEW_DIR)/$(MODULE).lef $(MODULE_VIEW_LIBS) \
         $(MODULE_FINAL).v $(TOP_FINAL).v $(TOP_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $(MODULE_GDS) $(MODULE_VIEW_DIR)/$(MODULE).lef $(MODULE_VIEW_LIBS) $(HANDOFF_DIR)/
	cp $(MODULE_FINAL).v    $(HANDOFF_DIR)/$(MODULE).v
	cp $(MODULE_FINAL).spef $(HANDOFF_DIR)/$(MODULE).spef
	cp $(MODULE_FINAL).sdc  $(HANDOFF_DIR)/$(MODULE).sdc
	cp $(TOP_FINAL).v       $(HANDOFF_DIR)/$(TOP).v
	cp $(TOP_FINAL).spef    $(HANDOFF_DIR)/$(TOP).spef
	cp $(TOP_FINAL).sdc     $(HANDOFF_DIR)/$(TOP).sdc
	cp $(TOP_GDS)           $(HANDOFF_DIR)/$(TOP).gds
	cp constraints/*.sdc    $(HANDOFF_DIR)/
	cp scripts/setup_platform.sh $(HANDOFF_DIR)/
	$(PYTHON) scripts/check_no_64x256.py $(HANDOFF_DIR)/*.v $(HANDOFF_DIR)/*.lef
	ls -l $(HANDOFF_DIR)

# ---- Whole sign-off ---------------------------------------------------------
# Rebuilds both levels to GDS, runs the sign-off command on the module and
# then on the top, one whole run at a time, and the project's own checks.
signoff-module-full: $(MODULE_GDS) $(MODULE_VIEW_LIBS)
	$(SIGNOFF) run signoff/$(MODULE).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(MODULE)

signoff-top-full: signoff-module-full $(TOP_GDS)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP)

own-checks: scan-shift reset-x check-targets flat-timing check-floorplan check-floorplan-top check-block-ports

signoff: signoff-top-full own-checks handoff

# ---- Pictures for the records -----------------------------------------------
# The committed pictures under runs/pictures are made here, scaled down.
SCALE_PICTURE = convert $(1) -resize 400x -strip -colors 128 $(2)

.PHONY: pictures
pictures: picture-module-route picture-top-route
	mkdir -p runs/pictures
	$(call SCALE_PICTURE,$(MODULE_PNR_DIR)/reports/13_final.png,runs/pictures/d2d_module_final.png)
	convert $(TOP_PNR_DIR)/reports/13_final.png -resize 1000x -strip -colors 128 runs/pictures/pibgorn_d2d_final.png

# The top's early run reads the routed module's views at every corner.
early-top: $(MODULE_VIEW_DIR)/$(MODULE).lef $(MODULE_VIEW_LIBS)
