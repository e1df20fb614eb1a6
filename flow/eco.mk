# ------------------------------------------------------------------------------
# eco.mk - current release as an ECO on the released floorplan
# ------------------------------------------------------------------------------
# Included by the top Makefile ahead of flow/flow.mk, whose defaults it sets.

.PHONY: start-floorplan eco-netlist-diff eco-layout-diff

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Outline, core, rows, pins, macros, blockages and grid are those of release
# 1.0, built by that release's own make in its tree.
START_RELEASE := 1.0
START_TREE    := build/releases/$(subst .,v,$(START_RELEASE))
START_DIR     := $(START_TREE)/$(LAYOUT_$(START_RELEASE))

export ECO_START_DEF := $(START_DIR)/1_floorplan.def

start-floorplan: release-tree-$(subst .,v,$(START_RELEASE))
	$(TREE_MAKE) -C $(START_TREE) floorplan

$(ECO_START_DEF) $(START_DIR)/floorplan.txt: start-floorplan ;

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

BUILD_DIR      ?= build/troyes_dpll_eco
FLOORPLAN_TCL  ?= flow/eco_floorplan.tcl
FLOORPLAN_DEPS ?= flow/scan_swap.tcl $(ECO_START_DEF) $(START_DIR)/floorplan.txt
PLACE_TCL      ?= flow/eco_place.tcl
PLACE_DEPS     ?= flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
LAYOUT_SCRIPTS ?= flow/settings.tcl flow/views.tcl flow/parasitics.tcl tools/eco_repair.tcl tools/eco_rounds.sh
ECO_STAGE      ?= tools/eco_rounds.sh
SIM_DIR        ?= $(BUILD_DIR)/sim

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/troyes_dpll_eco.toml
SIGNOFF_OUT    ?= build/signoff/eco_full
RELEASE_OUT    ?= build/signoff/eco_release
EARLY_OUT      ?= build/signoff/eco_early

# ------------------------------------------------------------------------------
# Reports against the previous release
# ------------------------------------------------------------------------------

# The previous release's netlist and layout come from its rebuilt tree
# (make release-rebuild RELEASE=1.2).
PREVIOUS       ?= 1.4
PREVIOUS_DIR    = build/releases/$(subst .,v,$(PREVIOUS))/$(LAYOUT_$(PREVIOUS))

define previous_file
	@test -n "$(LAYOUT_$(PREVIOUS))" \
	    || { echo "$@: release $(PREVIOUS) is not in the Makefile's release table"; exit 1; }
	@test -f $(1) || { echo "$@: $(1) is missing; make release-rebuild RELEASE=$(PREVIOUS) builds it"; exit 1; }
endef

.PHONY: previous-netlist previous-layout

previous-netlist:
	$(call previous_file,$(PREVIOUS_DIR)/synth/$(DESIGN).v)

previous-layout:
	$(call previous_file,$(PREVIOUS_DIR)/$(LAYOUT_STAGE).def)

eco-netlist-diff: previous-netlist synth
	set -o pipefail; python3 scripts/netlist_diff.py $(PREVIOUS_DIR)/synth/$(DESIGN).v \
	    $(NETLIST) | tee $(FLOW_DIR)/netlist_diff_$(subst .,v,$(PREVIOUS)).txt

# The placed layouts, or the final ones with LAYOUT_STAGE=6_final
LAYOUT_STAGE ?= 3_place
LAYOUT_MAKE  := $(if $(filter 6_final,$(LAYOUT_STAGE)),eco,place)

eco-layout-diff: previous-layout $(LAYOUT_MAKE)
	set -o pipefail; python3 scripts/layout_diff.py $(PREVIOUS_DIR)/$(LAYOUT_STAGE).def \
	    $(FLOW_DIR)/$(LAYOUT_STAGE).def | tee $(FLOW_DIR)/layout_diff_$(subst .,v,$(PREVIOUS))_$(LAYOUT_STAGE).txt
