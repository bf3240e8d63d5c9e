# ==============================================================
# integration.mk   measured figures of the integration datasheet
# ==============================================================

.PHONY: integration-figures integration-figures-fails

SLICE_RUN ?= s41
TOP_RUN   ?= s42

INTEGRATION_FIGURES := doc/integration_figures.rst
INTEGRATION_DEV     := build/integration_dev
INTEGRATION_BAD     := tests/cases/integration_figures_missing

# The summed IR budget is the one that the IR sum check takes.
integration-figures: scripts/integration_figures.py scripts/ir_sum.py
	python3 scripts/integration_figures.py --slice-run $(SLICE_RUN) --top-run $(TOP_RUN) \
	    --ir-budget $(IR_BUDGET_PCT) --out $(INTEGRATION_FIGURES)

# A slice report without its placed cell count must stop the generator
# before it writes a file.
integration-figures-fails: scripts/integration_figures.py $(INTEGRATION_BAD)/signoff/nbldpc_slice/report.json
	rm -rf $(INTEGRATION_DEV)/fails
	mkdir -p $(INTEGRATION_DEV)/fails
	if python3 scripts/integration_figures.py --slice-run s02 --top-run s04 --ir-budget $(IR_BUDGET_PCT) \
	    --build $(INTEGRATION_BAD) --out $(INTEGRATION_DEV)/fails/figures.rst > $(INTEGRATION_DEV)/fails/run.log 2>&1; then \
	    echo "FAIL integration-figures-fails: the report without placed cells passed"; exit 1; \
	fi
	grep -h '^FAIL integration figures: .*nbldpc_slice/report.json: no figure placed_cells$$' $(INTEGRATION_DEV)/fails/run.log
	test ! -e $(INTEGRATION_DEV)/fails/figures.rst
	@echo "PASS integration-figures-fails: the missing figure was found and nothing was written"
