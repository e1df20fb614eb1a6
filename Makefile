# ------------------------------------------------------------------------------
# Makefile - Troyes-DPLL build, checks and sign-off
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := troyes_dpll
CONFIG  := signoff/$(DESIGN).toml
JOBS    ?= 8
PYTHON  ?= python3

.PHONY: all test model-check bench ci signoff-function

all: place

# ------------------------------------------------------------------------------
# Function: model, slot table and bench under the sign-off command
# ------------------------------------------------------------------------------

model-check:
	$(PYTHON) -m model.check_slots
	$(PYTHON) -m pytest -q tests

bench:
	tb/run_bench.sh

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

test: model-check signoff-function

# ------------------------------------------------------------------------------
# Continuous integration: function, flow to placement, equivalence, early
# ------------------------------------------------------------------------------

ci: test place check-floorplan equivalence early

include flow/flow.mk
