# -----------------------------------------------------------------------------
# equivalence.mk  Equivalence of the module netlist against its RTL
# -----------------------------------------------------------------------------

.PHONY: equivalence-module equivalence-module-bad

EQCHECK_EXE     ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S  ?= 900

# eqcheck refuses paths through a symbolic link, and build/ is one, so it
# runs in the real folder, with its inputs one folder below.
EQCHECK_DIR = $(or $(realpath $(BUILD_DIR)),$(error $(BUILD_DIR) does not exist yet))/eqcheck/$(MODULE_LEVEL)

# The last netlist of the CI flow: global placement with the chains stitched
MODULE_CI_STAGE   := 6_scan_stitch
MODULE_CI_NETLIST := $(MODULE_PNR_DIR)/$(MODULE_CI_STAGE).v

MODULE_CLOCKS = $(shell $(PYTHON) -c "import json; print(' '.join(c['port'] for c in json.load(open('designs/$(MODULE).json'))['clocks']))")

$(MODULE_CI_NETLIST): $(MODULE_PNR_DIR)/$(MODULE_CI_STAGE).odb flow/write_netlist.tcl
	$(call pnr_run,flow/write_netlist.tcl,$(MODULE_PNR_DIR)/$(MODULE_CI_STAGE)_netlist.log,$(module_env) \
	  FLOW_STAGE_IN=$< FLOW_NETLIST_OUT=$@)

# ---- Job --------------------------------------------------------------------
# eqcheck_job.yaml holds the job. With several clocks control_rule is off,
# so glitches and crossings go unchecked. With scan, scan_en is held at 0,
# and the scan outputs, which the RTL ties, come off the reference and off a
# copy of the netlist.
comma := ,
quoted_list = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))

# $(call eqcheck_inputs,DIR,NETLIST) fills DIR/in and writes DIR/job.yaml
define eqcheck_inputs
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(SYNTH_EXE) ref --top $(MODULE) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(MODULE_SOURCES) > $(1)/ref.log 2>&1 \
	  || { tail -5 $(1)/ref.log; exit 1; }
	@$(PYTHON) tools/netlist_remove_ports.py $(2) $(MODULE) $(1)/in/net.v scan_out
	@cp -r $(MODULE_SYNTH_DIR)/stages $(1)/in/stages
	@sed -e "s|@TOP@|$(MODULE)|" -e "s|@LIBS@|$(call quoted_list,$(realpath $(SYNTH_LIBS)))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(MODULE_CLOCKS))|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  -e "s|@WALL_S@|$(EQCHECK_WALL_S)|" tools/eqcheck_job.yaml > $(1)/job.yaml
endef

# ---- Runs -------------------------------------------------------------------
# Only exit 0 passes; 2 (no answer) fails like a difference.
equivalence-module: $(MODULE_CI_NETLIST) $(MODULE_NETLIST) $(MODULE_SOURCES) tools/netlist_remove_ports.py tools/eqcheck_job.yaml
	$(call eqcheck_inputs,$(EQCHECK_DIR),$(MODULE_CI_NETLIST))
	@echo "eqcheck: $(MODULE) $(MODULE_CI_STAGE) against the RTL in $(EQCHECK_DIR)"
	@cd $(EQCHECK_DIR) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -m1 'Verdict' $(EQCHECK_DIR)/run.log | sed 's/.*Verdict/eqcheck: verdict/'; \
	  exit $$status

# The check must fail on a netlist with one gate changed.
equivalence-module-bad: $(MODULE_CI_NETLIST) $(MODULE_NETLIST) $(MODULE_SOURCES) tools/netlist_remove_ports.py tools/eqcheck_job.yaml
	$(call eqcheck_inputs,$(EQCHECK_DIR)_bad,$(MODULE_CI_NETLIST))
	@sed -i '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQCHECK_DIR)_bad/in/net.v
	@cd $(EQCHECK_DIR)_bad && if $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; then \
	  echo "equivalence-module-bad: a changed gate passed"; exit 1; fi
	@grep -m1 'Verdict' $(EQCHECK_DIR)_bad/run.log | sed 's/.*Verdict/equivalence-module-bad: verdict/'
