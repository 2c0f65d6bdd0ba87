# ----------------------------------------------------------------------
# cells.mk  Hold-buffer area, SLVT share and utilization of the block
# ----------------------------------------------------------------------

# This file is read before flow.mk, so FLOW_RESULTS is used in recipes
# only, where it is known, and never in a rule's prerequisites.
CELLS_WORK     := $(BUILD)/checks/cells
CELLS_FAULT    := $(CELLS_WORK)/fault
CELLS_FAULTS   := slvt_swap hold_area

# check-cells-db and check-cells-fault take these as given and build
# nothing of the flow
CELLS_DB       ?= $(FLOW_RESULTS)/6_final.odb
CELLS_START_DB ?=
CELLS_REPORT   ?= $(CELLS_WORK)/cells_report_$(basename $(notdir $(CELLS_DB))).txt

# $(call cells_check,database,start database or nothing,report)
cells_check = CELLS_DB=$(abspath $(1)) CELLS_START_DB=$(if $(2),$(abspath $(2))) CELLS_REPORT=$(abspath $(3)) \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl

.PHONY: check-cells check-cells-db check-cells-fault

# The final database, built first, against the floorplan's
check-cells:
	@if [ "$(origin CELLS_DB)" = "command line" ]; then \
	  echo "check-cells: checks the flow's final database; use check-cells-db CELLS_DB=$(CELLS_DB)"; exit 1; fi
	@$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(CELLS_WORK)
	@$(call cells_check,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/2_floorplan.odb,$(CELLS_WORK)/cells_report.txt)

check-cells-db:
	@mkdir -p $(CELLS_WORK)
	@$(call cells_check,$(CELLS_DB),$(CELLS_START_DB),$(CELLS_REPORT))

# The check must fail on a block with too many SLVT cells and on one
# with too much hold-buffer area
check-cells-fault:
	@test -f $(CELLS_DB) || { echo "check-cells-fault: no database $(CELLS_DB)"; exit 1; }
	@mkdir -p $(CELLS_FAULT)
	@for fault in $(CELLS_FAULTS); do \
	  CELLS_DB=$(abspath $(CELLS_DB)) FAULT_DB=$(abspath $(CELLS_FAULT))/$$fault.odb \
	    openroad -no_init -no_splash -threads 4 -exit tests/faults/$$fault.tcl > $(CELLS_FAULT)/$$fault.write.log 2>&1 \
	    || { tail -n 20 $(CELLS_FAULT)/$$fault.write.log; exit 1; }; \
	  if $(call cells_check,$(CELLS_FAULT)/$$fault.odb,,$(CELLS_FAULT)/$$fault.report.txt) > $(CELLS_FAULT)/$$fault.log 2>&1; then \
	    echo "check-cells-fault: the $$fault block passed"; exit 1; fi; \
	done
	@grep '^slvt_share_pct .* FAIL ' $(CELLS_FAULT)/slvt_swap.log
	@grep '^hold_buffer_area_pct .* FAIL ' $(CELLS_FAULT)/hold_area.log

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

# The flow's synthesis run again with each unit kept whole, for the
# specification's size plan
UNIT_WORK := $(BUILD)/checks/unit_cells

.PHONY: unit-cells

unit-cells:
	@mkdir -p $(UNIT_WORK)
	$(ORFS) WORK_HOME=$(abspath $(UNIT_WORK)) RESULTS_DIR=$(abspath $(UNIT_WORK))/results \
	  LOG_DIR=$(abspath $(UNIT_WORK))/logs REPORTS_DIR=$(abspath $(UNIT_WORK))/reports \
	  OBJECTS_DIR=$(abspath $(UNIT_WORK))/objects SYNTH_SCRIPT=$(CURDIR)/scripts/unit_cells.tcl do-yosys
	cat $(UNIT_WORK)/reports/unit_cells.txt

# ----------------------------------------------------------------------
# Hold budget
# ----------------------------------------------------------------------

# Hold buffers by mode and path class at FF. The functional and shift SDCs
# cannot share a session, so the budget runs in two. HOLD_RUN names the
# run in the report, and the checkout's commit stands in for it.
HOLD_WORK     := $(BUILD)/checks/hold
HOLD_COMMIT   := $(shell git rev-parse --short HEAD 2>/dev/null)
HOLD_RUN      ?= $(if $(HOLD_COMMIT),commit $(HOLD_COMMIT),a build outside git)
HOLD_DB       ?= $(FLOW_RESULTS)/6_final.odb
HOLD_SPEF     ?= $(FLOW_RESULTS)/6_final.spef
HOLD_FAULT_DB ?= $(FLOW_RESULTS)/3_place.odb

# $(call hold_pass,pass,database,parasitics or nothing,report)
hold_pass = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_budget.tcl RUN_LOG_NAME_STEM=hold_budget_$(1) \
  HOLD_PASS=$(1) HOLD_RUN='$(HOLD_RUN)' HOLD_DB=$(abspath $(2)) HOLD_SPEF=$(if $(3),$(abspath $(3))) \
  SHIFT_SDC=$(CURDIR)/constraints/shift.sdc HOLD_REPORT=$(abspath $(4))

.PHONY: hold-budget hold-budget-fault

hold-budget:
	@mkdir -p $(HOLD_WORK)
	@for pass in func shift; do \
	  $(call hold_pass,$$pass,$(HOLD_DB),$(HOLD_SPEF),$(HOLD_WORK)/hold_budget.txt) > $(HOLD_WORK)/hold_budget_$$pass.log 2>&1 \
	    || { tail -n 3 $(HOLD_WORK)/hold_budget.txt; exit 1; }; \
	done
	@cat $(HOLD_WORK)/hold_budget.txt

# The budget must fail on a database without hold buffers
hold-budget-fault:
	@mkdir -p $(HOLD_WORK)/fault
	@if $(call hold_pass,func,$(HOLD_FAULT_DB),,$(HOLD_WORK)/fault/hold_budget.txt) > $(HOLD_WORK)/fault/hold_budget.log 2>&1; then \
	  echo "hold-budget-fault: a block without hold buffers passed"; exit 1; fi
	@grep 'HOLD BUDGET FAIL: no hold buffers' $(HOLD_WORK)/fault/hold_budget.txt
