# ----------------------------------------------------------------------
# ci.mk  Continuous integration and sign-off targets
# ----------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-signoff signoff

# Lock, design, bench, coverage and mutants
ci-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

ci: model-test ci-signoff ci-place early check-floorplan

# The whole sign-off, with the project's own checks. The flow ends at
# detailed placement for now, so the layout checks find no routed database.
signoff: place xcheck scan-sim
	signoff run $(SIGNOFF_CFG) --out $(SIGNOFF_OUT)/full
