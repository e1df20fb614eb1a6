# ------------------------------------------------------------------------------
# Makefile - Troyes-DPLL build, checks and sign-off
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := troyes_dpll
CONFIG  := signoff/$(DESIGN).toml
JOBS    ?= 8
PYTHON  ?= python3

.PHONY: all test model-check bench mutant-proofs ci signoff-function signoff-function-1v0 \
        signoff signoff-1v0 release release-1v0

all: place

# ------------------------------------------------------------------------------
# Function: model, slot table and bench under the sign-off command
# ------------------------------------------------------------------------------

model-check:
	$(PYTHON) -m model.check_slots
	$(PYTHON) -m pytest -q tests

bench:
	tb/run_bench.sh

# Mutants that no run can catch, proved equal to the RTL, track_update's on
# release 1.0 and the others on the 1.1 sources. sby reads its files relative
# to the folder that it runs in.
MUTANT_PROOFS_1V1 := split_row idle_next old_sample

.PHONY: mutant-proof-track_update $(addprefix mutant-proof-,$(MUTANT_PROOFS_1V1))

mutant-proofs: mutant-proof-track_update $(addprefix mutant-proof-,$(MUTANT_PROOFS_1V1))

mutant-proof-track_update:
	cd tests/formal && sby -f -j 2 --prefix $(CURDIR)/build/formal/track_update track_update.sby

$(addprefix mutant-proof-,$(MUTANT_PROOFS_1V1)): mutant-proof-%: eco-sources
	cd tests/formal && sby -f -j 2 --prefix $(CURDIR)/build/formal/$* $*.sby

# Release 1.1: the patched RTL with its own run data
signoff-function: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/eco_function

signoff-function-1v0:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

test: model-check mutant-proofs signoff-function

# ------------------------------------------------------------------------------
# Continuous integration: function, flow of 1.1 to placement, equivalence, early
# ------------------------------------------------------------------------------

ci: test eco-place eco-check-floorplan eco-equivalence eco-early

# ------------------------------------------------------------------------------
# Sign-off of the current release (1.1) and of release 1.0
# ------------------------------------------------------------------------------

signoff: eco-signoff-layout

release: eco-release-layout

signoff-1v0: signoff-layout

release-1v0: release-layout

include flow/flow.mk
include flow/eco.mk
