# -----------------------------------------------------------------------------
# scan_capture.mk  Scan capture test of the clock gate enables
# -----------------------------------------------------------------------------

.PHONY: scan-capture scan-capture-module scan-capture-top scan-capture-bad

CAPTURE_MODULE_DEF ?= $(FLOW_DIR)/$(MODULE)/eco/14_eco.def
CAPTURE_TOP_DEF    ?= $(FLOW_DIR)/$(TOP)/eco/14_eco.def
CAPTURE_BLOCK_LEF  ?= $(FLOW_DIR)/$(MODULE)/eco/views/$(MODULE).lef
CAPTURE_PATTERNS   ?= 32
CAPTURE_SEED       ?= 1

# Simulations of one thread each, this many at a time
CAPTURE_JOBS       ?= 4

CAPTURE_DIR   = $(CHECKS_DIR)/scan_capture
scan_capture  = $(CHECK_ENV) tests/scan_capture/run_scan_capture.sh --lef-dir $(PLATFORM_DIR)/lef \
                --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --jobs $(CAPTURE_JOBS)

# ---- Capture of the current layouts -----------------------------------------
scan-capture: scan-capture-module scan-capture-top

scan-capture-module:
	$(scan_capture) --level $(MODULE) --module-def $(CAPTURE_MODULE_DEF) --out $(CAPTURE_DIR)/$(MODULE)

scan-capture-top:
	$(scan_capture) --level $(TOP) --module-def $(CAPTURE_MODULE_DEF) --top-def $(CAPTURE_TOP_DEF) \
	  --block-lef $(CAPTURE_BLOCK_LEF) --out $(CAPTURE_DIR)/$(TOP)

# ---- Release 1.2 ------------------------------------------------------------
# Release 1.2 holds every gate's SE on test_mode, so no enable fault can show
# in capture. The check must fail there at both levels after judging every
# fault, with none detected.
CAPTURE_BAD_MODULE_DEF ?= $(FLOW_DIR)/$(MODULE)/pnr/13_final.def
CAPTURE_BAD_TOP_DEF    ?= $(FLOW_DIR)/$(TOP)/pnr/13_final.def
CAPTURE_BAD_BLOCK_LEF  ?= $(FLOW_DIR)/$(MODULE)/pnr/views/$(MODULE).lef

scan-capture-bad:
	@mkdir -p $(CAPTURE_DIR)
	@for level in $(MODULE) $(TOP); do \
	  log=$(CAPTURE_DIR)/bad_$$level.log; \
	  if $(scan_capture) --level $$level --module-def $(CAPTURE_BAD_MODULE_DEF) --top-def $(CAPTURE_BAD_TOP_DEF) \
	     --block-lef $(CAPTURE_BAD_BLOCK_LEF) --out $(CAPTURE_DIR)/bad_$$level > $$log 2>&1; then \
	    echo "scan-capture-bad: release 1.2 passed at $$level"; exit 1; fi; \
	  if ! grep -qE "^scan-capture $$level: gates [1-9][0-9]*, faults ([0-9]+), detected 0, undetected \1$$" $$log || \
	     grep -q 'cannot judge' $$log; then \
	    echo "scan-capture-bad: release 1.2 was not judged in full at $$level, see $$log"; exit 1; fi; \
	  grep -E "^scan-capture $$level: (gates|patterns)" $$log; \
	  echo "scan-capture-bad: release 1.2 fails at $$level as it must"; \
	done
