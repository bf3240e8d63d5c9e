# ==============================================================
# Makefile   decoder build, checks and hand-off
# ==============================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
SIGNOFF     ?= signoff
THREADS     ?= 8

include tools/tools.mk
include flow/flow.mk
-include flow/top.mk
include flow/handoff.mk
include tools/checks.mk
include scripts/signoff.mk
include scripts/integration.mk
include scripts/decks.mk

.PHONY: all ci model check-model lock bench mutants coverage early signoff handoff clean

all: ci

# --------------------------------------------------------------
# Reference model and generated tables
# --------------------------------------------------------------

model:
	$(PYTHON) model/gen_code.py
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/test_model.py

# --------------------------------------------------------------
# Sign-off command, function groups
# --------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench: grade
	$(SIGNOFF) run signoff/nbldpc_slice.toml --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/bench_slice
	$(SIGNOFF) run signoff/nbldpc_top.toml --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/bench_top

# The default draw puts no mutant on the frame-lost logic of release
# 1.3, and seed 28 puts two there, so the top is run with both.
mutants: grade
	$(SIGNOFF) run signoff/nbldpc_slice.toml --only mutants -j $(THREADS) --out build/signoff/mutants_slice
	$(SIGNOFF) run signoff/nbldpc_top.toml --only mutants -j $(THREADS) --out build/signoff/mutants_top
	$(SIGNOFF) run signoff/nbldpc_top.toml --only mutants --seed 28 -j $(THREADS) --out build/signoff/mutants_top_seed28

coverage: grade
	$(SIGNOFF) run signoff/nbldpc_slice.toml --only coverage --out build/signoff/coverage_slice
	$(SIGNOFF) run signoff/nbldpc_top.toml --only coverage --out build/signoff/coverage_top

# --------------------------------------------------------------
# Early constraint checks and hand-off views
# --------------------------------------------------------------

early: slice-early top-early

handoff: slice-handoff top-handoff

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

ci: check-model bench mutants grade slice-layout check-floorplan-fails slice-equivalence equivalence-fails xcheck xcheck-fails top-early \
    integration-figures-fails top-check-floorplan-fails

clean:
	rm -rf build/*
