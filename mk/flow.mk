# ----------------------------------------------------------------------
# flow.mk  Physical flow from RTL to GDS
# ----------------------------------------------------------------------

FLOW_WORK    := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results
FLOW_KEYS    := $(FLOW_WORK)/keys
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
DESIGN_JSON  ?= $(CURDIR)/design.json
FLOW_SDC     ?= $(CURDIR)/constraints/func.sdc

# The platform overwrites DONT_USE_CELLS, so the scan-less DFFHQx4 is
# barred here on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The platform's do- targets have no prerequisites and rely on the order
# of the command line, so they run one at a time even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  RESULTS_DIR=$(FLOW_RESULTS) \
  LOG_DIR=$(FLOW_WORK)/logs \
  REPORTS_DIR=$(FLOW_WORK)/reports \
  OBJECTS_DIR=$(FLOW_WORK)/objects \
  DESIGN_JSON=$(DESIGN_JSON) \
  FLOW_SDC=$(FLOW_SDC) \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: clock-report clock-report-fault clock-measure layout-picture
.PHONY: synth floorplan place cts grt route eco final ci-place early check-floorplan check-floorplan-fault flow-clean flow-keys

synth:     $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place:     $(FLOW_RESULTS)/3_place.odb
cts:       $(FLOW_RESULTS)/4_cts.odb
grt:       $(FLOW_RESULTS)/5_1_grt.odb
route:     $(FLOW_RESULTS)/5_2_route.odb
final:     $(FLOW_RESULTS)/6_final.gds

# ----------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------

# A stage runs again when the hash of its inputs changes, whatever the
# file dates say. Each key also holds the key of the stage before it, and
# the settings up to the section of the stage that follows.
$(FLOW_KEYS)/synth.key:     KEY_FILES = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/synth_map.tcl
$(FLOW_KEYS)/floorplan.key: KEY_FILES = flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl flow/wire_rc.tcl
$(FLOW_KEYS)/global.key:    KEY_FILES = flow/scan_stitch.tcl
$(FLOW_KEYS)/place.key:     KEY_FILES =
$(FLOW_KEYS)/cts.key:       KEY_FILES = flow/clock_prepare.tcl flow/clock_plan.tcl flow/clock_schedule.tcl flow/scan_order.tcl
$(FLOW_KEYS)/shift.key:     KEY_FILES = flow/shift_hold.tcl constraints/shift.sdc
$(FLOW_KEYS)/grt.key:       KEY_FILES = flow/loop_hold.tcl
$(FLOW_KEYS)/route.key:     KEY_FILES =
$(FLOW_KEYS)/final.key:     KEY_FILES = flow/final_prepare.tcl

# Detailed routing runs with fewer threads than the other stages: at 8 it
# reached 45.5 GB on a 47 GB machine (run 4). The count is part of the
# route key, so a change of it routes again.
ROUTE_THREADS := 6
$(FLOW_KEYS)/route.key:     private KEY_EXTRA = ROUTE_THREADS=$(ROUTE_THREADS)

$(FLOW_KEYS)/synth.key:     KEY_UNTIL = Floorplan
$(FLOW_KEYS)/floorplan.key: KEY_UNTIL = Placement
$(FLOW_KEYS)/global.key:    KEY_UNTIL = Clock tree
$(FLOW_KEYS)/place.key:     KEY_UNTIL = Clock tree
$(FLOW_KEYS)/cts.key:       KEY_UNTIL = Routing
$(FLOW_KEYS)/shift.key:     KEY_UNTIL = Routing
$(FLOW_KEYS)/grt.key:       KEY_UNTIL = Finishing
$(FLOW_KEYS)/route.key:     KEY_UNTIL = Finishing

$(FLOW_KEYS)/floorplan.key: $(FLOW_KEYS)/synth.key
$(FLOW_KEYS)/global.key:    $(FLOW_KEYS)/floorplan.key
$(FLOW_KEYS)/place.key:     $(FLOW_KEYS)/global.key
$(FLOW_KEYS)/cts.key:       $(FLOW_KEYS)/place.key
$(FLOW_KEYS)/shift.key:     $(FLOW_KEYS)/cts.key
$(FLOW_KEYS)/grt.key:       $(FLOW_KEYS)/shift.key
$(FLOW_KEYS)/route.key:     $(FLOW_KEYS)/grt.key
$(FLOW_KEYS)/final.key:     $(FLOW_KEYS)/eco.key

$(FLOW_KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ORFS)'; $(if $(KEY_EXTRA),echo '$(KEY_EXTRA)';) cat $(filter %.key,$^) /dev/null; sha256sum $(KEY_FILES) $(FLOW_SDC); \
	  awk '$$0 == "# $(KEY_UNTIL)" { exit } { print }' $(FLOW_CONFIG); } > $@.text
	@sha256sum < $@.text > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

.PHONY: FORCE
FORCE:

flow-keys: $(FLOW_KEYS)/final.key

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# Wall time of every stage goes to stage_times.txt
define timed
	@start=$$(date +%s); \
	$(ORFS) $(2) || exit 1; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_WORK)/stage_times.txt
endef

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_KEYS)/synth.key
	$(call timed,synth,do-yosys do-1_synth)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_KEYS)/floorplan.key $(FLOW_RESULTS)/1_synth.odb
	$(call timed,floorplan,do-floorplan)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_KEYS)/global.key $(FLOW_RESULTS)/2_floorplan.odb
	$(call timed,global_place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_KEYS)/place.key $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call timed,place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_KEYS)/cts.key $(FLOW_RESULTS)/3_place.odb
	$(call timed,cts,do-4_1_cts)

