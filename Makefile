# ------------------------------------------------------------------------------
# Makefile - Troyes-DPLL build, checks and sign-off
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := troyes_dpll
JOBS    ?= 8
PYTHON  ?= python3

.PHONY: all test model-check bench bench-phase-detector bench-gate-edge bench-port-mutants mutant-proofs branch-proofs ci signoff-function signoff \
        release release-tree release-rebuild

all: place

# ------------------------------------------------------------------------------
# Releases
# ------------------------------------------------------------------------------

# Commit of every release and the layout folder that its own make builds.
# rtl/ holds the release being made; an earlier release is rebuilt from its
# commit in build/releases/<1v0|1v1|1v2|1v3|1v4|1v5>/.
COMMIT_1.0 := 8f4252039c0d332059e4c0f9b309fb6b77a0319a
COMMIT_1.1 := 07bf3e4fd3cd9c470dac5d194cd78a799bc1ec7f
COMMIT_1.2 := 03f14b4bcb3daa2aac43d62eca5f56aefcabef75
COMMIT_1.3 := 7f8f3ea97489554d5951ba25ccc669c8f19785b4
COMMIT_1.4 := 7cf8335da7ca73eedc6262047e27580ce0cc2984
COMMIT_1.5 := 186d44abb22a39661327da546a8b0b8ae5dbf7b2

LAYOUT_1.0 := build/troyes_dpll
LAYOUT_1.1 := build/troyes_dpll_eco
LAYOUT_1.2 := build/troyes_dpll_eco
LAYOUT_1.3 := build/troyes_dpll_eco
LAYOUT_1.4 := build/troyes_dpll_eco
LAYOUT_1.5 := build/troyes_dpll_eco

RELEASE      ?= 1.5
RELEASE_TREE  = build/releases/$(subst .,v,$(RELEASE))

# A release tree's make reads its own settings, so the paths that flow.mk
# exports are taken out of its environment, and so is MAKEFLAGS, which would
# hand it a BUILD_DIR given on this make's command line. The tree is an export
# without history, and a release built on an earlier floorplan writes that
# release's tree inside its own from the commit, so GIT_DIR names this
# repository.
TREE_MAKE = env -u DESIGN_TOP -u SYNTH_DIR -u SYNTH_SDC -u SYNTH_NETLIST -u RTL_FILES \
    -u FLOW_DIR -u ECO_START_DEF -u MAKEFLAGS -u MAKEOVERRIDES GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
    $(MAKE) $(if $(DRY_RUN),-n) --no-print-directory

release-tree: release-tree-$(subst .,v,$(RELEASE))

release-tree-%:
	@test -n "$(COMMIT_$(subst v,.,$*))" \
	    || { echo "release-tree: release $(subst v,.,$*) is not in the Makefile's release table"; exit 1; }
	scripts/release_tree.sh $(COMMIT_$(subst v,.,$*)) build/releases/$*

# The tree's own sign-off, with its build/ inside the tree. Under make -n
# the command is only printed, because make -n signoff in the trees of 1.0
# and 1.1 runs their sign-off for real.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

release-rebuild: release-tree
	$(if $(DRY_RUN),@echo "$(TREE_MAKE) -C $(RELEASE_TREE) signoff",$(TREE_MAKE) -C $(RELEASE_TREE) signoff)

# ------------------------------------------------------------------------------
# Function: model, slot table and bench under the sign-off command
# ------------------------------------------------------------------------------

model-check:
	$(PYTHON) -m model.check_slots
	$(PYTHON) -m model.check_slots model/slot_table_1v4.csv
	$(PYTHON) -m model.check_slots model/slot_table_1v5.csv
	$(PYTHON) -m pytest -q tests --ignore=tests/test_scan_enable.py

# Every run of the release's case folder, the runs that sign-off's list of
# twelve leaves out among them (slow_drift, slow_drift_noise, gains_pair, the
# four repair runs, fw_capture and switch_upper)
bench:
	CASES=tests/cases/release_1v5/ tb/run_bench.sh

# The phase detector alone: a reference swept through every fine code at the
# corners of the toggle delay and the code's alignment. SPLIT sets FINE_SPLIT.
bench-phase-detector:
	SPLIT=$(SPLIT) tb/run_phase_detector.sh

# Written clock gates fed the inverted clock, one RTL copy each, which the
# bench's gate edge check must fail
bench-gate-edge:
	tests/cases/gate_edge_mutants.sh

# One-line RTL faults, one RTL copy each, which a bench run must fail on a
# frequency word
bench-port-mutants:
	tests/cases/port_mutants.sh

# Mutants that no run can catch, proved equal to the RTL, the longest first
# so that make -j starts it first. sby reads its files relative to the
# folder that it runs in.
MUTANT_PROOFS := block_hold old_sample split_row track_update idle_next
PROOF_JOBS    := 2

.PHONY: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# Base case and induction of both block-hold tasks at once
mutant-proof-block_hold: PROOF_JOBS := 4

