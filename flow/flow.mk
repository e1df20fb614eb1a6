# ------------------------------------------------------------------------------
# flow.mk - synthesis to placement of troyes_dpll
# ------------------------------------------------------------------------------
# The top Makefile includes this file; tool commands are in tools/tools.mk.

DESIGN       ?= troyes_dpll
DESIGN_JSON  ?= design.json
RTL_ROOT     ?= $(patsubst %/,%,$(dir $(DESIGN_JSON)))
BUILD_DIR    ?= build/$(DESIGN)
SYNTH_DIR    ?= $(BUILD_DIR)/synth
FLOW_DIR     ?= $(BUILD_DIR)
STAMP_DIR    ?= $(BUILD_DIR)/stamps
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow

FUNC_SDC     := constraints/$(DESIGN)_func.sdc
SHIFT_SDC    := constraints/$(DESIGN)_scan_shift.sdc
RTL_FILES    := $(shell python3 -c "import json, os; print(' '.join(os.path.normpath(os.path.join('$(RTL_ROOT)', f)) for f in json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
NETLIST      := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(FLOW_DIR)/1_floorplan.odb
GRID_DB      := $(FLOW_DIR)/2_grid.odb
PLACED_DB    := $(FLOW_DIR)/3_place.odb
PLACED_DEF   := $(FLOW_DIR)/3_place.def
PICTURE      := doc/images/placed.png

export DESIGN_TOP    = $(DESIGN)
export SYNTH_DIR
export SYNTH_SDC     = $(FUNC_SDC)
export SYNTH_NETLIST = $(NETLIST)
export RTL_FILES
export FLOW_DIR
export FLOW_HOME
export THREADS

LAYOUT_SCRIPTS := flow/settings.tcl flow/views.tcl flow/parasitics.tcl

.PHONY: synth floorplan place check-floorplan early picture FORCE
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(NETLIST)
floorplan: $(GRID_DB)
place: $(PLACED_DB)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes: each stamp holds
# the sums of its inputs and is rewritten only when they differ.
define content_stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(FUNC_SDC) $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl))
$(eval $(call content_stamp,grid,$(FLOW_DIR)/1_floorplan.def $(LAYOUT_SCRIPTS) flow/grid.tcl))
$(eval $(call content_stamp,place,$(FLOW_DIR)/2_grid.def $(FUNC_SDC) $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl))

$(FLOW_DIR)/1_floorplan.def: $(FLOORPLAN_DB)
$(FLOW_DIR)/2_grid.def: $(GRID_DB)
$(PLACED_DEF) $(FLOW_DIR)/3_place.v: $(PLACED_DB)

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(PLACED_DEF)

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Gate-level simulations
# ------------------------------------------------------------------------------

# The routed netlist once it exists, the placed one until then.
SIM_NETLIST ?= $(if $(wildcard $(FLOW_DIR)/6_final.v),$(FLOW_DIR)/6_final.v,$(FLOW_DIR)/3_place.v)
SIM_DIR     ?= build/scansim
SIM_THREADS ?= 4

.PHONY: scan-sim

scan-sim: $(SIM_NETLIST)
	python3 scripts/scan_shift_sim.py $(SIM_NETLIST) --chains $(FLOW_DIR)/scan_chains.txt \
	    --work $(SIM_DIR)/$(basename $(notdir $(SIM_NETLIST))) --threads $(SIM_THREADS)

include tools/tools.mk
