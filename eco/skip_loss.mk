# ----------------------------------------------------------------------
# skip_loss.mk  Release 1.4 ECO on the routed block
# ----------------------------------------------------------------------

# The rules use the folders and stage macro of mk/flow.mk, so they are
# read only where that file has set them
ifdef FLOW_RESULTS

SKIP_WORK    := $(abspath $(BUILD))/skip_loss
SKIP_SRC     := $(SKIP_WORK)/src
SKIP_KEYS    := $(SKIP_WORK)/keys
SKIP_SYNTH   := $(SKIP_WORK)/synth
SKIP_RESULTS := $(SKIP_WORK)/results
SKIP_CFG     := signoff/navelwort_trc_skip_loss.toml
SKIP_PATCHES := eco/skip_loss_rtl.patch eco/skip_loss_tb.patch

# The base block is release 1.3's, as the flow builds it
SKIP_BASE    ?= $(FLOW_RESULTS)

.PHONY: skip-loss-src skip-loss-synth skip-loss-eco skip-loss-route skip-loss-neighbours skip-loss

skip-loss-src:   $(SKIP_SRC)/done
skip-loss-synth: $(SKIP_SYNTH)/results/1_synth.v
skip-loss-eco:   $(SKIP_RESULTS)/6_1_fill.odb
skip-loss-route: $(SKIP_RESULTS)/skip_loss_wires.json
skip-loss:       $(SKIP_RESULTS)/6_final.gds

# ----------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------

