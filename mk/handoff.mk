# ----------------------------------------------------------------------
# handoff.mk  Hand-off views of the routed block and their checks
# ----------------------------------------------------------------------

# The views come from the flow's final database unless HANDOFF_DB_DIR
# names another results folder, which is then taken as it is and never
# rebuilt
HANDOFF_DB_DIR    ?= $(FLOW_RESULTS)
HANDOFF_DIR       ?= $(abspath $(BUILD))/handoff
HANDOFF_WORK      ?= $(abspath $(BUILD))/checks/handoff
HANDOFF_RUN       ?= the final database in $(HANDOFF_DB_DIR)
HANDOFF_THREADS   ?= 2

HANDOFF_FINAL     := $(HANDOFF_DB_DIR)/6_final.gds
HANDOFF_DB        := $(HANDOFF_DB_DIR)/6_final.odb
HANDOFF_STEM      := $(HANDOFF_DIR)/navelwort_trc
HANDOFF_FAULT     := $(HANDOFF_WORK)/fault
HANDOFF_CORNERS   := ss tt ff
HANDOFF_CORNER_ss := SS
HANDOFF_CORNER_tt := TT
HANDOFF_CORNER_ff := FF
HANDOFF_MODES     := func shift
HANDOFF_PLATFORM  := $(FLOW_HOME)/platforms/asap7
HANDOFF_RCX_RULES := $(HANDOFF_PLATFORM)/rcx_patterns.rules

HANDOFF_OPENROAD  = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA       = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# A model's setup or hold slack at any port may lie this many ps below
# flat timing and never above it
HANDOFF_TOLERANCE ?= 5

# Bounded by set_max_delay without a clock, which a timing model does
# not carry, so flat timing alone covers them
HANDOFF_UNCLOCKED := trace_rst_n apb_presetn scan_out

HANDOFF_GDS       := $(HANDOFF_STEM).gds
HANDOFF_LEF       := $(HANDOFF_STEM).lef
HANDOFF_NETLIST   := $(HANDOFF_STEM).v
HANDOFF_PG        := $(HANDOFF_STEM).pg.v
HANDOFF_SPEFS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM).$(corner).spef)
HANDOFF_LIBS      := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM).$(corner).early.lib $(HANDOFF_STEM).$(corner).late.lib)
HANDOFF_SDCS      := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STEM).$(mode).sdc)
HANDOFF_VIEWS     := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_PASSES    := $(HANDOFF_WORK)/lef.pass $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc.$(mode).pass) \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lib.$(corner).pass)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat.$(corner).txt $(HANDOFF_WORK)/model.$(corner).txt) \
  $(HANDOFF_WORK)/model.func.sdc $(HANDOFF_WORK)/ports.func.sdc $(HANDOFF_WORK)/wrapper.v

.PHONY: handoff handoff-fault handoff-lef-fault handoff-lib-fault handoff-lib-optimistic-fault handoff-sdc-fault handoff-clean

handoff: $(HANDOFF_DIR)/notes.rst

# ----------------------------------------------------------------------
# Platform files
# ----------------------------------------------------------------------

# Library lists as the flow sees them, asked of ORFS only in recipes
handoff_platform = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

