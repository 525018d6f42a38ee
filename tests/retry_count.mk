# -----------------------------------------------------------------------------
# retry_count.mk  Retry count of a new activation at the top
# -----------------------------------------------------------------------------

.PHONY: retry-count retry-count-bad

RETRY_COUNT_DIR = $(CHECKS_DIR)/retry_count
retry_count     = $(CHECK_ENV) tests/retry_count/run_retry_count.sh

# ---- Released RTL -----------------------------------------------------------
retry-count:
	$(retry_count) --out $(RETRY_COUNT_DIR)/$(TOP)

# ---- Faulty counters --------------------------------------------------------
# Each kept case patches a copy of one RTL file, and the test must run to its
# summary with at least one episode failed.
retry-count-bad:
	@mkdir -p $(RETRY_COUNT_DIR)
	@for case in tests/cases/retry_count/*.patch; do \
	  name=$$(basename $$case .patch); \
	  log=$(RETRY_COUNT_DIR)/bad_$$name.log; \
	  if $(retry_count) --patch $$case --out $(RETRY_COUNT_DIR)/bad_$$name > $$log 2>&1; then \
	    echo "retry-count-bad: $$case passed"; exit 1; fi; \
	  grep -q '^retry-count: .* replaced by its copy' $$log \
	    || { echo "retry-count-bad: $$case was not applied, see $$log"; exit 1; }; \
	  grep -qE '^retry_count_tb: [0-9]+ episodes, [1-9][0-9]* failed$$' $$log \
	    || { echo "retry-count-bad: $$case did not run to its summary, see $$log"; exit 1; }; \
	  grep -m 3 '^retry_count_tb: FAIL' $$log; \
	  grep -E '^retry_count_tb: [0-9]+ episodes' $$log; \
	  echo "retry-count-bad: $$case fails as it must"; \
	done
