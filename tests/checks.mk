# -----------------------------------------------------------------------------
# checks.mk  Scan shift, reset, handshake, retry and target checks
# -----------------------------------------------------------------------------

include tools/sim.mk
include tests/scan_capture.mk
include tests/reset_test_mode.mk
include tests/retry_count.mk

.PHONY: scan-shift scan-shift-module scan-shift-top scan-shift-bad \
        reset-x reset-x-module reset-x-top reset-x-bad handshake-stale handshake-stale-bad \
        check-targets check-targets-bad

CHECKS_DIR   := $(BUILD_DIR)/checks$(GRADE_SUFFIX)
CHECK_ENV    := SIM_RUN=$(SIM_RUN) PYTHON=$(PYTHON)

# The latest layout of each level is checked: the finished one where it
# exists, else the placed one.
MODULE_PLACED := $(MODULE_PNR_DIR)/7_detail_place
TOP_PLACED    := $(TOP_PNR_DIR)/4_place
CHECK_MODULE_DEF ?= $(firstword $(wildcard $(MODULE_FINAL).def) $(MODULE_PLACED).def)
CHECK_TOP_DEF    ?= $(firstword $(wildcard $(TOP_FINAL).def) $(TOP_PLACED).def)

# ---- Scan shift -------------------------------------------------------------
scan_shift = $(CHECK_ENV) tests/scan_shift/run_scan_shift.sh --lef-dir $(PLATFORM_DIR)/lef \
             --module-def $(CHECK_MODULE_DEF)

scan-shift: scan-shift-module scan-shift-top

scan-shift-module: $(MODULE_PLACED).odb $(CHECK_MODULE_DEF)
	$(scan_shift) --level $(MODULE) --out $(CHECKS_DIR)/scan_shift/$(MODULE)

scan-shift-top: $(MODULE_PLACED).odb $(TOP_PLACED).odb $(MODULE_LEF) $(CHECK_MODULE_DEF) $(CHECK_TOP_DEF)
	$(scan_shift) --level $(TOP) --top-def $(CHECK_TOP_DEF) --block-lef $(MODULE_LEF) \
	  --out $(CHECKS_DIR)/scan_shift/$(TOP)

