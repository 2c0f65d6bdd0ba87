# ----------------------------------------------------------------------
# sim.mk  Testbench build and runs
# ----------------------------------------------------------------------

SIM_WORK   := $(BUILD)/bench
SIM_BINARY := $(SIM_WORK)/obj/Vnavelwort_trc_tb
SIM_DESIGN ?= design.json
SIM_RTL    ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN))
SIM_MODELS := $(sort $(wildcard sim/*.sv))
SIM_BENCH  := tb/trc_tb_if.sv tb/trc_tb_pkg.sv tb/trc_tb_tracker_pkg.sv tb/trc_tb_checker_pkg.sv \
              tb/trc_tb_workload_pkg.sv tb/trc_tb_bench_pkg.sv tb/navelwort_trc_tb.sv
SIM_TESTS  := workload ready_random overflow byte_accounting queue_drop collision \
              long_latency core_reset trace_reset apb_reset registers dictionary
SIM_PERIOD := 1
SIM_SEED   ?= 1

# One run: its log, its time, and a verdict from the last line. The
# simulator's own closing lines start with a dash and are skipped.
define sim_run
start=$$(date +%s.%N); \
$(SIM_BINARY) +test=$(1) +period_ns=$(SIM_PERIOD) +seed=$(SIM_SEED) > $(SIM_WORK)/$(1).log 2>&1; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if [ "$$(grep -v '^- ' $(SIM_WORK)/$(1).log | tail -n 1)" = "BENCH PASS" ] && \
   ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(SIM_WORK)/$(1).log; then \
  printf '%-16s PASS %6.2f s\n' $(1) $$seconds; \
else \
  printf '%-16s FAIL %6.2f s  (%s)\n' $(1) $$seconds $(SIM_WORK)/$(1).log; \
  failed=1; \
fi
endef

.PHONY: sim sim-build sim-one

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_DESIGN)
	@mkdir -p $(SIM_WORK)
	verilator --binary --timing -j 4 --top-module navelwort_trc_tb -Wno-fatal \
	  --Mdir $(SIM_WORK)/obj $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_WORK)/build.log 2>&1 \
	  || { tail -n 40 $(SIM_WORK)/build.log; exit 1; }

sim: $(SIM_BINARY)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  $(call sim_run,$$test); \
	done; \
	exit $$failed

sim-one: $(SIM_BINARY)
	@failed=0; \
	$(call sim_run,$(TEST)); \
	exit $$failed
