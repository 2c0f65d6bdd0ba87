# ----------------------------------------------------------------------
# model.mk  Murphi models and reference model tests
# ----------------------------------------------------------------------

MURPHI_WORK   := $(BUILD)/murphi
MURPHI_MODELS := tracker_messages tracker_pipeline
MURPHI_FLAGS  := --deadlock-detection stuck --threads 2
MURPHI_CFLAGS := -O2 -mcx16

.PHONY: model model-test model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "cc not found"; exit 1; }

# Each verifier must run to its end and report no error
model: model-tools
	@mkdir -p $(MURPHI_WORK)
	@for name in $(MURPHI_MODELS); do \
	  rumur $(MURPHI_FLAGS) -o $(MURPHI_WORK)/$$name.c model/murphi/$$name.m || exit 1; \
	  cc $(MURPHI_CFLAGS) -o $(MURPHI_WORK)/$$name $(MURPHI_WORK)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  $(MURPHI_WORK)/$$name > $(MURPHI_WORK)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MURPHI_WORK)/$$name.log); \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_WORK)/$$name.log; then \
	    grep -v 'states explored' $(MURPHI_WORK)/$$name.log | tail -40; \
	    echo "$$name: FAIL"; exit 1; \
	  fi; \
	  echo "$$name: pass, $$states, $$seconds s"; \
	done

MODEL_WORK := $(BUILD)/model

# A run that finds no test fails
model-test:
	@mkdir -p $(MODEL_WORK)
	@PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s tests/model -v \
	  > $(MODEL_WORK)/test.log 2>&1; \
	status=$$?; \
	tail -4 $(MODEL_WORK)/test.log; \
	if [ $$status -ne 0 ] || ! grep -q '^Ran [1-9]' $(MODEL_WORK)/test.log; then \
	  grep -E '^(FAIL|ERROR):' $(MODEL_WORK)/test.log; echo "model-test: FAIL"; exit 1; \
	fi
