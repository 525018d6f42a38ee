# -----------------------------------------------------------------------------
# module_backend.mk  Module clock tree, routing, GDS and views
# -----------------------------------------------------------------------------

.PHONY: cts-module repair-module groute-module route-module final-module \
        gds-module views-module picture-module-route

BACKEND_TCL := flow/backend.tcl
MODULE_FINAL := $(MODULE_PNR_DIR)/13_final

# Scan enable is left free in every stage after placement, so that hold
# repair also sees the shift paths and repair buffers its net.
backend_env = $(module_env) FLOW_SCAN_FREE=1

# ---- Stages -----------------------------------------------------------------
define backend_stage
$(MODULE_PNR_DIR)/$(1).odb: $(MODULE_PNR_DIR)/$(2).odb flow/$(3).tcl $(BACKEND_TCL) $(FLOW_SETTINGS) $(MODULE_SDC)
	$$(call pnr_run,flow/$(3).tcl,$(MODULE_PNR_DIR)/$(1).log,$$(backend_env) FLOW_STAGE_IN=$$<)
endef

$(eval $(call backend_stage,8_cts,7_detail_place,cts))
$(eval $(call backend_stage,9_repair,8_cts,post_cts_repair))
$(eval $(call backend_stage,10_groute,9_repair,global_route))
$(eval $(call backend_stage,11_droute,10_groute,detail_route))
$(eval $(call backend_stage,12_fill,11_droute,antenna_fill))
$(eval $(call backend_stage,13_final,12_fill,final))

cts-module:    $(MODULE_PNR_DIR)/8_cts.odb
repair-module: $(MODULE_PNR_DIR)/9_repair.odb
groute-module: $(MODULE_PNR_DIR)/10_groute.odb
route-module:  $(MODULE_PNR_DIR)/11_droute.odb
final-module:  $(MODULE_FINAL).odb

$(MODULE_FINAL).def $(MODULE_FINAL).v: $(MODULE_FINAL).odb
	@test -f $@

# ---- GDS --------------------------------------------------------------------
# The replay macro has no layout in the kit, so its cell stays empty.
MODULE_GDS      := $(MODULE_PNR_DIR)/$(MODULE).gds
CELL_GDS         = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_EMPTY_CELLS := fakeram7_128x64

gds-module: $(MODULE_GDS)

$(MODULE_GDS): $(MODULE_FINAL).def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --empty $(GDS_EMPTY_CELLS) --top $(MODULE) -o $@

# ---- Views ------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output delays.
MODULE_VIEW_DIR := $(MODULE_PNR_DIR)/views
VIEW_CORNERS    := ss tt ff
MODULE_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(MODULE_VIEW_DIR)/$(MODULE)_$(corner).lib)

views-module: $(MODULE_VIEW_DIR)/$(MODULE).lef $(MODULE_VIEW_LIBS)

$(MODULE_VIEW_DIR)/$(MODULE)_%.lib: $(MODULE_FINAL).odb flow/views.tcl $(BACKEND_TCL) $(FLOW_SETTINGS) $(MODULE_SDC)
	@mkdir -p $(MODULE_VIEW_DIR)
	$(call pnr_run,flow/views.tcl,$(MODULE_VIEW_DIR)/views_$*.log,$(backend_env) \
	  FLOW_STAGE_IN=$< FLOW_VIEW_CORNER=$* FLOW_VIEW_DIR=$(MODULE_VIEW_DIR))

$(MODULE_VIEW_DIR)/$(MODULE).lef: $(MODULE_VIEW_DIR)/$(MODULE)_ss.lib
	@test -f $@

# ---- Pictures ---------------------------------------------------------------
picture-module-route: $(MODULE_FINAL).odb
	$(call view_run,flow/picture.tcl,$(MODULE_PNR_DIR)/picture_final.log,$(module_env) \
	  FLOW_PICTURE_DEF=$(MODULE_FINAL).def FLOW_PICTURE=$(MODULE_PNR_DIR)/reports/13_final.png)
