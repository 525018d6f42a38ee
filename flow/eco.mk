# -----------------------------------------------------------------------------
# eco.mk  Release 1.3: clock gates' test enable on scan_en
# -----------------------------------------------------------------------------
# Release 1.2's RTL and scripts in rtl/ and flow/ rebuild its databases. The
# release 1.3 RTL is a copy with the patches of eco/ applied, and its layout
# is a metal-only ECO on release 1.2's final database at each level.

.PHONY: eco-sources eco-bench synth-eco eco-module eco-top eco-views-module \
        eco-views-top eco-gds eco-frozen-bad

ECO_DIR     := $(BUILD_DIR)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMP   := $(ECO_SRC)/patched.stamp

# SHA-256 of release 1.2's final DEFs (record release_v1_2, section 3). Each
# ECO stage checks its start against them before it runs.
ECO_BASE_SUMS := eco/release_1_2.sha256

# ---- Sources ----------------------------------------------------------------
eco-sources: $(ECO_STAMP)

# The sign-off descriptions of release 1.3 name the patched copy's RTL.
$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.v tb/* macros/* designs/*.json)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb macros $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	for level in $(MODULE) $(TOP); do \
	  sed 's|"rtl/|"$(ECO_SRC)/rtl/|' designs/$$level.json > $(ECO_DIR)/$$level.json || exit 1; \
	done
	touch $@

ECO_MODULE_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(MODULE_SOURCES))
ECO_TOP_SOURCES    = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out rtl/$(MODULE).v,$(TOP_SOURCES)))

# ---- Bench ------------------------------------------------------------------
# The unchanged testbench on the release 1.3 RTL, from the copy.
ECO_BENCH_DIR   := $(ECO_SRC)/build/bench
ECO_BENCH_STAMP := $(ECO_BENCH_DIR)/bench.done

eco-bench: $(ECO_BENCH_STAMP)

$(ECO_BENCH_STAMP): $(ECO_STAMP)
	rm -f $(ECO_BENCH_DIR)/*.log $@
	@mkdir -p $(ECO_BENCH_DIR)
	$(ECO_SRC)/tb/run_bench.sh > $(ECO_BENCH_DIR)/summary.txt 2>&1; status=$$?; cat $(ECO_BENCH_DIR)/summary.txt; exit $$status
	touch $@

# ---- Module ECO -------------------------------------------------------------
ECO_MODULE_DIR      := $(FLOW_DIR)/$(MODULE)/eco
ECO_MODULE_FINAL    := $(ECO_MODULE_DIR)/14_eco
ECO_MODULE_GDS      := $(ECO_MODULE_DIR)/$(MODULE).gds
ECO_MODULE_VIEW_DIR := $(ECO_MODULE_DIR)/views
ECO_MODULE_LEF      := $(ECO_MODULE_VIEW_DIR)/$(MODULE).lef
ECO_MODULE_LIBS      = $(foreach corner,$(VIEW_CORNERS),$(ECO_MODULE_VIEW_DIR)/$(MODULE)_$(corner).lib)

eco_module_env = $(backend_env) FLOW_RESULTS_DIR=$(ECO_MODULE_DIR)

eco-module: $(ECO_MODULE_FINAL).odb

$(ECO_MODULE_FINAL).odb: $(MODULE_FINAL).odb $(MODULE_FINAL).spef $(ECO_BASE_SUMS) flow/scan_enable_eco.tcl $(BACKEND_TCL) \
                         $(FLOW_SETTINGS) $(MODULE_SDC)
	@mkdir -p $(ECO_MODULE_DIR)
	grep ' $(MODULE_FINAL).def$$' $(ECO_BASE_SUMS) | sha256sum --check
	$(call pnr_run,flow/scan_enable_eco.tcl,$(ECO_MODULE_DIR)/14_eco.log,$(eco_module_env) \
	  FLOW_STAGE_IN=$< FLOW_BASE_SPEF=$(MODULE_FINAL).spef)

$(ECO_MODULE_FINAL).def $(ECO_MODULE_FINAL).v $(ECO_MODULE_FINAL).spef: $(ECO_MODULE_FINAL).odb
	@test -f $@

$(ECO_MODULE_GDS): $(ECO_MODULE_FINAL).def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --empty $(GDS_EMPTY_CELLS) --top $(MODULE) -o $@

eco-views-module: $(ECO_MODULE_LEF) $(ECO_MODULE_LIBS)

$(ECO_MODULE_VIEW_DIR)/$(MODULE)_%.lib: $(ECO_MODULE_FINAL).odb flow/views.tcl $(BACKEND_TCL) $(FLOW_SETTINGS) $(MODULE_SDC)
	@mkdir -p $(ECO_MODULE_VIEW_DIR)
	$(call pnr_run,flow/views.tcl,$(ECO_MODULE_VIEW_DIR)/views_$*.log,$(eco_module_env) \
	  FLOW_STAGE_IN=$< FLOW_VIEW_CORNER=$* FLOW_VIEW_DIR=$(ECO_MODULE_VIEW_DIR))

$(ECO_MODULE_LEF): $(ECO_MODULE_VIEW_DIR)/$(MODULE)_ss.lib
	@test -f $@

# ---- Top ECO ----------------------------------------------------------------
# The top's base was built against the module's release 1.2 views. Its ECO
# is timed against the module's release 1.3 views, and its GDS holds the
# module's release 1.3 GDS.
ECO_TOP_DIR      := $(FLOW_DIR)/$(TOP)/eco
ECO_TOP_FINAL    := $(ECO_TOP_DIR)/14_eco
ECO_TOP_GDS      := $(ECO_TOP_DIR)/$(TOP).gds
ECO_TOP_VIEW_DIR := $(ECO_TOP_DIR)/views
ECO_TOP_LIBS      = $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_VIEW_DIR)/$(TOP)_$(corner).lib)

eco_top_env = $(top_env) FLOW_SCAN_FREE=1 FLOW_RESULTS_DIR=$(ECO_TOP_DIR) \
              FLOW_BLOCK_VIEW_DIR=$(ECO_MODULE_VIEW_DIR) FLOW_BLOCK_LEF=$(ECO_MODULE_LEF) \
              FLOW_BLOCK_LIB=$(ECO_MODULE_VIEW_DIR)/$(MODULE)_ss.lib FLOW_BLOCK_DEF=$(ECO_MODULE_FINAL).def

eco-top: $(ECO_TOP_FINAL).odb

$(ECO_TOP_FINAL).odb: $(TOP_FINAL).odb $(TOP_FINAL).spef $(ECO_BASE_SUMS) $(ECO_MODULE_LIBS) flow/scan_enable_eco.tcl \
                      $(TOP_BACKEND_TCL) $(TOP_SETTINGS) $(TOP_SDC)
	@mkdir -p $(ECO_TOP_DIR)
	grep ' $(TOP_FINAL).def$$' $(ECO_BASE_SUMS) | sha256sum --check
	$(call pnr_run,flow/scan_enable_eco.tcl,$(ECO_TOP_DIR)/14_eco.log,$(eco_top_env) \
	  FLOW_STAGE_IN=$< FLOW_BASE_SPEF=$(TOP_FINAL).spef)

$(ECO_TOP_FINAL).def $(ECO_TOP_FINAL).v $(ECO_TOP_FINAL).spef: $(ECO_TOP_FINAL).odb
	@test -f $@

$(ECO_TOP_GDS): $(ECO_TOP_FINAL).def $(ECO_MODULE_GDS) $(ECO_MODULE_LEF) scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(ECO_MODULE_LEF) --gds $(CELL_GDS) --block $(MODULE)=$(ECO_MODULE_GDS) \
	  --top $(TOP) -o $@

eco-gds: $(ECO_MODULE_GDS) $(ECO_TOP_GDS)

eco-views-top: $(ECO_TOP_VIEW_DIR)/$(TOP).lef $(ECO_TOP_LIBS)

$(ECO_TOP_VIEW_DIR)/$(TOP)_%.lib: $(ECO_TOP_FINAL).odb $(ECO_TOP_FINAL).spef flow/top_views.tcl $(TOP_BACKEND_TCL) \
                                  $(TOP_SETTINGS) $(TOP_SDC) $(ECO_MODULE_LIBS)
	@mkdir -p $(ECO_TOP_VIEW_DIR)
	$(call pnr_run,flow/top_views.tcl,$(ECO_TOP_VIEW_DIR)/views_$*.log,$(eco_top_env) \
	  FLOW_STAGE_IN=$< FLOW_VIEW_CORNER=$* FLOW_VIEW_DIR=$(ECO_TOP_VIEW_DIR))

$(ECO_TOP_VIEW_DIR)/$(TOP).lef: $(ECO_TOP_VIEW_DIR)/$(TOP)_ss.lib
	@test -f $@

# ---- Synthesis of the release 1.3 RTL ---------------------------------------
# Equivalence compares each final netlist with this synthesis.
ECO_SYNTH_DIR        := $(ECO_DIR)/synth
ECO_MODULE_NETLIST   := $(ECO_SYNTH_DIR)/$(MODULE)/$(MODULE).v
ECO_TOP_NETLIST      := $(ECO_SYNTH_DIR)/$(TOP)/$(TOP).v

synth-eco: $(ECO_MODULE_NETLIST) $(ECO_TOP_NETLIST)

$(ECO_MODULE_NETLIST): $(ECO_STAMP) $(PLATFORM_STAMP) $(MODULE_SDC) $(SYNTH_TCL) tools/tools.mk
	$(call synth_run,$(MODULE),$(ECO_MODULE_SOURCES),,$(MODULE_SDC),$(dir $@))

$(ECO_TOP_NETLIST): SYNTH_LIBS += $(ECO_MODULE_VIEW_DIR)/$(MODULE)_ss.lib
$(ECO_TOP_NETLIST): $(ECO_STAMP) $(PLATFORM_STAMP) $(TOP_SDC) $(SYNTH_TCL) tools/tools.mk $(ECO_MODULE_VIEW_DIR)/$(MODULE)_ss.lib
	$(call synth_run,$(TOP),$(ECO_TOP_SOURCES),,$(TOP_SDC),$(dir $@))

# ---- scan_en changes ----------------------------------------------------------
# The fall of scan_en before capture and its rise after it, at every clock
# gate and scan flop of each level, one corner a session.
.PHONY: scan-enable-timing
ECO_TIMING_CORNERS := ss ff

scan-enable-timing: $(foreach corner,$(ECO_TIMING_CORNERS),$(ECO_MODULE_DIR)/timing/scan_enable_$(corner).summary \
                      $(ECO_TOP_DIR)/timing/scan_enable_$(corner).summary)
	@cat $^

$(ECO_MODULE_DIR)/timing/scan_enable_%.summary: $(ECO_MODULE_FINAL).odb $(ECO_MODULE_FINAL).spef \
                                               flow/scan_enable_timing.tcl constraints/$(MODULE).shift.sdc
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/scan_enable_timing.tcl,$(dir $@)scan_enable_$*.log,$(eco_module_env) \
	  FLOW_STAGE_IN=$< FLOW_TIMING_SPEF=$(ECO_MODULE_FINAL).spef FLOW_TIMING_CORNER=$* \
	  FLOW_TIMING_DIR=$(dir $@) FLOW_SHIFT_SDC=constraints/$(MODULE).shift.sdc)

$(ECO_TOP_DIR)/timing/scan_enable_%.summary: $(ECO_TOP_FINAL).odb $(ECO_TOP_FINAL).spef $(ECO_MODULE_LIBS) \
                                            flow/scan_enable_timing.tcl constraints/$(TOP).shift.sdc
	@mkdir -p $(dir $@)
	$(call pnr_run,flow/scan_enable_timing.tcl,$(dir $@)scan_enable_$*.log,$(eco_top_env) \
	  FLOW_STAGE_IN=$< FLOW_TIMING_SPEF=$(ECO_TOP_FINAL).spef FLOW_TIMING_CORNER=$* \
	  FLOW_TIMING_DIR=$(dir $@) FLOW_SHIFT_SDC=constraints/$(TOP).shift.sdc)

# ---- Flat timing ------------------------------------------------------------
# Both levels' release 1.3 netlists and extractions, as for release 1.2, with
# scan_en held as sign-off holds it.
ECO_FLAT_DIR := $(ECO_TOP_DIR)/flat

.PHONY: eco-flat-timing
eco-flat-timing: $(foreach run,$(FLAT_CORNERS),$(ECO_FLAT_DIR)/$(run).rpt)
	@cat $(foreach run,$(FLAT_CORNERS),$(ECO_FLAT_DIR)/$(run).summary)

$(ECO_FLAT_DIR)/%.rpt: $(ECO_TOP_FINAL).odb $(ECO_MODULE_FINAL).odb $(ECO_MODULE_LIBS) flow/flat_timing.tcl \
                       $(TOP_SDC) $(MODULE_SDC) $(TOP_BACKEND_TCL)
	@mkdir -p $(ECO_FLAT_DIR)
	$(call pnr_run,flow/flat_timing.tcl,$(ECO_FLAT_DIR)/$*.log,$(top_env) FLOW_RESULTS_DIR=$(ECO_TOP_DIR) \
	  FLOW_BLOCK_VIEW_DIR=$(ECO_MODULE_VIEW_DIR) FLOW_BLOCK_LEF=$(ECO_MODULE_LEF) \
	  FLOW_FLAT_RUN=$* FLOW_FLAT_DIR=$(ECO_FLAT_DIR) FLOW_MODULE_SDC=$(MODULE_SDC) \
	  FLOW_TOP_NETLIST=$(ECO_TOP_FINAL).v FLOW_TOP_SPEF=$(ECO_TOP_FINAL).spef \
	  FLOW_MODULE_NETLIST=$(ECO_MODULE_FINAL).v FLOW_MODULE_SPEF=$(ECO_MODULE_FINAL).spef)

# ---- Base ---------------------------------------------------------------------
# The ECO's start must be release 1.2's layout, byte for byte.
.PHONY: check-eco-base check-eco-base-bad

check-eco-base: $(MODULE_FINAL).def $(TOP_FINAL).def
	sha256sum --check $(ECO_BASE_SUMS)

# A copy of the module DEF with one line added must fail the same check.
check-eco-base-bad: $(MODULE_FINAL).def
	@mkdir -p $(CHECKS_DIR)/eco_base_bad/$(dir $(MODULE_FINAL))
	{ cat $(MODULE_FINAL).def; echo "# added"; } > $(CHECKS_DIR)/eco_base_bad/$(MODULE_FINAL).def
	@if (cd $(CHECKS_DIR)/eco_base_bad && grep '$(MODULE)' $(CURDIR)/$(ECO_BASE_SUMS) | sha256sum --check); then \
	  echo "check-eco-base-bad: a changed DEF passed"; exit 1; fi
	@echo "check-eco-base-bad: a changed DEF fails as it must"

# ---- Release checks -----------------------------------------------------------
# The project's own checks and the hand-off read release 1.3.
CHECK_MODULE_DEF   := $(ECO_MODULE_FINAL).def
CHECK_TOP_DEF      := $(ECO_TOP_FINAL).def
RESET_X_RTL        := $(ECO_SRC)/rtl
RESET_X_DEPENDS    := $(ECO_STAMP)
TARGET_BENCH_DIR   := $(ECO_BENCH_DIR)
TARGET_BENCH_STAMP := $(ECO_BENCH_STAMP)
TARGET_EXTRA_VIEWS  = $(ECO_SRC)/rtl $(ECO_MODULE_NETLIST) $(ECO_TOP_NETLIST)

# ---- Module views -------------------------------------------------------------
# The top's ECO is timed with the module's release 1.3 views. Every boundary
# arc is held to within 5 ps and every pin capacitance to within 1 fF of
# release 1.2's at each corner, which the new wires' coupling to clock and
# data nets moves by a few ps. scan_en is left out: its constraints now
# count the clock gates' SE pins, and it is constant in func.
.PHONY: eco-views-compare eco-views-compare-bad
compare_views = $(PYTHON) scripts/compare_views.py --limit-ps 5 --limit-ff 1 --skip $(scan_enable_pin)
scan_enable_pin := scan_en

eco-views-compare: $(ECO_MODULE_LIBS) $(MODULE_VIEW_LIBS)
	@for corner in $(VIEW_CORNERS); do \
	  $(compare_views) $(MODULE_VIEW_DIR)/$(MODULE)_$$corner.lib $(ECO_MODULE_VIEW_DIR)/$(MODULE)_$$corner.lib || exit 1; \
	done

# The SS and FF views of one release differ far beyond the limits.
eco-views-compare-bad: $(MODULE_VIEW_LIBS)
	@if $(compare_views) $(MODULE_VIEW_DIR)/$(MODULE)_ss.lib $(MODULE_VIEW_DIR)/$(MODULE)_ff.lib; then \
	  echo "eco-views-compare-bad: the SS and FF views passed"; exit 1; fi
	@echo "eco-views-compare-bad: different views fail as they must"

# ---- Capture test inputs ------------------------------------------------------
scan-capture-module: $(ECO_MODULE_FINAL).def
scan-capture-top: $(ECO_MODULE_FINAL).def $(ECO_TOP_FINAL).def $(ECO_MODULE_LEF)
scan-capture-bad: $(MODULE_FINAL).def $(TOP_FINAL).def $(MODULE_VIEW_DIR)/$(MODULE).lef