# Each kept case edits a copy of the module netlist, and the check must fail.
scan-shift-bad: $(MODULE_PLACED).odb
	@for case in tests/cases/scan_shift/*.edit; do \
	  name=$$(basename $$case .edit); \
	  if $(scan_shift) --level $(MODULE) --edit $$case --out $(CHECKS_DIR)/scan_shift/bad_$$name \
	     > $(CHECKS_DIR)/scan_shift_bad_$$name.log 2>&1; then \
	    echo "scan-shift-bad: $$case passed"; exit 1; fi; \
	  grep -q 'swapped' $(CHECKS_DIR)/scan_shift_bad_$$name.log \
	    || { echo "scan-shift-bad: $$case was not applied"; exit 1; }; \
	  grep -E '^(FAIL|edit_netlist)|^scan-shift' $(CHECKS_DIR)/scan_shift_bad_$$name.log; \
	  echo "scan-shift-bad: $$case fails as it must"; \
	done

# ---- Reset from unknown state -----------------------------------------------
reset-x: reset-x-module reset-x-top

# A patched copy of the RTL can stand in for rtl/ with RESET_X_RTL.
RESET_X_RTL ?=
reset_x_rtl = $(if $(RESET_X_RTL),--rtl-dir $(RESET_X_RTL))

reset-x-module:
	$(CHECK_ENV) tests/reset_x/run_reset_x.sh --level $(MODULE) $(reset_x_rtl) --out $(CHECKS_DIR)/reset_x/$(MODULE)

reset-x-top:
	$(CHECK_ENV) tests/reset_x/run_reset_x.sh --level $(TOP) $(reset_x_rtl) --out $(CHECKS_DIR)/reset_x/$(TOP)

# Each kept case removes one reset from a copy of an RTL file. The check must
# fail at every level whose sources hold that file.
reset-x-bad:
	@mkdir -p $(CHECKS_DIR)
	@for case in tests/cases/reset_x/*.patch; do \
	  name=$$(basename $$case .patch); \
	  file=$$(sed -n 's|^+++ b/||p' $$case | head -1); \
	  for level in $(MODULE) $(TOP); do \
	    $(PYTHON) scripts/design_sources.py $$level | tr ' ' '\n' | grep -qx "$$file" || continue; \
	    if $(CHECK_ENV) tests/reset_x/run_reset_x.sh --level $$level --patch $$case \
	       --out $(CHECKS_DIR)/reset_x/bad_$${name}_$$level > $(CHECKS_DIR)/reset_x_bad_$${name}_$$level.log 2>&1; then \
	      echo "reset-x-bad: $$case passed at $$level"; exit 1; fi; \
	    grep -q 'unknown control output samples' $(CHECKS_DIR)/reset_x_bad_$${name}_$$level.log \
	      || { echo "reset-x-bad: $$case did not run at $$level"; exit 1; }; \
	    grep -m 3 -E '^reset_x_tb' $(CHECKS_DIR)/reset_x_bad_$${name}_$$level.log; \
	    echo "reset-x-bad: $$case fails at $$level as it must"; \
	  done; \
	done

# ---- Stale handshake words after leaving active -----------------------------
# Another copy of the RTL can stand in for rtl/ with HANDSHAKE_RTL.
HANDSHAKE_RTL ?=
handshake_rtl = $(if $(HANDSHAKE_RTL),--rtl-dir $(HANDSHAKE_RTL))
HANDSHAKE_DIR = $(CHECKS_DIR)/handshake_stale

handshake-stale:
	$(CHECK_ENV) tests/handshake/run_handshake.sh $(handshake_rtl) --out $(HANDSHAKE_DIR)/$(TOP)

# Each kept case lets stale marker words count again in a copy of one RTL
# file, and the test must fail.
handshake-stale-bad:
	@mkdir -p $(HANDSHAKE_DIR)
	@for case in tests/cases/handshake/*.patch; do \
	  name=$$(basename $$case .patch); \
	  log=$(HANDSHAKE_DIR)/bad_$$name.log; \
	  if $(CHECK_ENV) tests/handshake/run_handshake.sh --patch $$case --out $(HANDSHAKE_DIR)/bad_$$name \
	     > $$log 2>&1; then \
	    echo "handshake-stale-bad: $$case passed"; exit 1; fi; \
	  grep -q '^handshake-stale: .* replaced by its copy' $$log \
	    || { echo "handshake-stale-bad: $$case was not applied, see $$log"; exit 1; }; \
	  grep -qE '^handshake_stale_tb: [0-9]+ episodes, [1-9][0-9]* failed$$' $$log \
	    || { echo "handshake-stale-bad: $$case did not run to its summary, see $$log"; exit 1; }; \
	  grep -m 3 '^handshake_stale_tb: FAIL' $$log; \
	  grep -E '^handshake_stale_tb: [0-9]+ episodes' $$log; \
	  echo "handshake-stale-bad: $$case fails as it must"; \
	done

# ---- Merged layout ----------------------------------------------------------
# The merge of the final layouts must stop on a module net left without its
# wiring and on a top net that reaches a module pin the module lacks.
.PHONY: merged-layout-bad
MERGED_BAD_DIR := $(TOP_PNR_DIR)/merged_bad

merged-layout-bad: $(TOP_FINAL).def $(TOP_MODULE_FINAL).def scripts/merge_def.py
	@mkdir -p $(MERGED_BAD_DIR)
	$(PYTHON) tests/cases/merge/faulty_defs.py --top $(TOP_FINAL).def --module $(TOP_MODULE_FINAL).def --out $(MERGED_BAD_DIR)
	@if $(PYTHON) scripts/merge_def.py --top $(TOP_FINAL).def --module $(MERGED_BAD_DIR)/module_unrouted.def \
	    --lef $(CELL_LEFS) -o $(MERGED_BAD_DIR)/unrouted.def > $(MERGED_BAD_DIR)/unrouted.log; then \
	  echo "merged-layout-bad: a module net without wiring passed"; exit 1; fi
	@if $(PYTHON) scripts/merge_def.py --top $(MERGED_BAD_DIR)/top_renamed_pin.def --module $(TOP_MODULE_FINAL).def \
	    --lef $(CELL_LEFS) -o $(MERGED_BAD_DIR)/renamed_pin.def > $(MERGED_BAD_DIR)/renamed_pin.log; then \
	  echo "merged-layout-bad: a top net to a renamed module pin passed"; exit 1; fi
	cat $(MERGED_BAD_DIR)/unrouted.log $(MERGED_BAD_DIR)/renamed_pin.log
	@grep -q 'has no wiring' $(MERGED_BAD_DIR)/unrouted.log \
	  || { echo "merged-layout-bad: the unwired net failed for another reason"; exit 1; }
	@grep -q 'which the module has no signal pin of' $(MERGED_BAD_DIR)/renamed_pin.log \
	  || { echo "merged-layout-bad: the renamed pin failed for another reason"; exit 1; }
	@echo "merged-layout-bad: both faulty layouts stop the merge as they must"

# ---- Targets ----------------------------------------------------------------
TARGET_VIEWS = rtl macros $(MODULE_NETLIST) $(TOP_NETLIST) $(CHECK_MODULE_DEF) $(CHECK_TOP_DEF) \
               $(PLATFORM_DIR)/lef $(PLATFORM_DIR)/lib $(PLATFORM_DIR)/verilog $(MODULE_LEF)

# The latency figures come from a fresh run of the whole bench, every time:
# the bench's own logs are passed by name, so a run that is missing or
# prints no figure fails the check.
BENCH_DIR   := $(BUILD_DIR)/bench$(GRADE_SUFFIX)
BENCH_STAMP := $(BENCH_DIR)/bench.done
BENCH_FILES := $(wildcard tb/*)

.PHONY: bench
bench: $(BENCH_STAMP)

# A grade's bench runs every run of its design file at the period of its
# first clock. The bench script builds and logs in build/bench and adds
# +period_ns=1 after the given arguments, where the first one counts, so
# the grade's logs move to the grade's folder under the plain run names.
BENCH_DESIGN    := designs/$(TOP_LEVEL).json
bench_comma     := ,
BENCH_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")
BENCH_RUNS      := $(shell $(PYTHON) -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")

$(BENCH_STAMP): $(MODULE_SOURCES) $(TOP_SOURCES) $(BENCH_FILES) $(BENCH_DESIGN)
	rm -f $(BENCH_DIR)/*.log $@
	@mkdir -p $(BENCH_DIR)
ifeq ($(GRADE),)
	tb/run_bench.sh > $(BENCH_DIR)/summary.txt 2>&1; status=$$?; cat $(BENCH_DIR)/summary.txt; exit $$status
else
	rm -f $(BUILD_DIR)/bench/period_ns=*.log
	tb/run_bench.sh $(foreach run,$(BENCH_RUNS),"+period_ns=$(BENCH_PERIOD_NS) $(subst $(bench_comma), ,$(run))") \
	  > $(BENCH_DIR)/summary.txt 2>&1; status=$$?; \
	  for log in $(BUILD_DIR)/bench/period_ns=*.log; do mv "$$log" "$(BENCH_DIR)/$${log##*,}"; done; \
	  cat $(BENCH_DIR)/summary.txt; exit $$status
endif
	touch $@

# Power is read from the top's whole sign-off run, which make signoff runs
# first. The bench's own logs give the latencies.
TARGET_BENCH_DIR   ?= $(BENCH_DIR)
TARGET_BENCH_STAMP ?= $(BENCH_STAMP)

# Each level's whole sign-off run and the flat timing runs are compared
# with release 1.3's figures. The spare groups that the specification's
# ECO provision section plans for each level must all be there, complete.
TARGET_MODULE_REPORT       ?= $(SIGNOFF_OUT)/$(MODULE_LEVEL)/report.json
TARGET_TOP_REPORT          ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)/report.json
TARGET_FLAT_DIR            ?= $(FLAT_ARRIVAL_DIR)
TARGET_FLAT_PIN_DIR        ?= $(FLAT_PIN_DIR)
TARGET_MODULE_SPARE_GROUPS ?= 33
TARGET_TOP_SPARE_GROUPS    ?= 57

# The module's final files, by the names of the reference list of release
# 1.4 (interface/d2d_module.release_1_4.sha256), which
# module-reference-sums wrote from release 1.4's build.
MODULE_REFERENCE_SUMS  := interface/d2d_module.release_1_4.sha256
MODULE_REFERENCE_FILES := $(MODULE).def=$(MODULE_FINAL).def $(MODULE).gds=$(MODULE_GDS) \
                          $(MODULE).lef=$(MODULE_VIEW_DIR)/$(MODULE).lef \
                          $(foreach corner,$(VIEW_CORNERS),$(MODULE)_$(corner).lib=$(MODULE_VIEW_DIR)/$(MODULE)_$(corner).lib) \
                          $(MODULE).v=$(MODULE_FINAL).v $(MODULE).spef=$(MODULE_FINAL).spef \
                          $(MODULE).spares.csv=$(MODULE_SPARE_MAP)

.PHONY: module-reference-sums
module-reference-sums: $(MODULE_FINAL).def $(MODULE_GDS) $(MODULE_VIEW_LIBS) $(MODULE_SPARE_MAP)
	@{ echo "# SHA-256 of the module's final files in release 1.4 (commit 5b94d1c), written by"; \
	  echo "# make module-reference-sums from that release's build"; \
	  for entry in $(MODULE_REFERENCE_FILES); do \
	    echo "$$(sha256sum $${entry#*=} | cut -d' ' -f1)  $${entry%%=*}"; done; } > $(MODULE_REFERENCE_SUMS)
	cat $(MODULE_REFERENCE_SUMS)

TARGET_CASES := tests/cases/targets

# The 1.0 GHz build
ifeq ($(GRADE),)
check-targets: $(MODULE_PLACED).odb $(TOP_PLACED).odb $(MODULE_LEF) $(TARGET_BENCH_STAMP) $(CHECK_MODULE_DEF) $(CHECK_TOP_DEF) \
               $(MODULE_GDS) $(MODULE_VIEW_LIBS) $(MODULE_FINAL).v $(MODULE_FINAL).spef $(MODULE_SPARE_MAP) \
               $(foreach run,$(FLAT_CORNERS),$(FLAT_ARRIVAL_DIR)/$(run).rpt) $(FLAT_PIN_DIR)/ss_setup.rpt
	$(PYTHON) scripts/check_targets.py --lef-dir $(PLATFORM_DIR)/lef --pending signoff/pending \
	  --module-sums $(MODULE_REFERENCE_SUMS) $(foreach entry,$(MODULE_REFERENCE_FILES),--module-file $(entry)) \
	  --module-def $(MODULE_PLACED).def --module-vt-def $(CHECK_MODULE_DEF) --module-lef $(MODULE_LEF) \
	  --top-def $(CHECK_TOP_DEF) --module-report $(TARGET_MODULE_REPORT) --top-report $(TARGET_TOP_REPORT) \
	  $(foreach run,$(FLAT_CORNERS),--flat-summary $(TARGET_FLAT_DIR)/$(run).summary) \
	  --flat-pin-summary $(TARGET_FLAT_PIN_DIR)/ss_setup.summary \
	  $(if $(TARGET_MODULE_SPARE_GROUPS),--module-spare-groups $(TARGET_MODULE_SPARE_GROUPS)) \
	  $(if $(TARGET_TOP_SPARE_GROUPS),--top-spare-groups $(TARGET_TOP_SPARE_GROUPS)) \
	  $(foreach view,$(TARGET_VIEWS),--view $(view)) \
	  $$(for log in $(TARGET_BENCH_DIR)/test=*.log; do printf -- "--bench-log %s " "$$log"; done)

# Every target must fail on the kept faulty inputs, and on missing ones.
check-targets-bad:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) $(TARGET_CASES)/many_hold_cells.py $(TARGET_CASES)/top_wide_channels.def $(CHECKS_DIR)/top_many_hold_cells.def
	$(PYTHON) tests/cases/spares/spare_cases.py $(CHECKS_DIR)/spare_cases
	@if $(PYTHON) scripts/check_targets.py --lef-dir $(PLATFORM_DIR)/lef --pending $(TARGET_CASES)/stale_pending.txt \
	    --module-def $(TARGET_CASES)/module_crowded.def --module-lef $(CHECKS_DIR)/spare_cases/$(MODULE).lef \
	    --top-def $(CHECKS_DIR)/top_many_hold_cells.def \
	    --module-spare-def $(CHECKS_DIR)/spare_cases/module_faulty.def --module-spare-groups 3 \
	    --top-spare-def $(CHECKS_DIR)/spare_cases/top_far_cell.def --top-spare-groups 4 \
	    --module-sums $(TARGET_CASES)/module_changed.sha256 $(foreach entry,$(MODULE_REFERENCE_FILES),--module-file $(entry)) \
	    --module-report $(TARGET_CASES)/module_slipped/report.json --top-report $(TARGET_CASES)/top_slipped/report.json \
	    $(foreach run,$(FLAT_CORNERS),--flat-summary $(TARGET_CASES)/flat_slipped/$(run).summary) \
	    --flat-pin-summary $(TARGET_CASES)/flat_slipped/ss_setup.summary \
	    --view $(TARGET_CASES)/replay_64x256.v \
	    --bench-log $(TARGET_CASES)/bench_late.log > $(CHECKS_DIR)/check_targets_bad.log; \
	  then echo "check-targets-bad: faulty inputs passed"; exit 1; fi
	@cat $(CHECKS_DIR)/check_targets_bad.log
	@if $(PYTHON) scripts/check_targets.py --lef-dir $(CHECKS_DIR)/none --module-def $(CHECKS_DIR)/none.def \
	    --module-lef $(CHECKS_DIR)/none.lef --top-def $(CHECKS_DIR)/none.def > $(CHECKS_DIR)/check_targets_missing.log; \
	  then echo "check-targets-bad: missing inputs passed"; exit 1; fi
	@grep -c '^FAIL' $(CHECKS_DIR)/check_targets_missing.log | sed 's/^/check-targets-bad: missing inputs give /; s/$$/ failures/'
	@if grep -q '^PASS' $(CHECKS_DIR)/check_targets_bad.log $(CHECKS_DIR)/check_targets_missing.log; then \
	  echo "check-targets-bad: a target passed on faulty or missing inputs"; exit 1; fi
	@echo "check-targets-bad: every target fails on the kept cases"

else
# ---- Targets of a grade -----------------------------------------------------
# A grade is held to its own limits, with no release reference and no
# comparison of the module's files with an earlier release. The cell counts
# come from each level's synthesized netlist. A trial on another build's
# files empties TARGET_INPUTS, so that make builds nothing.
TARGET_INPUTS         ?= $(MODULE_PLACED).odb $(TOP_PLACED).odb $(MODULE_LEF) $(CHECK_MODULE_DEF) $(CHECK_TOP_DEF) \
                         $(MODULE_NETLIST) $(TOP_NETLIST) $(foreach run,$(FLAT_CORNERS),$(FLAT_ARRIVAL_DIR)/$(run).rpt)
TARGET_MODULE_NETLIST ?= $(MODULE_NETLIST)
TARGET_TOP_NETLIST    ?= $(TOP_NETLIST)

check-targets: $(TARGET_INPUTS) $(TARGET_BENCH_STAMP)
	$(PYTHON) scripts/check_targets.py --grade $(GRADE) --lef-dir $(PLATFORM_DIR)/lef --pending signoff/pending \
	  --module-def $(MODULE_PLACED).def --module-vt-def $(CHECK_MODULE_DEF) --module-lef $(MODULE_LEF) \
	  --top-def $(CHECK_TOP_DEF) --module-report $(TARGET_MODULE_REPORT) --top-report $(TARGET_TOP_REPORT) \
	  --module-netlist $(TARGET_MODULE_NETLIST) --top-netlist $(TARGET_TOP_NETLIST) \
	  $(foreach run,$(FLAT_CORNERS),--flat-summary $(TARGET_FLAT_DIR)/$(run).summary) \
	  --module-spare-groups $(TARGET_MODULE_SPARE_GROUPS) --top-spare-groups $(TARGET_TOP_SPARE_GROUPS) \
	  $(foreach view,$(TARGET_VIEWS),--view $(view)) \
	  $$(for log in $(TARGET_BENCH_DIR)/test=*.log; do printf -- "--bench-log %s " "$$log"; done)

# Every target of the grade must fail on the kept faulty inputs, and on
# missing ones. The threshold mix is read from a layout without logic cells,
# because an LVT share fails only when it cannot be computed. The SLVT shares
# fail on that layout too. The synthesized netlists hold one cell more than
# the ceiling of the locked limits.
GRADE_CASES := $(TARGET_CASES)/grade_$(GRADE)

check-targets-bad:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) $(TARGET_CASES)/many_hold_cells.py $(TARGET_CASES)/top_wide_channels.def $(CHECKS_DIR)/top_many_hold_cells.def
	$(PYTHON) tests/cases/spares/spare_cases.py $(CHECKS_DIR)/spare_cases
	$(PYTHON) $(GRADE_CASES)/many_cells.py signoff/$(MODULE_LEVEL).limits.toml $(MODULE) $(CHECKS_DIR)/module_many_cells.v
	$(PYTHON) $(GRADE_CASES)/many_cells.py signoff/$(TOP_LEVEL).limits.toml $(TOP) $(CHECKS_DIR)/top_many_cells.v
	@if $(PYTHON) scripts/check_targets.py --grade $(GRADE) --lef-dir $(PLATFORM_DIR)/lef \
	    --pending $(GRADE_CASES)/stale_pending.txt \
	    --module-def $(TARGET_CASES)/module_crowded.def --module-vt-def $(GRADE_CASES)/no_logic_cells.def \
	    --module-lef $(CHECKS_DIR)/spare_cases/$(MODULE).lef \
	    --top-def $(CHECKS_DIR)/top_many_hold_cells.def --top-vt-def $(GRADE_CASES)/no_logic_cells.def \
	    --module-spare-def $(CHECKS_DIR)/spare_cases/module_faulty.def --module-spare-groups 3 \
	    --top-spare-def $(CHECKS_DIR)/spare_cases/top_far_cell.def --top-spare-groups 4 \
	    --module-report $(GRADE_CASES)/module_slipped/report.json --top-report $(GRADE_CASES)/top_slipped/report.json \
	    --flat-summary $(GRADE_CASES)/flat_slipped/ss_setup.summary \
	    --flat-summary $(TARGET_CASES)/flat_slipped/ss_hold.summary --flat-summary $(TARGET_CASES)/flat_slipped/ff_hold.summary \
	    --module-netlist $(CHECKS_DIR)/module_many_cells.v --top-netlist $(CHECKS_DIR)/top_many_cells.v \
	    --view $(TARGET_CASES)/replay_64x256.v \
	    --bench-log $(TARGET_CASES)/bench_late.log --bench-log $(GRADE_CASES)/bench_short_window.log \
	    > $(CHECKS_DIR)/check_targets_bad.log; \
	  then echo "check-targets-bad: faulty inputs passed"; exit 1; fi
	@cat $(CHECKS_DIR)/check_targets_bad.log
	@if $(PYTHON) scripts/check_targets.py --grade $(GRADE) --lef-dir $(CHECKS_DIR)/none --module-def $(CHECKS_DIR)/none.def \
	    --module-lef $(CHECKS_DIR)/none.lef --top-def $(CHECKS_DIR)/none.def > $(CHECKS_DIR)/check_targets_missing.log; \
	  then echo "check-targets-bad: missing inputs passed"; exit 1; fi
	@grep -c '^FAIL' $(CHECKS_DIR)/check_targets_missing.log | sed 's/^/check-targets-bad: missing inputs give /; s/$$/ failures/'
	@if grep -q '^PASS' $(CHECKS_DIR)/check_targets_bad.log $(CHECKS_DIR)/check_targets_missing.log; then \
	  echo "check-targets-bad: a target passed on faulty or missing inputs"; exit 1; fi
	@echo "check-targets-bad: every target of grade $(GRADE) fails on the kept cases"
endif
