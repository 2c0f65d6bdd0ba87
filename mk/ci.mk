# ----------------------------------------------------------------------
# ci.mk  Continuous integration and sign-off targets
# ----------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-signoff signoff

# Lock, design, bench, coverage and mutants
ci-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

ci: model-test ci-signoff ci-place early check-floorplan

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The block is built to GDS first. Each own check then runs, and a
# failure is listed without stopping the others or the sign-off run.
OWN_CHECKS    := check-floorplan scan-sim xcheck clock-report check-cells
SIGNOFF_FLAGS ?=

signoff: final
	@mkdir -p $(SIGNOFF_OUT)/own
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/own/$$check.log 2>&1; then \
	    echo "own check $$check passed"; \
	  else \
	    echo "own check $$check FAILED, see $(SIGNOFF_OUT)/own/$$check.log"; failed="$$failed $$check"; \
	  fi; \
	done; \
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
