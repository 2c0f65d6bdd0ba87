# ----------------------------------------------------------------------
# checks.mk  Four-state reset check and scan shift simulation
# ----------------------------------------------------------------------

CHECK_WORK        := $(BUILD)/checks
CHECK_DESIGN      ?= design.json
CHECK_RTL         := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN))
CHECK_MACROS      := $(shell python3 -c 'import json, sys; print(" ".join("sim/%s.sv" % m for m in json.load(open(sys.argv[1]))["macros"]))' $(CHECK_DESIGN))
CHECK_SIM_MODELS  := $(sort $(wildcard sim/*.sv))
CHECK_CELLS       := $(CHECK_WORK)/cells/asap7_cells.v
CHECK_KIT         := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_RESULTS     := $(BUILD)/flow/results

.PHONY: xcheck xcheck-fault scan-sim scan-sim-fault

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit ships RVT models only, and the other threshold voltages have
# the same functions under their own names. Zero-delay flops race the
# clock gates and the clock tree's buffers, so every flop and latch
# output gets 10 ps.
$(CHECK_CELLS): $(wildcard $(CHECK_KIT)/*.v)
	@test -f $(CHECK_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v || { echo "no ASAP7 cell models in '$(CHECK_KIT)'"; exit 1; }
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tbuf #0.01 (\1, \2);/' \
	      $(CHECK_KIT)/asap7sc7p5t_*_RVT_*.v $(CHECK_KIT)/empty.v || exit 1; \
	done > $@.new
	@test $$(grep -c 'buf #0.01' $@.new) -eq 69 || { echo "$@: expected 23 flops and latches a voltage"; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

XCHECK_NETLIST ?= $(CHECK_RESULTS)/1_synth.v
XCHECK_FAULT   := $(CHECK_WORK)/xcheck/fault

# RTL and synthesized netlist, both always: a missing netlist fails
xcheck: $(CHECK_CELLS)
	@for source in $(CHECK_RTL); do \
	  if [ -f $(XCHECK_NETLIST) ] && [ $$source -nt $(XCHECK_NETLIST) ]; then echo "xcheck: $(XCHECK_NETLIST) is older than $$source"; break; fi; \
	done
	@failed=0; \
	tests/xcheck/run_xcheck.sh rtl $(CHECK_WORK)/xcheck $(CHECK_RTL) $(CHECK_SIM_MODELS) || failed=1; \
	tests/xcheck/run_xcheck.sh synth $(CHECK_WORK)/xcheck $(CHECK_CELLS) $(CHECK_MACROS) $(XCHECK_NETLIST) || failed=1; \
	exit $$failed

# The check must fail on RTL whose trace_valid has no reset
xcheck-fault:
	@mkdir -p $(XCHECK_FAULT)
	@sed '/output_valid <= 1.b0;/d' rtl/trc_trace_fifo.sv > $(XCHECK_FAULT)/trc_trace_fifo.sv
	@! cmp -s rtl/trc_trace_fifo.sv $(XCHECK_FAULT)/trc_trace_fifo.sv || { echo "xcheck-fault: no reset of trace_valid to remove"; exit 1; }
	@if tests/xcheck/run_xcheck.sh fault $(XCHECK_FAULT) \
	  $(subst rtl/trc_trace_fifo.sv,$(XCHECK_FAULT)/trc_trace_fifo.sv,$(CHECK_RTL)) $(CHECK_SIM_MODELS); then \
	  echo "xcheck-fault: a trace_valid without reset passed"; exit 1; fi
	@grep -m 1 'XCHECK FAIL .* trace_valid is' $(XCHECK_FAULT)/fault.log

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------

# The latest placed database holds the chains, which are stitched after
# global placement
# The chains are stitched after global placement and reordered at the tree
# stage, and the chain list is that of the latest stage
SCAN_DB         ?= $(lastword $(wildcard $(addprefix $(CHECK_RESULTS)/,3_3_place_gp.odb 3_place.odb 4_1_cts.odb 4_cts.odb 5_route.odb 6_final.odb)))
SCAN_CHAIN_LIST ?= $(BUILD)/flow/scan_chains.txt
SCAN_WORK       := $(CHECK_WORK)/scan
SCAN_STITCHED   ?= $(SCAN_WORK)/navelwort_trc_stitched.v
SCAN_FAULT      := $(SCAN_WORK)/fault

$(SCAN_WORK)/navelwort_trc_stitched.v: $(SCAN_DB)
	@test -n "$(SCAN_DB)" || { echo "scan-sim: no placed database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(@D)
	@SCAN_DB=$(abspath $(SCAN_DB)) SCAN_NETLIST=$(abspath $@) \
	  openroad -no_init -no_splash -threads 4 -exit tests/scan/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

scan-sim: $(SCAN_STITCHED) $(CHECK_CELLS)
	@tests/scan/run_scan.sh stitched $(SCAN_WORK) $(SCAN_CHAIN_LIST) $(CHECK_CELLS) $(CHECK_MACROS) $(SCAN_STITCHED)

# The check must fail on a chain that skips one of its listed flops
scan-sim-fault: $(CHECK_CELLS)
	@test -n "$(SCAN_DB)" || { echo "scan-sim-fault: no placed database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(SCAN_FAULT)
	@SCAN_DB=$(abspath $(SCAN_DB)) SCAN_CHAIN_LIST=$(abspath $(SCAN_CHAIN_LIST)) SCAN_BROKEN_CHAIN=7 \
	  SCAN_NETLIST=$(abspath $(SCAN_FAULT))/broken.v \
	  openroad -no_init -no_splash -threads 4 -exit tests/scan/break_chain.tcl > $(SCAN_FAULT)/break_chain.log 2>&1 \
	  || { tail -n 20 $(SCAN_FAULT)/break_chain.log; exit 1; }
	@grep 'bypasses' $(SCAN_FAULT)/break_chain.log
	@if tests/scan/run_scan.sh broken $(SCAN_FAULT) $(SCAN_CHAIN_LIST) $(CHECK_CELLS) $(CHECK_MACROS) $(SCAN_FAULT)/broken.v; then \
	  echo "scan-sim-fault: a chain with a bypassed flop passed"; exit 1; fi
	@grep 'SCAN FAIL chain  7 shifts as' $(SCAN_FAULT)/broken.log

.PHONY: scan-trace scan-trace-fault

# The chain list must name every chain's cells in the order that the
# database stitches them, which the shift simulation cannot tell
scan-trace:
	@test -n "$(SCAN_DB)" || { echo "scan-trace: no placed database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@SCAN_DB=$(abspath $(SCAN_DB)) SCAN_CHAIN_LIST=$(abspath $(SCAN_CHAIN_LIST)) \
	  openroad -no_init -no_splash -threads 2 -exit tests/scan/trace_chains.tcl > $(SCAN_WORK)/trace.log 2>&1; \
	  status=$$?; grep '^TRACE' $(SCAN_WORK)/trace.log || tail -n 20 $(SCAN_WORK)/trace.log; exit $$status

# The trace must fail on a list with the first two flops swapped
scan-trace-fault:
	@test -n "$(SCAN_DB)" || { echo "scan-trace-fault: no placed database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(SCAN_FAULT)
	@awk '/^#/ { print; next } ++n == 1 { first = $$0; next } n == 2 { print; print first; next } { print }' \
	  $(SCAN_CHAIN_LIST) > $(SCAN_FAULT)/swapped.txt
	@if SCAN_DB=$(abspath $(SCAN_DB)) SCAN_CHAIN_LIST=$(abspath $(SCAN_FAULT))/swapped.txt \
	  openroad -no_init -no_splash -threads 2 -exit tests/scan/trace_chains.tcl > $(SCAN_FAULT)/trace.log 2>&1; then \
	  echo "scan-trace-fault: a list with two flops swapped passed"; exit 1; fi
	@grep 'TRACE FAIL chain 0 cell 0 ' $(SCAN_FAULT)/trace.log