HANDOFF_LIBERTY_ss = $(call handoff_platform,WC_NLDM_LIB_FILES) $(call handoff_platform,ADDITIONAL_LIBS)
HANDOFF_LIBERTY_tt = $(call handoff_platform,TC_NLDM_LIB_FILES) $(call handoff_platform,ADDITIONAL_LIBS)
HANDOFF_LIBERTY_ff = $(call handoff_platform,BC_NLDM_LIB_FILES) $(call handoff_platform,ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# $(call handoff_step,name,command): the command's output goes to
# name.log and its wall time to times.txt
define handoff_step
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@start=$$(date +%s); \
	{ $(2); } > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/times.txt
endef

# $(call handoff_check,name,command): as a step, and the check's verdict
# lines are shown; the stamp is written only on a pass
define handoff_check
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@start=$$(date +%s); \
	if { $(2); } > $(HANDOFF_WORK)/$(1).log 2>&1; then status=0; else status=1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/times.txt; \
	grep -E '^(PASS|FAIL|worst|difference|compared)' $(HANDOFF_WORK)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; fi; \
	grep -q '^PASS ' $(HANDOFF_WORK)/$(1).log || { echo "handoff: $(1) printed no verdict"; exit 1; }
	@touch $@
endef

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

$(HANDOFF_GDS): $(HANDOFF_FINAL)
	$(call handoff_step,gds,cp $< $@.new && mv $@.new $@)

$(HANDOFF_NETLIST) $(HANDOFF_PG) &: $(HANDOFF_FINAL) scripts/handoff_netlist.tcl
	$(call handoff_step,netlist,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_PG_NETLIST=$(HANDOFF_PG) \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl)

$(HANDOFF_LEF): $(HANDOFF_FINAL) scripts/handoff_lef.tcl
	$(call handoff_step,lef,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl)

# The kit's RCX rules hold a single model, so one extraction serves the
# three corners, whose Liberty sets the cells' delays
$(HANDOFF_STEM).tt.spef: $(HANDOFF_FINAL) scripts/handoff_spef.tcl
	$(call handoff_step,spef,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$@ HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_tt)" HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl)

$(HANDOFF_STEM).ss.spef $(HANDOFF_STEM).ff.spef: $(HANDOFF_STEM).tt.spef
	cp $< $@

# The reference registers are chosen with the three corners loaded
$(HANDOFF_STEM).%.sdc: constraints/%.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) scripts/handoff_sdc.tcl
	$(call handoff_step,sdc_$*,HANDOFF_SDC_SOURCE=$(CURDIR)/$< HANDOFF_SDC=$@ HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_LIBERTY_SS="$(HANDOFF_LIBERTY_ss)" HANDOFF_LIBERTY_TT="$(HANDOFF_LIBERTY_tt)" HANDOFF_LIBERTY_FF="$(HANDOFF_LIBERTY_ff)" \
	  HANDOFF_SPEF_SS=$(HANDOFF_STEM).ss.spef HANDOFF_SPEF_TT=$(HANDOFF_STEM).tt.spef HANDOFF_SPEF_FF=$(HANDOFF_STEM).ff.spef \
	  $(HANDOFF_STA) scripts/handoff_sdc.tcl)

# The model is written from the functional SDC less its driving cell
$(HANDOFF_WORK)/model.func.sdc: $(HANDOFF_STEM).func.sdc
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "handoff: no set_driving_cell to remove from $<"; exit 1; }
	grep -v '^set_driving_cell' $< > $@

# The clock-to-output tables meet the flat arrivals at the SDC's port
# load and at this second load, in fF
HANDOFF_SLOPE_LOAD ?= 20

# OpenSTA's model and the flat figures that its early and late copies
# are set to go to the work folder
$(HANDOFF_STEM).%.early.lib $(HANDOFF_STEM).%.late.lib: $(HANDOFF_STEM).%.spef $(HANDOFF_NETLIST) $(HANDOFF_WORK)/model.func.sdc \
  scripts/handoff_model.tcl scripts/handoff_model_bounds.py
	$(call handoff_step,lib_$*,HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$< HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model.func.sdc HANDOFF_MODEL=$(HANDOFF_WORK)/model.$*.lib \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/figures.$*.txt HANDOFF_SLOPE_LOAD=$(HANDOFF_SLOPE_LOAD) \
	  $(HANDOFF_STA) scripts/handoff_model.tcl && \
	  $(PYTHON_EXE) scripts/handoff_model_bounds.py $(HANDOFF_WORK)/model.$*.lib $(HANDOFF_WORK)/figures.$*.txt \
	  --early $(HANDOFF_STEM).$*.early.lib --late $(HANDOFF_STEM).$*.late.lib)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

handoff_check_lef = $(PYTHON_EXE) scripts/handoff_check_lef.py --lef $(1) --netlist $(HANDOFF_NETLIST) \
  --pg-netlist $(HANDOFF_PG) --gds $(HANDOFF_GDS)

$(HANDOFF_WORK)/lef.pass: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG) $(HANDOFF_GDS) scripts/handoff_check_lef.py
	$(call handoff_check,check_lef,$(call handoff_check_lef,$(HANDOFF_LEF)))

handoff_check_sdc = HANDOFF_SDC=$(1) HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_tt)" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
  $(HANDOFF_STA) scripts/handoff_check_sdc.tcl

$(HANDOFF_WORK)/sdc.%.pass: $(HANDOFF_STEM).%.sdc $(HANDOFF_NETLIST) scripts/handoff_check_sdc.tcl
	$(call handoff_check,check_sdc_$*,$(call handoff_check_sdc,$<))