# MAKEFLAGS is cleared because under make -j sby takes its processes from
# make's job slots instead of its own -j, and the block-hold proof then
# waits for slots that the other parts hold.
# The proofs read the RTL with its written clock gates turned into enables
# (tests/formal/ungate.py), since they run on one clock.
FORMAL_RTL := build/formal/rtl

$(FORMAL_RTL)/done: $(wildcard rtl/*.sv) tests/formal/ungate.py
	python3 tests/formal/ungate.py $(FORMAL_RTL) $(wildcard rtl/*.sv)
	touch $@

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%: $(FORMAL_RTL)/done
	cd tests/formal && MAKEFLAGS= sby -f -j $(PROOF_JOBS) --prefix $(CURDIR)/build/formal/$* $*.sby

# Branches that no bench run reaches, proved on the datapath and the
# sequencer with their ports free, f's prediction checked over one slot, and
# the two Q2 / 3 products of the multiplier for every Q2. Only the proofs run here; their bad inputs are run
# by tests/test_branch_proofs.py.
BRANCH_PROOFS := fine_saturation fine_schedule fine_prediction third_operands
FORMAL_CASES  := build/formal/cases

.PHONY: branch-proofs branch-cases third-products $(addprefix branch-proof-,$(BRANCH_PROOFS))

# Every bad input's copy, since sby copies each file of a proof for any of
# its tasks
BRANCH_CASES := $(addprefix $(FORMAL_CASES)/,dpll_datapath_fine_swapped.sv dpll_accumulator_sat48_short.sv \
    dpll_sequencer_fine_row_7.sv dpll_sequencer_fine_row_14.sv dpll_datapath_third_wrong.sv)

branch-cases: $(BRANCH_CASES)

branch-proofs: $(addprefix branch-proof-,$(BRANCH_PROOFS)) third-products

# sby copies every file of a proof, the bad inputs' copies among them.
branch-proof-fine_saturation: $(FORMAL_CASES)/dpll_datapath_fine_swapped.sv \
    $(FORMAL_CASES)/dpll_accumulator_sat48_short.sv
branch-proof-fine_prediction: $(FORMAL_CASES)/dpll_datapath_fine_swapped.sv
branch-proof-fine_schedule: $(FORMAL_CASES)/dpll_sequencer_fine_row_7.sv \
    $(FORMAL_CASES)/dpll_sequencer_fine_row_14.sv
branch-proof-third_operands: $(FORMAL_CASES)/dpll_datapath_third_wrong.sv

$(addprefix branch-proof-,$(BRANCH_PROOFS)): branch-proof-%: $(FORMAL_RTL)/done
	cd tests/formal && MAKEFLAGS= sby -f -j $(PROOF_JOBS) --prefix $(CURDIR)/build/formal/$* $*.sby rule

# Bad inputs: an RTL copy edited by a sed script of tests/cases/, which must
# change the copy
define case_copy
	mkdir -p $(@D)
	sed -f $< $(1) > $@
	if cmp -s $@ $(1); then rm $@; echo "$<: the copy equals $(1)"; exit 1; fi
endef

$(FORMAL_CASES)/dpll_datapath_fine_swapped.sv: tests/cases/fine_saturation_swapped.sed $(FORMAL_RTL)/done
	$(call case_copy,$(FORMAL_RTL)/dpll_datapath.sv)

$(FORMAL_CASES)/dpll_accumulator_sat48_short.sv: tests/cases/sat48_short.sed $(FORMAL_RTL)/done
	$(call case_copy,$(FORMAL_RTL)/dpll_accumulator.sv)

$(FORMAL_CASES)/dpll_sequencer_fine_row_7.sv: tests/cases/fine_check_row_7.sed $(FORMAL_RTL)/done
	$(call case_copy,$(FORMAL_RTL)/dpll_sequencer.sv)

$(FORMAL_CASES)/dpll_sequencer_fine_row_14.sv: tests/cases/fine_check_row_14.sed $(FORMAL_RTL)/done
	$(call case_copy,$(FORMAL_RTL)/dpll_sequencer.sv)

$(FORMAL_CASES)/dpll_datapath_third_wrong.sv: tests/cases/third_value_wrong.sed $(FORMAL_RTL)/done
	$(call case_copy,$(FORMAL_RTL)/dpll_datapath.sv)

build/verif/cases/dpll_mult24_dropped_bit.sv: tests/cases/mult24_dropped_bit.sed rtl/dpll_mult24.sv
	$(call case_copy,rtl/dpll_mult24.sv)

third-products:
	THREADS=$(PROOF_JOBS) tb/run_mult24_third.sh rtl/dpll_mult24.sv

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/eco_function

# The scan enable check needs the placed netlist, so make test runs the
# flow to placement.
test: model-check bench bench-phase-detector bench-gate-edge bench-port-mutants mutant-proofs branch-proofs signoff-function scan-enable

# ------------------------------------------------------------------------------
# Continuous integration: function, flow to placement, equivalence, early
# ------------------------------------------------------------------------------

ci: test place check-floorplan equivalence early

# ------------------------------------------------------------------------------
# Sign-off of the current release
# ------------------------------------------------------------------------------

signoff: signoff-layout

release: release-layout

include flow/eco.mk
include flow/flow.mk
include flow/measure.mk
