# ----------------------------------------------------------------------
# eco.mk  Repair stage between detailed route and finishing
# ----------------------------------------------------------------------

# The rules use the folders and stage macro of mk/flow.mk, so they are
# read only where that file has set them
ifdef FLOW_RESULTS

.PHONY: eco eco-check eco-wires eco-wires-fault eco-trial

eco: $(FLOW_RESULTS)/5_4_eco.odb

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# On run 10's routed block the stage's extracted timing gave the sign-off
# run's worst setup at SS and FF and its worst hold at FF, so the margins
# need cover only the estimated wires of the nets that the stage changes
ECO_THREADS       := 6
ECO_SLEW_MARGIN   := 10
ECO_CAP_MARGIN    := 10
ECO_SETUP_MARGIN  := 10
ECO_HOLD_MARGIN   := 5
ECO_ROUTE_PASSES  := 16

# The full setup repair stops the session on the routed block (ODB-0445
# from its undo journal), so it is left off, and setup is repaired by
# threshold-voltage swaps, which keep every cell's place and wires
ECO_REPAIR_SETUP  := 0

ECO_SETTINGS := NUM_CORES=$(ECO_THREADS) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_REPAIR_SETUP=$(ECO_REPAIR_SETUP) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
  SHIFT_SDC=$(CURDIR)/constraints/shift.sdc

# ----------------------------------------------------------------------
# Content key
# ----------------------------------------------------------------------

$(FLOW_KEYS)/eco.key: KEY_FILES = flow/eco_extract.tcl flow/eco.tcl constraints/shift.sdc
$(FLOW_KEYS)/eco.key: KEY_UNTIL = Finishing
$(FLOW_KEYS)/eco.key: $(FLOW_KEYS)/route.key

# ----------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------

# The route stage keeps its own 5_2_route.odb, and the stage writes
# 5_4_eco.odb beside it. The extraction has a session of its own, since
# it drops the router's patches from the wires in memory.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_KEYS)/eco.key $(FLOW_RESULTS)/5_2_route.odb
	$(call timed,eco_extract,run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract)
	$(call timed,eco,$(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

# Finishing reads the stage's database. On a block that needs no repair
# the stage keeps the routed wires and only fills, in 16 min (run 12,
# trial 12b). A repair brings a route whose passes visit the whole block
# like the detailed route, with its memory, which took 1 h 43 min for 47
# hold buffers (run 12, trial 12d). ECO_IN_FLOW 0 leaves the stage out, and
# finishing then reads the detailed route with its filler cells. The
# choice is part of the key that finishing follows. The stage is left out
# by default: on run 17 it found hold at FF 3.7 ps, met but under its 5 ps
# margin, and would have routed two hold buffers that way.
ECO_IN_FLOW := 0
$(FLOW_KEYS)/eco.key: private KEY_EXTRA = $(ECO_SETTINGS) ECO_IN_FLOW=$(ECO_IN_FLOW)

ifeq ($(ECO_IN_FLOW),1)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_eco.odb
	cp $< $@
else
$(FLOW_RESULTS)/5_route.odb: $(FLOW_KEYS)/eco.key $(FLOW_RESULTS)/5_2_route.odb
	$(call timed,fill_cells,do-5_3_fillcell do-5_route)
endif

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Every net that the stage did not route again keeps its routed wire,
# patches included
eco_wires = openroad -no_init -no_splash -threads 1 -python -exit $(CURDIR)/scripts/eco_wires.py \
  --before $(1) --after $(2) --rerouted $(3)

eco-wires: $(FLOW_RESULTS)/5_4_eco.odb
	$(call eco_wires,$(FLOW_RESULTS)/5_2_route.odb,$<,$(FLOW_WORK)/reports/5_4_eco_rerouted.txt)

# The check must fail on a routed block saved after its extraction
ECO_FAULT := $(FLOW_WORK)/eco_fault

eco-wires-fault: $(FLOW_RESULTS)/5_2_route.odb
	@mkdir -p $(ECO_FAULT)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/eco_patches_dropped.tcl RUN_LOG_NAME_STEM=eco_patches_dropped \
	  ECO_FAULT_SOURCE=$< ECO_FAULT_DB=$(ECO_FAULT)/5_4_eco.odb > $(ECO_FAULT)/fault.log 2>&1
	@: > $(ECO_FAULT)/rerouted.txt
	@if $(call eco_wires,$<,$(ECO_FAULT)/5_4_eco.odb,$(ECO_FAULT)/rerouted.txt) > $(ECO_FAULT)/check.log 2>&1; then \
	  echo "eco-wires-fault: a block without its patches passed"; exit 1; fi
	@grep -E '^(patches|FAIL)' $(ECO_FAULT)/check.log

# A routed block without its eight longest hold buffer chains, for a trial
# of the stage's repair. It is written beside the flow's results and never
# read by the flow.
ECO_TRIAL        := $(FLOW_WORK)/eco_trial
ECO_TRIAL_CHAINS := 8

eco-trial: $(FLOW_RESULTS)/5_2_route.odb
	@mkdir -p $(ECO_TRIAL)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/eco_hold_removed.tcl RUN_LOG_NAME_STEM=eco_hold_removed \
	  ECO_TRIAL_SOURCE=$< ECO_TRIAL_DB=$(ECO_TRIAL)/5_2_route.odb \
	  ECO_TRIAL_CHAINS=$(ECO_TRIAL_CHAINS) > $(ECO_TRIAL)/eco_hold_removed.log 2>&1 \
	  || { tail -n 5 $(ECO_TRIAL)/eco_hold_removed.log; exit 1; }
	@grep '^eco trial' $(ECO_TRIAL)/eco_hold_removed.log

# Both modes at each corner with one corner loaded a session, which the
# fast corner's hold needs
ECO_CHECK_CORNERS := SS TT FF

eco-check: $(FLOW_RESULTS)/5_4_eco.odb
	@failed=0; for corner in $(ECO_CHECK_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_$$corner \
	    SHIFT_SDC=$(CURDIR)/constraints/shift.sdc ECO_CORNER=$$corner \
	    ECO_DB=$(FLOW_RESULTS)/5_4_eco.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_eco.spef \
	    ECO_CHECK=$(FLOW_WORK)/reports/5_4_eco_check_$$corner.rpt > /dev/null || failed=1; \
	  cat $(FLOW_WORK)/reports/5_4_eco_check_$$corner.rpt || failed=1; \
	done; exit $$failed

endif
