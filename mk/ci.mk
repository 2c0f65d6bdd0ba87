# ----------------------------------------------------------------------
# ci.mk  Continuous integration and sign-off targets
# ----------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-layout ci-signoff signoff

# Lock, design, bench, coverage and mutants
ci-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# The function checks and the flow through global placement share no
# files, so they run side by side in two jobs.
ci:
	@$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function: model-test ci-signoff tracker-wrap

ci-layout: ci-place early check-floorplan

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The block is built to GDS first. The sign-off run then goes to the
# background and the own checks run one after another beside it. Only
# SIGNOFF PASS passes: a run that ends open on pending items fails here.
OWN_CHECKS     = check-floorplan scan-sim scan-trace xcheck clock-report check-cells hold-budget \
                 $(if $(filter 1,$(ECO_IN_FLOW)),eco-wires)
SIGNOFF_FLAGS ?=

signoff: final
	@mkdir -p $(SIGNOFF_OUT)/own
	@signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/own/signoff.log 2>&1 & \
	signoff_pid=$$!; failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/own/$$check.log 2>&1; then \
	    echo "own check $$check passed"; \
	  else \
	    echo "own check $$check FAILED, see $(SIGNOFF_OUT)/own/$$check.log"; failed="$$failed $$check"; \
	  fi; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -n 40 $(SIGNOFF_OUT)/own/signoff.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/own/signoff.log || failed="$$failed signoff-not-passed"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