# As in the flow, a step runs again when the hash of its inputs changes
$(SKIP_KEYS)/src.key:   KEY_FILES = $(wildcard rtl/*.sv tb/*.sv) $(SKIP_PATCHES)
$(SKIP_KEYS)/synth.key: KEY_FILES = $(wildcard rtl/*.sv) eco/skip_loss_rtl.patch eco/design.json \
                                    flow/synth.tcl flow/synth_map.tcl
$(SKIP_KEYS)/eco.key:   KEY_FILES = eco/skip_loss_cone.py eco/skip_loss.tcl eco/skip_loss_route.py \
                                    eco/skip_loss_splice.py
$(SKIP_KEYS)/route.key: KEY_FILES = eco/skip_loss_neighbours.txt
$(SKIP_KEYS)/eco.key:   $(SKIP_KEYS)/synth.key
$(SKIP_KEYS)/route.key: $(SKIP_KEYS)/eco.key
$(SKIP_KEYS)/eco.key:   private KEY_EXTRA = SKIP_BASE=$(SKIP_BASE) $(SKIP_REGISTERS)

$(SKIP_KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo '$(ORFS)'; $(if $(KEY_EXTRA),echo '$(KEY_EXTRA)';) cat $(filter %.key,$^) /dev/null; sha256sum $(KEY_FILES); } > $@.text
	@sha256sum < $@.text > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "skip-loss: $* inputs changed"; fi

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The RTL and testbench stay as release 1.3 has them, and the patches
# apply to a copy that eco/design.json names
$(SKIP_SRC)/done: $(SKIP_KEYS)/src.key
	@rm -rf $(SKIP_SRC)
	@mkdir -p $(SKIP_SRC)
	@cp -r rtl tb $(SKIP_SRC)/
	@for patch in $(SKIP_PATCHES); do \
	  patch -p1 -s -d $(SKIP_SRC) < $$patch || exit 1; \
	done
	@touch $@

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The flow's own synthesis, with the flow's settings, so that the
# registers keep the names that the routed block has
SKIP_ORFS = $(ORFS) DESIGN_JSON=$(CURDIR)/eco/design.json \
  WORK_HOME=$(SKIP_SYNTH) RESULTS_DIR=$(SKIP_SYNTH)/results LOG_DIR=$(SKIP_SYNTH)/logs \
  REPORTS_DIR=$(SKIP_SYNTH)/reports OBJECTS_DIR=$(SKIP_SYNTH)/objects

# A change of the testbench patch alone leaves the netlist as it is
$(SKIP_SYNTH)/results/1_synth.v: $(SKIP_KEYS)/synth.key | $(SKIP_SRC)/done
	@mkdir -p $(SKIP_SYNTH)
	$(call SKIP_TIME,synth) $(SKIP_ORFS) do-yosys

# ----------------------------------------------------------------------
# Change on the routed block
# ----------------------------------------------------------------------

# The registers whose next state the RTL patch changes. Synthesis maps
# other logic differently as well, so they are named here, and the
# equivalence check of the sign-off proves the result.
SKIP_REGISTERS := u_dict.skips_since* u_dict.skips_pending_reg u_dict.encode_skip_reg
SKIP_LEFS      := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_*.lef

# Wall time and peak resident memory of each step go to stage_times.txt
SKIP_TIME = /usr/bin/time -a -o $(SKIP_WORK)/stage_times.txt -f "$(1) %e s %M KB"

SKIP_RUN = $(ORFS) WORK_HOME=$(SKIP_WORK) RESULTS_DIR=$(SKIP_RESULTS) LOG_DIR=$(SKIP_WORK)/logs \
  REPORTS_DIR=$(SKIP_WORK)/reports OBJECTS_DIR=$(SKIP_WORK)/objects NUM_CORES=8 \
  SHIFT_SDC=$(CURDIR)/constraints/shift.sdc SKIP_BASE_DB=$(SKIP_BASE)/6_final.odb \
  SKIP_BASE_SPEF=$(SKIP_BASE)/6_final.spef SKIP_CONE=$(SKIP_WORK)/cone.json

# The flow's block is built first, unless the caller has built it or
# names another base. make signoff builds it before and runs this beside
# the block's own checks, which read the flow's keys.
SKIP_BASE_BUILT ?=
SKIP_BASE_RULE  := $(if $(SKIP_BASE_BUILT),,$(filter $(FLOW_RESULTS)/6_final.gds,$(SKIP_BASE)/6_final.gds))

$(SKIP_WORK)/cone.json: $(SKIP_KEYS)/eco.key $(SKIP_SYNTH)/results/1_synth.v $(SKIP_BASE_RULE)
	$(call SKIP_TIME,cone) python3 eco/skip_loss_cone.py --old $(SKIP_BASE)/1_synth.v --new $(SKIP_SYNTH)/results/1_synth.v \
	  --routed $(SKIP_BASE)/6_final.v --lef $(SKIP_LEFS) --registers $(SKIP_REGISTERS) --out $@

$(SKIP_RESULTS)/skip_loss_placed.odb: $(SKIP_WORK)/cone.json
	@mkdir -p $(SKIP_RESULTS)
	$(call SKIP_TIME,change) $(SKIP_RUN) run RUN_SCRIPT=$(CURDIR)/eco/skip_loss.tcl RUN_LOG_NAME_STEM=skip_loss

# An attempt that ends on held nets blocking new pins lists them, and the
# next attempt routes them too. The list starts from the committed one,
# which make skip-loss-neighbours writes from the last route, so that a
# rebuild of the same placement routes in one attempt.
SKIP_ROUTE_ATTEMPTS := 4

$(SKIP_RESULTS)/skip_loss_wires.json: $(SKIP_KEYS)/route.key $(SKIP_RESULTS)/skip_loss_placed.odb
	@rm -f $@
	@grep -v '^#' eco/skip_loss_neighbours.txt > $(SKIP_RESULTS)/skip_loss_neighbours.txt
	@for attempt in $$(seq $(SKIP_ROUTE_ATTEMPTS)); do \
	  before=$$(cat $(SKIP_RESULTS)/skip_loss_neighbours.txt 2>/dev/null | wc -l); \
	  $(call SKIP_TIME,route_$$attempt) $(SKIP_RUN) run RUN_SCRIPT=$(CURDIR)/eco/skip_loss_route.py \
	    RUN_LOG_NAME_STEM=skip_loss_route_$$attempt > /dev/null 2>&1 && break; \
	  after=$$(cat $(SKIP_RESULTS)/skip_loss_neighbours.txt 2>/dev/null | wc -l); \
	  grep '^skip-loss route' $(SKIP_WORK)/logs/skip_loss_route_$$attempt.log; \
	  if [ $$after -le $$before ]; then exit 1; fi; \
	done
	@grep '^skip-loss route' $(SKIP_WORK)/logs/skip_loss_route_*.log | tail -n 3
	@test -s $@

$(SKIP_RESULTS)/6_1_fill.odb: $(SKIP_RESULTS)/skip_loss_wires.json
	$(call SKIP_TIME,splice) $(SKIP_RUN) SKIP_BASE_SDC=$(SKIP_BASE)/6_final.sdc run RUN_SCRIPT=$(CURDIR)/eco/skip_loss_splice.py \
	  RUN_LOG_NAME_STEM=skip_loss_splice

# The flow's own finishing: extraction, reports, netlist and GDS
$(SKIP_RESULTS)/6_final.gds: $(SKIP_RESULTS)/6_1_fill.odb
	$(call SKIP_TIME,finish) $(SKIP_RUN) do-6_report do-gds

skip-loss-neighbours: $(SKIP_RESULTS)/skip_loss_wires.json
	{ grep '^#' eco/skip_loss_neighbours.txt; cat $(SKIP_RESULTS)/skip_loss_neighbours.txt; } > eco/skip_loss_neighbours.txt.new
	mv eco/skip_loss_neighbours.txt.new eco/skip_loss_neighbours.txt

# ----------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------

# The sign-off's frozen table excepts the cells that the ECO removes
skip-loss-frozen: $(SKIP_RESULTS)/6_1_fill.odb
	python3 eco/skip_loss_frozen.py $(SKIP_RESULTS)/skip_loss_cells.txt signoff/navelwort_trc_skip_loss.frozen.toml
	git diff --stat signoff/navelwort_trc_skip_loss.frozen.toml

# ----------------------------------------------------------------------
# Own checks on the ECO's block
# ----------------------------------------------------------------------

SKIP_CHECKS := $(SKIP_WORK)/checks
SKIP_OUT    := $(SIGNOFF_OUT)/skip_loss
SKIP_OWN    := skip-loss-clock-report skip-loss-hold-budget skip-loss-cells skip-loss-scan-sim \
               skip-loss-scan-trace skip-loss-xcheck skip-loss-wires

.PHONY: skip-loss-frozen $(SKIP_OWN) skip-loss-ir-layers skip-loss-signoff

# Clock report and offset table, one corner a session
skip-loss-clock-report: $(SKIP_RESULTS)/6_final.gds
	@mkdir -p $(SKIP_CHECKS)/clock
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=skip_loss_clock_report_$$corner \
	    LOG_DIR=$(SKIP_WORK)/logs CLOCK_CORNER=$$corner CLOCK_DB=$(SKIP_RESULTS)/6_final.odb \
	    CLOCK_SPEF=$(SKIP_RESULTS)/6_final.spef CLOCK_MEASURE=0 \
	    CLOCK_REPORT=$(SKIP_CHECKS)/clock/clock_report_$$corner.txt > /dev/null || failed=1; \
	  cat $(SKIP_CHECKS)/clock/clock_report_$$corner.txt; \
	done; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=skip_loss_clock_table \
	  LOG_DIR=$(SKIP_WORK)/logs CLOCK_TABLE=$(SKIP_CHECKS)/clock/clock_groups.rst CLOCK_BUILD=$(abspath $(BUILD)) \
	  CLOCK_BUILD_NAME=$(BUILD) \
	  CLOCK_TABLE_REPORTS="$(foreach corner,$(CLOCK_CORNERS),$(SKIP_CHECKS)/clock/clock_report_$(corner).txt)" \
	  > /dev/null || failed=1; \
	exit $$failed

skip-loss-hold-budget: $(SKIP_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory hold-budget HOLD_WORK=$(SKIP_CHECKS)/hold \
	  HOLD_DB=$(SKIP_RESULTS)/6_final.odb HOLD_SPEF=$(SKIP_RESULTS)/6_final.spef

skip-loss-cells: $(SKIP_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory check-cells-db CELLS_WORK=$(SKIP_CHECKS)/cells \
	  CELLS_DB=$(SKIP_RESULTS)/6_final.odb CELLS_START_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	  CELLS_REPORT=$(SKIP_CHECKS)/cells/cells_report.txt

# The ECO adds no flop and keeps the chains, so the block's chain list holds
skip-loss-scan-sim: $(SKIP_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory scan-sim CHECK_WORK=$(SKIP_CHECKS) SCAN_DB=$(SKIP_RESULTS)/6_final.odb

skip-loss-scan-trace: $(SKIP_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory scan-trace CHECK_WORK=$(SKIP_CHECKS) SCAN_DB=$(SKIP_RESULTS)/6_final.odb

# The patched RTL and its synthesized netlist, as for the block
skip-loss-xcheck: $(SKIP_RESULTS)/6_final.gds skip-loss-src
	@$(MAKE) --no-print-directory xcheck CHECK_WORK=$(SKIP_CHECKS) CHECK_DESIGN=eco/design.json \
	  XCHECK_NETLIST=$(SKIP_SYNTH)/results/1_synth.v

# Every net that the ECO did not route keeps its wire of release 1.3
skip-loss-wires: $(SKIP_RESULTS)/6_final.gds
	$(call eco_wires,$(SKIP_BASE)/6_final.odb,$(SKIP_RESULTS)/6_final.odb,$(SKIP_RESULTS)/skip_loss_rerouted_all.txt)

skip-loss-ir-layers:
	@$(MAKE) --no-print-directory ir-layers IR_WORK=$(SKIP_CHECKS)/ir IR_DB=$(SKIP_RESULTS)/6_final.odb \
	  IR_POWER=$(SKIP_OUT)/power/instances.tsv

# The ECO's sign-off and its own checks side by side, then the drop by
# layer, which reads the sign-off's power
skip-loss-signoff: $(SKIP_RESULTS)/6_final.gds skip-loss-src
	$(call signoff_checks,$(SKIP_CFG),$(SKIP_OUT),$(SKIP_CHECKS)/own,$(SKIP_OWN),skip-loss-ir-layers)

endif
