# -----------------------------------------------------------------------------
# spares.mk  Spare cell map and coverage of both levels
# -----------------------------------------------------------------------------

.PHONY: spare-map spare-map-module spare-map-top spare-map-bad

SPARE_MAP_SCRIPT := scripts/spare_map.py
MODULE_SPARE_DIR := $(MODULE_PNR_DIR)/reports
TOP_SPARE_DIR    := $(TOP_PNR_DIR)/reports
MODULE_SPARE_MAP := $(MODULE_SPARE_DIR)/spares.csv
TOP_SPARE_MAP    := $(TOP_SPARE_DIR)/spares.csv

# Maps for the hand-off folder, and the names they take there
SPARE_MAPS          := $(MODULE_SPARE_MAP) $(TOP_SPARE_MAP)
SPARE_HANDOFF_NAMES := $(MODULE).spares.csv $(TOP).spares.csv

# $(call spare_map,LEVEL,DEF,OUT_DIR,EXTRA_OPTIONS)
spare_map = $(PYTHON) $(SPARE_MAP_SCRIPT) --level $(1) --def $(2) --lef-dir $(PLATFORM_DIR)/lef $(4) \
            --csv $(3)/spares.csv --report $(3)/spare_coverage.rpt --json $(3)/spare_coverage.json

# ---- Final layouts ----------------------------------------------------------
spare-map: spare-map-module spare-map-top

spare-map-module: $(MODULE_SPARE_MAP)
spare-map-top: $(TOP_SPARE_MAP)

$(MODULE_SPARE_MAP): $(MODULE_FINAL).def $(SPARE_MAP_SCRIPT)
	@mkdir -p $(MODULE_SPARE_DIR)
	$(call spare_map,module,$<,$(MODULE_SPARE_DIR))

# The top reads its module instances through the abstract.
$(TOP_SPARE_MAP): $(TOP_FINAL).def $(TOP_BLOCK_LEF) $(SPARE_MAP_SCRIPT)
	@mkdir -p $(TOP_SPARE_DIR)
	$(call spare_map,top,$<,$(TOP_SPARE_DIR),--lef $(TOP_BLOCK_LEF))

# ---- Faulty layouts ---------------------------------------------------------
# The good cases must pass. Each faulty case must fail on its own fault, and
# the far cell cases with every group complete.
SPARE_CASES     := tests/cases/spares
SPARE_BAD_DIR    = $(CHECKS_DIR)/spare_map
SPARE_BAD_CASES := module_missing_role:spare_groups module_wrong_net:spare_groups \
                   module_far_cell:spare_coverage top_far_cell:spare_coverage

spare-map-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	$(PYTHON) $(SPARE_CASES)/spare_cases.py $(SPARE_BAD_DIR)/cases
	@for name in module_good top_good; do \
	  level=$${name%%_*}; \
	  $(call spare_map,$$level,$(SPARE_BAD_DIR)/cases/$$name.def,$(SPARE_BAD_DIR)/$$name,--lef $(SPARE_BAD_DIR)/cases/$(MODULE).lef) \
	    > $(SPARE_BAD_DIR)/$$name.log 2>&1 \
	    || { cat $(SPARE_BAD_DIR)/$$name.log; echo "spare-map-bad: $$name failed"; exit 1; }; \
	  echo "spare-map-bad: $$name passes as it must"; \
	done
	@for entry in $(SPARE_BAD_CASES); do \
	  name=$${entry%%:*}; item=$${entry#*:}; level=$${name%%_*}; \
	  if $(call spare_map,$$level,$(SPARE_BAD_DIR)/cases/$$name.def,$(SPARE_BAD_DIR)/$$name,--lef $(SPARE_BAD_DIR)/cases/$(MODULE).lef) \
	     > $(SPARE_BAD_DIR)/$$name.log 2>&1; then \
	    echo "spare-map-bad: $$name passed"; exit 1; fi; \
	  grep -E "^FAIL $$item " $(SPARE_BAD_DIR)/$$name.log \
	    || { cat $(SPARE_BAD_DIR)/$$name.log; echo "spare-map-bad: $$name failed for another reason"; exit 1; }; \
	  if [ $$item = spare_coverage ] && ! grep -q '^PASS spare_groups ' $(SPARE_BAD_DIR)/$$name.log; then \
	    echo "spare-map-bad: $$name has an incomplete group"; exit 1; fi; \
	  echo "spare-map-bad: $$name fails as it must"; \
	done
