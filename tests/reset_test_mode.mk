# -----------------------------------------------------------------------------
# reset_test_mode.mk  Receive reset bypass test of the module RTL
# -----------------------------------------------------------------------------

.PHONY: reset-test-mode reset-test-mode-bad

RESET_TEST_MODE_DIR = $(CHECKS_DIR)/reset_test_mode
reset_test_mode     = $(CHECK_ENV) tests/reset_test_mode/run_reset_test_mode.sh

# ---- Released RTL -----------------------------------------------------------
reset-test-mode:
	$(reset_test_mode) --out $(RESET_TEST_MODE_DIR)/$(MODULE)

# ---- Faulty synchronizers ---------------------------------------------------
# Each kept case patches a copy of one RTL file, and the bench must run to
# its summary with at least one check failed.
reset-test-mode-bad:
	@mkdir -p $(RESET_TEST_MODE_DIR)
	@for case in tests/cases/reset_test_mode/*.patch; do \
	  name=$$(basename $$case .patch); \
	  log=$(RESET_TEST_MODE_DIR)/bad_$$name.log; \
	  if $(reset_test_mode) --patch $$case --out $(RESET_TEST_MODE_DIR)/bad_$$name > $$log 2>&1; then \
	    echo "reset-test-mode-bad: $$case passed"; exit 1; fi; \
	  grep -q '^reset-test-mode: .* replaced by its copy' $$log \
	    || { echo "reset-test-mode-bad: $$case was not applied, see $$log"; exit 1; }; \
	  grep -qE '^reset_test_mode_tb: [0-9]+ checks, [1-9][0-9]* failed$$' $$log \
	    || { echo "reset-test-mode-bad: $$case did not run to its summary, see $$log"; exit 1; }; \
	  grep -m 3 '^reset_test_mode_tb: FAIL' $$log; \
	  grep -E '^reset_test_mode_tb: [0-9]+ checks' $$log; \
	  echo "reset-test-mode-bad: $$case fails as it must"; \
	done