# The model sits in a wrapper under the functional port budgets
$(HANDOFF_WORK)/ports.func.sdc: $(HANDOFF_STEM).func.sdc scripts/handoff_port_sdc.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_port_sdc.py $< $@

$(HANDOFF_WORK)/wrapper.v: $(HANDOFF_NETLIST) scripts/handoff_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_wrapper.py $< $@

$(HANDOFF_WORK)/flat.%.txt: $(HANDOFF_STEM).%.spef $(HANDOFF_NETLIST) $(HANDOFF_WORK)/model.func.sdc scripts/handoff_port_slacks.tcl
	$(call handoff_step,check_lib_$*_flat,HANDOFF_SIDE=flat HANDOFF_TABLE=$@ HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$< HANDOFF_CHECK_SDC=$(HANDOFF_WORK)/model.func.sdc \
	  $(HANDOFF_STA) scripts/handoff_port_slacks.tcl)

# $(call handoff_model_slacks,early library,late library,table,flat table)
handoff_model_slacks = HANDOFF_SIDE=model HANDOFF_TABLE=$(3) HANDOFF_EARLY_LIB=$(1) HANDOFF_LATE_LIB=$(2) \
  HANDOFF_WRAPPER=$(HANDOFF_WORK)/wrapper.v HANDOFF_CHECK_SDC=$(HANDOFF_WORK)/ports.func.sdc HANDOFF_FLAT_TABLE=$(4) \
  $(HANDOFF_STA) scripts/handoff_port_slacks.tcl

$(HANDOFF_WORK)/model.%.txt: $(HANDOFF_STEM).%.early.lib $(HANDOFF_STEM).%.late.lib $(HANDOFF_WORK)/flat.%.txt \
  $(HANDOFF_WORK)/wrapper.v $(HANDOFF_WORK)/ports.func.sdc scripts/handoff_port_slacks.tcl
	$(call handoff_step,check_lib_$*_model,$(call handoff_model_slacks,$(word 1,$^),$(word 2,$^),$@,$(HANDOFF_WORK)/flat.$*.txt))

handoff_check_lib = $(PYTHON_EXE) scripts/handoff_check_lib.py $(1) $(2) --corner $(3) \
  --tolerance $(HANDOFF_TOLERANCE) --unclocked $(HANDOFF_UNCLOCKED)

$(HANDOFF_WORK)/lib.%.pass: $(HANDOFF_WORK)/flat.%.txt $(HANDOFF_WORK)/model.%.txt scripts/handoff_check_lib.py
	$(call handoff_check,check_lib_$*,$(call handoff_check_lib,$<,$(HANDOFF_WORK)/model.$*.txt,$(HANDOFF_CORNER_$*)))

# ----------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------

$(HANDOFF_DIR)/notes.rst: $(HANDOFF_VIEWS) $(HANDOFF_PASSES) scripts/handoff_notes.py
	$(PYTHON_EXE) scripts/handoff_notes.py --folder $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	  --run "$(HANDOFF_RUN)" --source $(HANDOFF_DB_DIR) --tolerance $(HANDOFF_TOLERANCE) \
	  --slope-load $(HANDOFF_SLOPE_LOAD) --output $@

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each check must fail on a broken copy of its view: a LEF with one pin
# renamed, a late model with one arc 50 ps slower, an early model with
# one arc 3 ps slower, an SDC naming a port that the block does not have
handoff-fault: handoff-lef-fault handoff-lib-fault handoff-lib-optimistic-fault handoff-sdc-fault

handoff-lef-fault: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG) $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_FAULT)
	@sed -f tests/faults/handoff_pin_rename.sed $(HANDOFF_LEF) > $(HANDOFF_FAULT)/navelwort_trc.lef
	@! cmp -s $(HANDOFF_LEF) $(HANDOFF_FAULT)/navelwort_trc.lef || { echo "handoff-lef-fault: no pin renamed"; exit 1; }
	@if $(call handoff_check_lef,$(HANDOFF_FAULT)/navelwort_trc.lef) > $(HANDOFF_FAULT)/check_lef.log 2>&1; then \
	  echo "handoff-lef-fault: a LEF with a renamed pin passed"; exit 1; fi
	@grep 'FAIL LEF pin trace_ready_n is no port of the netlist' $(HANDOFF_FAULT)/check_lef.log

