# ----------------------------------------------------------------------
# power.mk  Static drop of the final block split by layer
# ----------------------------------------------------------------------

# The solver runs on the flow's final database with the sign-off run's
# instance power and the sign-off configuration's feed points, so it
# follows a make signoff. IR_RUN names the run in the report.
IR_WORK  := $(BUILD)/checks/ir
IR_VENV  := $(BUILD)/venv
IR_DB    ?= $(BUILD)/flow/results/6_final.odb
IR_POWER ?= $(SIGNOFF_OUT)/full/power/instances.tsv
IR_RUN   ?=

ir_sources = python3 -c 'import sys, tomllib; \
  power = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
  print(" ".join("%s {%s}" % (net, " ".join("{%s %s %s}" % tuple(point) for point in points)) for net, points in power.items()))' $(1)

.PHONY: ir-layers ir-layers-fault

$(IR_VENV)/bin/python:
	python3 -m venv $(IR_VENV)
	$(IR_VENV)/bin/pip install --quiet numpy scipy

ir-layers: $(IR_VENV)/bin/python
	@test -f $(IR_DB) || { echo "ir-layers: no database $(IR_DB)"; exit 1; }
	@test -f $(IR_POWER) || { echo "ir-layers: no power report $(IR_POWER)"; exit 1; }
	@mkdir -p $(IR_WORK)
	@IR_DB=$(abspath $(IR_DB)) IR_POWER=$(abspath $(IR_POWER)) IR_OUT=$(abspath $(IR_WORK)) \
	  IR_SOURCES="$$($(call ir_sources,signoff/navelwort_trc.block.toml))" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/ir_network.tcl > $(IR_WORK)/network.log 2>&1 \
	  || { tail -n 20 $(IR_WORK)/network.log; exit 1; }
	@$(IR_VENV)/bin/python scripts/ir_layers.py $(IR_WORK) --run '$(IR_RUN)'

# The split must fail on a deck with a line that it cannot read
ir-layers-fault: $(IR_VENV)/bin/python
	@test -f $(IR_WORK)/VDD.sp || { echo "ir-layers-fault: no network in $(IR_WORK); run make ir-layers"; exit 1; }
	@mkdir -p $(IR_WORK)/fault
	@cp $(IR_WORK)/macros.txt $(IR_WORK)/fault/
	@sed '0,/^R/s/^R\([0-9]*\) \(.*\) R=/R\1 \2 /' $(IR_WORK)/VDD.sp > $(IR_WORK)/fault/VDD.sp
	@if $(IR_VENV)/bin/python scripts/ir_layers.py $(IR_WORK)/fault --nets VDD > $(IR_WORK)/fault/ir_layers.log 2>&1; then \
	  echo "ir-layers-fault: a deck with a broken resistor line passed"; exit 1; fi
	@grep 'IR LAYERS FAIL: .* unparsed line' $(IR_WORK)/fault/ir_layers.log
