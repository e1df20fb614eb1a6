# ------------------------------------------------------------------------------
# eco.mk - release 1.1 on the release 1.0 floorplan
# ------------------------------------------------------------------------------

ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_SOURCES   := build/eco/src
ECO_DIR       := build/troyes_dpll_eco
ECO_CONFIG    := signoff/troyes_dpll_eco.toml
START_DIR     := build/troyes_dpll

export ECO_START_DEF := $(START_DIR)/1_floorplan.def

.PHONY: eco-sources eco-start eco-netlist-diff eco-layout-diff

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# A copy of rtl/ with every patch of eco/ applied in name order. A patch
# that needs fuzz was written against other sources, so it fails here.
eco-sources:
	@rm -rf $(ECO_SOURCES).new
	@mkdir -p $(ECO_SOURCES).new
	cp -r rtl $(ECO_SOURCES).new/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES).new < $$patch \
	        || { echo "eco-sources: $$patch does not apply to rtl/"; exit 1; }; \
	done
	@if find $(ECO_SOURCES).new -name '*.rej' -o -name '*.orig' | grep .; then \
	    echo "eco-sources: rejected hunks"; exit 1; fi
	@rm -rf $(ECO_SOURCES)
	@mv $(ECO_SOURCES).new $(ECO_SOURCES)

# ------------------------------------------------------------------------------
# Start and stages
# ------------------------------------------------------------------------------

# The start is the release 1.0 floorplan and grid, rebuilt from the tree when
# their inputs changed or they are missing.
eco-start: $(START_DIR)/1_floorplan.def $(START_DIR)/2_grid.def

# Any target of flow.mk on release 1.1: eco-place, eco-eco, eco-equivalence,
# eco-early and so on. The design's files count from the project root. The
# folders are all named, because flow.mk exports those of release 1.0 and
# the environment would otherwise set them in the inner make.
ECO_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) \
    DESIGN_JSON=eco/design.json RTL_ROOT=. \
    BUILD_DIR=$(ECO_DIR) SYNTH_DIR=$(ECO_DIR)/synth FLOW_DIR=$(ECO_DIR) STAMP_DIR=$(ECO_DIR)/stamps \
    FLOORPLAN_TCL=flow/eco_floorplan.tcl \
    FLOORPLAN_DEPS="flow/scan_swap.tcl $(ECO_START_DEF) $(START_DIR)/floorplan.txt" \
    PLACE_TCL=flow/eco_place.tcl \
    PLACE_DEPS="flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl" \
    LAYOUT_SCRIPTS="flow/settings.tcl flow/views.tcl flow/parasitics.tcl tools/eco_repair.tcl tools/eco_rounds.sh" \
    ECO_STAGE=tools/eco_rounds.sh \
    SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=build/signoff/eco_full RELEASE_OUT=build/signoff/eco_release \
    EARLY_OUT=build/signoff/eco_early SIM_DIR=$(ECO_DIR)/sim

eco-%: eco-start eco-sources
	$(ECO_MAKE) $*

# ------------------------------------------------------------------------------
# Reports against release 1.0
# ------------------------------------------------------------------------------

eco-netlist-diff: $(START_DIR)/synth/troyes_dpll.v eco-synth
	set -o pipefail; python3 scripts/netlist_diff.py $(START_DIR)/synth/troyes_dpll.v \
	    $(ECO_DIR)/synth/troyes_dpll.v | tee $(ECO_DIR)/netlist_diff.txt

# The placed layouts, or the final ones with LAYOUT_STAGE=6_final
LAYOUT_STAGE ?= 3_place
LAYOUT_MAKE  := $(if $(filter 6_final,$(LAYOUT_STAGE)),eco,place)

eco-layout-diff: $(START_DIR)/$(LAYOUT_STAGE).def eco-$(LAYOUT_MAKE)
	set -o pipefail; python3 scripts/layout_diff.py $(START_DIR)/$(LAYOUT_STAGE).def \
	    $(ECO_DIR)/$(LAYOUT_STAGE).def | tee $(ECO_DIR)/layout_diff_$(LAYOUT_STAGE).txt
