# ----------------------------------------------------------------------
# tracker.mk  Unit bench of the tracker's wrap counts
# ----------------------------------------------------------------------

TRACKER_WORK   := $(BUILD)/checks/tracker_wrap
TRACKER_DESIGN ?= design.json
TRACKER_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TRACKER_DESIGN))
TRACKER_MACROS := $(shell python3 -c 'import json, sys; print(" ".join("sim/%s.sv" % m for m in json.load(open(sys.argv[1]))["macros"]))' $(TRACKER_DESIGN))
TRACKER_BENCH  := tests/tracker/trc_tracker_wrap_tb.sv
TRACKER_TOP    := trc_tracker_wrap_tb
TRACKER_FAULT  := $(TRACKER_WORK)/fault

.PHONY: tracker-wrap tracker-wrap-fault

# $(call tracker_build,folder,sources)
define tracker_build
	@mkdir -p $(1)
	@verilator --binary --timing -j 4 --top-module $(TRACKER_TOP) -Wno-fatal \
	  --Mdir $(1)/obj $(2) > $(1)/build.log 2>&1 \
	  || { tail -n 40 $(1)/build.log; echo "$(1): build failed"; exit 1; }
endef

# $(call tracker_run,folder): the bench's summary and first failures. The
# simulator's own closing lines start with a dash and are skipped.
define tracker_run
start=$$(date +%s.%N); \
timeout 120 $(1)/obj/V$(TRACKER_TOP) > $(1)/run.log 2>&1; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
grep -e '^TRACKER WRAP [0-9o]' $(1)/run.log; \
grep -m 20 -e '^TRACKER WRAP FAIL ' -e '%Error' $(1)/run.log; \
[ "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "TRACKER WRAP PASS" ] && \
  ! grep -q -e 'TRACKER WRAP FAIL' -e '%Error' $(1)/run.log; \
verdict=$$?; \
printf 'run %.2f s, %s\n' $$seconds $(1)/run.log
endef

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

$(TRACKER_WORK)/obj/V$(TRACKER_TOP): $(TRACKER_RTL) $(TRACKER_MACROS) $(TRACKER_BENCH) $(TRACKER_DESIGN)
	$(call tracker_build,$(TRACKER_WORK),$(TRACKER_MACROS) $(TRACKER_RTL) $(TRACKER_BENCH))

tracker-wrap: $(TRACKER_WORK)/obj/V$(TRACKER_TOP)
	@$(call tracker_run,$(TRACKER_WORK)); \
	if [ $$verdict -ne 0 ]; then echo "tracker-wrap: FAIL"; exit 1; fi; \
	echo "tracker-wrap: PASS"

# ----------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------

# The bench must fail on RTL whose wrap counts never advance
$(TRACKER_FAULT)/trc_tracker.sv: rtl/trc_tracker.sv
	@mkdir -p $(@D)
	@sed 's/assign wrap_toggle_ahead = .*;/assign wrap_toggle_ahead = 1'\''b0;/' $< > $@.new
	@! cmp -s $< $@.new || { echo "tracker-wrap-fault: no wrap toggle to tie to 0"; exit 1; }
	@mv $@.new $@

$(TRACKER_FAULT)/obj/V$(TRACKER_TOP): $(TRACKER_FAULT)/trc_tracker.sv $(TRACKER_RTL) $(TRACKER_MACROS) $(TRACKER_BENCH) $(TRACKER_DESIGN)
	$(call tracker_build,$(TRACKER_FAULT),$(TRACKER_MACROS) \
	  $(subst rtl/trc_tracker.sv,$(TRACKER_FAULT)/trc_tracker.sv,$(TRACKER_RTL)) $(TRACKER_BENCH))

tracker-wrap-fault: $(TRACKER_FAULT)/obj/V$(TRACKER_TOP)
	@{ $(call tracker_run,$(TRACKER_FAULT)); } > $(TRACKER_FAULT)/verdict.log; \
	if [ $$verdict -eq 0 ]; then echo "tracker-wrap-fault: a wrap toggle tied to 0 passed"; exit 1; fi; \
	first=$$(grep -m 1 '^TRACKER WRAP FAIL ' $(TRACKER_FAULT)/run.log); \
	echo "$$first"; \
	case "$$first" in \
	  *": inbound "*) ;; \
	  *) echo "tracker-wrap-fault: the first failure is not an inbound check, see $(TRACKER_FAULT)/run.log"; exit 1;; \
	esac