# The functional SDC holds scan_en low, so the scan enable's buffer tree
# and the shift paths' hold repair come in a step of their own, which
# writes 4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_KEYS)/shift.key $(FLOW_RESULTS)/4_1_cts.odb
	$(call timed,shift,run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold SHIFT_SDC=$(CURDIR)/constraints/shift.sdc)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_KEYS)/grt.key $(FLOW_RESULTS)/4_cts.odb
	$(call timed,global_route,do-5_1_grt)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_KEYS)/route.key $(FLOW_RESULTS)/5_1_grt.odb
	$(call timed,detailed_route,NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_route.sdc)

# Repair on the routed database with extracted parasitics, which writes
# the 5_route.odb that finishing reads
include $(CURDIR)/mk/eco.mk

$(FLOW_RESULTS)/6_final.gds: $(FLOW_KEYS)/final.key $(FLOW_RESULTS)/5_route.odb
	$(call timed,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The checks run in the flow's own environment, so that they see the
# settings that the stages used.
ci-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_3_ci_checks

early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CFG) --early $<

CHECK_PLACED_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_DB=$(CHECK_PLACED_DB)

# The floorplan check must fail on a block with a mirrored macro
check-floorplan-fault: $(FLOW_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(FLOW_WORK)/faults
	PLACED_DB=$< FAULT_DB=$(FLOW_WORK)/faults/flipped_macro.odb \
	  openroad -no_init -no_splash -exit tests/faults/flipped_macro.tcl
	@if $(MAKE) --no-print-directory check-floorplan CHECK_PLACED_DB=$(FLOW_WORK)/faults/flipped_macro.odb \
	  > $(FLOW_WORK)/faults/flipped_macro.log 2>&1; then \
	  echo "check-floorplan-fault: a mirrored macro passed"; exit 1; fi
	grep "FAIL outbound_bank1 is R0, not MY" $(FLOW_WORK)/faults/flipped_macro.log

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports \
	  $(FLOW_WORK)/objects $(FLOW_KEYS) $(FLOW_WORK)/stage_times.txt

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

CLOCK_WORK    := $(FLOW_WORK)/clock
CLOCK_CORNERS := SS TT FF

# Routed block with its extracted parasitics, one corner a session
clock-report: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(CLOCK_WORK)
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    CLOCK_MEASURE=0 CLOCK_REPORT=$(CLOCK_WORK)/clock_report_$$corner.txt > /dev/null || failed=1; \
	  cat $(CLOCK_WORK)/clock_report_$$corner.txt; \
	done; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_table \
	  CLOCK_TABLE=$(CLOCK_WORK)/clock_groups.rst CLOCK_BUILD=$(abspath $(BUILD)) CLOCK_BUILD_NAME=$(BUILD) \
	  CLOCK_TABLE_REPORTS="$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_WORK)/clock_report_$(corner).txt)" > /dev/null || failed=1; \
	exit $$failed

# The report must fail a group on a plan that is 20 ps off at every
# corner, where the group passes on the real plan
CLOCK_FAULT := $(CLOCK_WORK)/fault

clock-report-fault:
	@rm -f $(CLOCK_WORK)/clock_report_SS.txt
	@-$(MAKE) --no-print-directory clock-report > /dev/null
	@test -s $(CLOCK_WORK)/clock_report_SS.txt || { echo "clock-report-fault: no clock report at SS"; exit 1; }
	@mkdir -p $(CLOCK_FAULT)
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_fault \
	  CLOCK_CORNER=SS CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  CLOCK_MEASURE=0 CLOCK_PLAN=$(CURDIR)/tests/faults/clock_plan_shift.tcl CLOCK_REPORT=$(CLOCK_FAULT)/clock_report_SS.txt \
	  > $(CLOCK_FAULT)/clock_report.log 2>&1; then \
	  echo "clock-report-fault: a plan 20 ps off passed"; exit 1; fi
	@passing=$$(awk '/^group/ { groups = 1; next } groups && $$NF == "pass" { print $$1 }' $(CLOCK_WORK)/clock_report_SS.txt); \
	test -n "$$passing" || { echo "clock-report-fault: no group passes on its plan"; exit 1; }; \
	for group in $$passing; do \
	  if grep "^$$group .* FAIL$$" $(CLOCK_FAULT)/clock_report_SS.txt; then exit 0; fi; \
	done; \
	echo "clock-report-fault: no group that passes on its plan fails on the shifted one"; exit 1

# The tree stage's offsets, from which the plan in scripts/clock_offsets.tcl
# is taken. A corner that fails on insertion or skew is still measured.
clock-measure: $(FLOW_RESULTS)/4_cts.odb
	@mkdir -p $(CLOCK_WORK)
	@for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CLOCK_WORK)/clock_measure_$$corner.txt; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_measure_$$corner \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(FLOW_RESULTS)/4_cts.odb CLOCK_SPEF= \
	    CLOCK_MEASURE=1 CLOCK_REPORT=$(CLOCK_WORK)/clock_measure_$$corner.txt > /dev/null; \
	  test -s $(CLOCK_WORK)/clock_measure_$$corner.txt || { echo "clock-measure: no report at $$corner"; exit 1; }; \
	  cat $(CLOCK_WORK)/clock_measure_$$corner.txt; \
	done

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

# Signal metals of the final GDS, for the run records
layout-picture: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $< $(FLOW_WORK)/layout.png
