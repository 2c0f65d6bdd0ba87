# ----------------------------------------------------------------------
# ci.mk  Continuous integration and sign-off targets
# ----------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-signoff signoff

# Lock, design and bench, with mutants and coverage
ci-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci

ci: model-test ci-signoff ci-place early check-floorplan
