# -----------------------------------------------------------------------------
# scan_capture.mk  Scan capture test of the clock gate enables
# -----------------------------------------------------------------------------

.PHONY: scan-capture scan-capture-module scan-capture-top scan-capture-bad scan-capture-edit-bad \
        scan-capture-half-bad scan-capture-timeout-bad

CAPTURE_MODULE_DEF ?= $(MODULE_PNR_DIR)/13_final.def
CAPTURE_TOP_DEF    ?= $(TOP_PNR_DIR)/13_final.def
CAPTURE_BLOCK_LEF  ?= $(MODULE_PNR_DIR)/views/$(MODULE).lef
CAPTURE_SEED       ?= 1

# The last fault of each level must be first detected in the first half of
# the patterns. Release 1.3's top had its last at pattern 25. Release 1.4's
# module, whose chains run in another order, first detects its last fault
# (a receive buffer's tail gate, stuck-at-0) at pattern 84 of 96.
CAPTURE_PATTERNS   ?= 192

# Simulations of one thread each, this many at a time
CAPTURE_JOBS       ?= 4

# clocked: the simulation copy moves each spare flip-flop's CLK from its
# tie-low net to core_clk. shipped: the netlist as written, whose unclocked
# spare flip-flops make the fault jobs about 70 times slower.
CAPTURE_SPARES     ?= clocked

# Seconds that each simulation may run before it fails the test. With the
# spare flip-flops clocked, a whole run of the module took 84 to 172 s and
# one of the top 406 to 500 s, on a shared machine.
CAPTURE_TIMEOUT    ?= 1800

CAPTURE_DIR   = $(CHECKS_DIR)/scan_capture
capture_run   = $(CHECK_ENV) tests/scan_capture/run_scan_capture.sh --lef-dir $(PLATFORM_DIR)/lef \
                --seed $(CAPTURE_SEED) --jobs $(CAPTURE_JOBS) --spares $(CAPTURE_SPARES) \
                --timeout $(CAPTURE_TIMEOUT) --module-def $(CAPTURE_MODULE_DEF)
capture_level = $(capture_run) --top-def $(CAPTURE_TOP_DEF) --block-lef $(CAPTURE_BLOCK_LEF)

# ---- Capture of the final layouts -------------------------------------------
scan-capture: scan-capture-module scan-capture-top

scan-capture-module:
	$(capture_run) --patterns $(CAPTURE_PATTERNS) --level $(MODULE) --out $(CAPTURE_DIR)/$(MODULE)

scan-capture-top:
	$(capture_level) --patterns $(CAPTURE_PATTERNS) --level $(TOP) --out $(CAPTURE_DIR)/$(TOP)

# ---- Faulty cases -----------------------------------------------------------
scan-capture-bad: scan-capture-edit-bad scan-capture-half-bad scan-capture-timeout-bad