HANDOFF_FAULT_NEEDS := $(HANDOFF_STEM).tt.early.lib $(HANDOFF_STEM).tt.late.lib $(HANDOFF_WORK)/flat.tt.txt \
  $(HANDOFF_WORK)/wrapper.v $(HANDOFF_WORK)/ports.func.sdc

handoff-lib-fault: $(HANDOFF_FAULT_NEEDS)
	@mkdir -p $(HANDOFF_FAULT)
	@$(PYTHON_EXE) tests/faults/handoff_arc_delay.py $(HANDOFF_STEM).tt.late.lib $(HANDOFF_FAULT)/navelwort_trc.tt.late.lib 50
	@$(call handoff_model_slacks,$(HANDOFF_STEM).tt.early.lib,$(HANDOFF_FAULT)/navelwort_trc.tt.late.lib,$(HANDOFF_FAULT)/model.tt.txt,$(HANDOFF_WORK)/flat.tt.txt) \
	  > $(HANDOFF_FAULT)/model.tt.log 2>&1 || { tail -n 20 $(HANDOFF_FAULT)/model.tt.log; exit 1; }
	@if $(call handoff_check_lib,$(HANDOFF_WORK)/flat.tt.txt,$(HANDOFF_FAULT)/model.tt.txt,TT) > $(HANDOFF_FAULT)/check_lib.log 2>&1; then \
	  echo "handoff-lib-fault: a model with a slower arc passed"; exit 1; fi
	@grep 'FAIL TT setup trace_valid: model' $(HANDOFF_FAULT)/check_lib.log

# Only the faulty port may fail, and for hold alone
handoff-lib-optimistic-fault: $(HANDOFF_FAULT_NEEDS)
	@mkdir -p $(HANDOFF_FAULT)
	@$(PYTHON_EXE) tests/faults/handoff_arc_delay.py $(HANDOFF_STEM).tt.early.lib $(HANDOFF_FAULT)/navelwort_trc.tt.early.lib 3
	@$(call handoff_model_slacks,$(HANDOFF_FAULT)/navelwort_trc.tt.early.lib,$(HANDOFF_STEM).tt.late.lib,$(HANDOFF_FAULT)/optimistic.tt.txt,$(HANDOFF_WORK)/flat.tt.txt) \
	  > $(HANDOFF_FAULT)/optimistic.tt.log 2>&1 || { tail -n 20 $(HANDOFF_FAULT)/optimistic.tt.log; exit 1; }
	@if $(call handoff_check_lib,$(HANDOFF_WORK)/flat.tt.txt,$(HANDOFF_FAULT)/optimistic.tt.txt,TT) > $(HANDOFF_FAULT)/check_lib_optimistic.log 2>&1; then \
	  echo "handoff-lib-optimistic-fault: a model 3 ps optimistic at one output passed"; exit 1; fi
	@[ "$$(grep -c '^FAIL' $(HANDOFF_FAULT)/check_lib_optimistic.log)" = 1 ] || { \
	  grep '^FAIL' $(HANDOFF_FAULT)/check_lib_optimistic.log; echo "handoff-lib-optimistic-fault: other ports failed too"; exit 1; }
	@grep -E '^FAIL TT hold trace_valid: model .* 3\.0 ps optimistic$$' $(HANDOFF_FAULT)/check_lib_optimistic.log

handoff-sdc-fault: $(HANDOFF_STEM).func.sdc $(HANDOFF_NETLIST)
	@mkdir -p $(HANDOFF_FAULT)
	@sed -f tests/faults/handoff_missing_port.sed $< > $(HANDOFF_FAULT)/navelwort_trc.func.sdc
	@! cmp -s $< $(HANDOFF_FAULT)/navelwort_trc.func.sdc || { echo "handoff-sdc-fault: no port renamed"; exit 1; }
	@if $(call handoff_check_sdc,$(HANDOFF_FAULT)/navelwort_trc.func.sdc) > $(HANDOFF_FAULT)/check_sdc.log 2>&1; then \
	  echo "handoff-sdc-fault: an SDC naming a missing port passed"; exit 1; fi
	@grep "FAIL func: Warning .* port 'trace_ready_n' not found" $(HANDOFF_FAULT)/check_sdc.log

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
