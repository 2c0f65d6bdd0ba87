# ----------------------------------------------------------------------
# ci.mk  Continuous integration and sign-off targets
# ----------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-signoff ci-skip-loss signoff

# Lock, design, bench, coverage and mutants
ci-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

ci: model-test ci-signoff ci-skip-loss ci-place early check-floorplan

# The ECO's configuration on the patched copy of the RTL and testbench
ci-skip-loss: skip-loss-src
	signoff run $(SKIP_CFG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_skip_loss

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Release 1.3's block is built to GDS first. Its sign-off run and own
# checks then run side by side with the ECO, which starts from that block,
# and the ECO's sign-off and own checks follow. A failure of one is listed
# without stopping the others.
OWN_CHECKS     = check-floorplan scan-sim scan-trace xcheck clock-report check-cells hold-budget \
                 $(if $(filter 1,$(ECO_IN_FLOW)),eco-wires)
SIGNOFF_FLAGS ?=

.PHONY: signoff-base

signoff: final
	@mkdir -p $(SIGNOFF_OUT)/own
	@$(MAKE) --no-print-directory skip-loss SKIP_BASE_BUILT=1 > $(SIGNOFF_OUT)/own/skip-loss.log 2>&1 & \
	eco_pid=$$!; failed=""; \
	$(MAKE) --no-print-directory signoff-base || failed="signoff-base"; \
	if wait $$eco_pid; then \
	  echo "skip-loss ECO built"; \
	  $(MAKE) --no-print-directory skip-loss-signoff || failed="$$failed skip-loss-signoff"; \
	else \
	  tail -n 20 $(SIGNOFF_OUT)/own/skip-loss.log; failed="$$failed skip-loss"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# $(call signoff_checks,configuration,out folder,log folder,checks,checks after the run)
# The sign-off run goes to the background and the own checks run one after
# another beside it. The second list reads the run's results.
define signoff_checks
	@mkdir -p $(3)
	@signoff run $(1) $(SIGNOFF_FLAGS) --out $(2) > $(3)/signoff.log 2>&1 & \
	signoff_pid=$$!; failed=""; \
	run_check() { \
	  if $(MAKE) --no-print-directory $$1 > $(3)/$$1.log 2>&1; then \
	    echo "own check $$1 passed"; \
	  else \
	    echo "own check $$1 FAILED, see $(3)/$$1.log"; failed="$$failed $$1"; \
	  fi; \
	}; \
	for check in $(4); do run_check $$check; done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	for check in $(5); do run_check $$check; done; \
	tail -n 40 $(3)/signoff.log; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi
endef

signoff-base: final
	$(call signoff_checks,$(SIGNOFF_CFG),$(SIGNOFF_OUT)/full,$(SIGNOFF_OUT)/own,$(OWN_CHECKS),)