# Each kept case moves the SE pin of some of a level's own gates back to
# test_mode in a copy of its netlist. At both levels, both faults of exactly
# those gates must go undetected, with SE at 1 in every capture.
scan-capture-edit-bad:
	@mkdir -p $(CAPTURE_DIR)
	@for case in tests/cases/scan_capture/*.edit; do \
	  name=$$(basename $$case .edit); \
	  edits=$$(grep -c '^test_mode' $$case); \
	  for level in $(MODULE) $(TOP); do \
	    log=$(CAPTURE_DIR)/bad_$${name}_$$level.log; \
	    if $(capture_level) --patterns $(CAPTURE_PATTERNS) --level $$level --edit $$case \
	       --out $(CAPTURE_DIR)/bad_$${name}_$$level > $$log 2>&1; then \
	      echo "scan-capture-bad: $$case passed at $$level"; exit 1; fi; \
	    moved=$$(grep '^capture_faults: gate .* SE moved' $$log | awk '{print $$4}' | sort); \
	    missed=$$(grep '^undetected ' $$log | grep 'SE was 1 in every capture' | awk '{print $$2}' | sort -u); \
	    if [ $$(echo "$$moved" | grep -c .) -ne $$edits ] || [ "$$moved" != "$$missed" ] || \
	       ! grep -qE "^scan-capture $$level: gates [1-9][0-9]*, faults [0-9]+, detected [0-9]+, undetected $$((2 * edits))$$" $$log || \
	       grep -q 'cannot judge' $$log; then \
	      echo "scan-capture-bad: $$case was not judged as expected at $$level, see $$log"; exit 1; fi; \
	    grep -E "^capture_faults: gate|^scan-capture $$level: (gates|FAIL)|^undetected" $$log; \
	    echo "scan-capture-bad: $$case fails at $$level as it must"; \
	  done; \
	done

# The module's run gives the pattern of its last first detection, L. Every
# pattern is seeded by its number, so a run of L + 1 patterns detects each
# fault at the same pattern, and L then lies beyond the first half. The
# check must fail on that rule alone.
scan-capture-half-bad: scan-capture-module
	@mkdir -p $(CAPTURE_DIR)
	@latest=$$(sed -n 's/^scan-capture $(MODULE): latest first detection at pattern \([0-9]*\) .*/\1/p' \
	    $(CAPTURE_DIR)/$(MODULE)/summary.txt); \
	if [ -z "$$latest" ] || [ $$latest -lt 1 ]; then \
	  echo "scan-capture-half-bad: the module's run gives no latest first detection beyond pattern 0"; exit 1; fi; \
	log=$(CAPTURE_DIR)/bad_half_$(MODULE).log; \
	if $(capture_run) --patterns $$((latest + 1)) --level $(MODULE) --out $(CAPTURE_DIR)/bad_half_$(MODULE) \
	   > $$log 2>&1; then \
	  echo "scan-capture-half-bad: $$((latest + 1)) patterns passed"; exit 1; fi; \
	if ! grep -qE "^scan-capture $(MODULE): gates [1-9][0-9]*, faults ([0-9]+), detected \1, undetected 0$$" $$log || \
	   ! grep -q "^scan-capture $(MODULE): latest first detection at pattern $$latest .* beyond the first half" $$log || \
	   grep -q 'cannot judge' $$log; then \
	  echo "scan-capture-half-bad: the run did not fail on the first half rule alone, see $$log"; exit 1; fi; \
	grep -E "^scan-capture $(MODULE): (gates|patterns|latest|FAIL)" $$log; \
	echo "scan-capture-half-bad: $$((latest + 1)) patterns fail at $(MODULE) as they must"

# The shipped module netlist with its spare flip-flops unclocked needs about
# 750 s for a fault job of 4 patterns. With a limit of 60 s the run must
# fail on the time-out, and say that it simulated the spares as shipped.
scan-capture-timeout-bad:
	@mkdir -p $(CAPTURE_DIR)
	@log=$(CAPTURE_DIR)/bad_timeout_$(MODULE).log; \
	if $(capture_run) --patterns 4 --spares shipped --timeout 60 --level $(MODULE) \
	   --out $(CAPTURE_DIR)/bad_timeout_$(MODULE) > $$log 2>&1; then \
	  echo "scan-capture-timeout-bad: the run passed within 60 s"; exit 1; fi; \
	if ! grep -q "^scan-capture $(MODULE): simulates $(MODULE).v as shipped, spares in" $$log || \
	   ! grep -qE "^scan-capture $(MODULE): FAIL \(time-out, [1-9][0-9]* of [0-9]+ simulations stopped after 60 s\)$$" $$log || \
	   grep -q 'PASS' $$log; then \
	  echo "scan-capture-timeout-bad: the run did not fail on the time-out, see $$log"; exit 1; fi; \
	grep -E "^scan-capture $(MODULE): (simulates|job|FAIL)" $$log; \
	echo "scan-capture-timeout-bad: the shipped netlist fails on the time-out as it must"
