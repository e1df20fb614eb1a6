# ------------------------------------------------------------------------------
# flow.mk - synthesis to sign-off of troyes_dpll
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
CTS_DB       := $(FLOW_DIR)/4_cts.odb
CTS_DEF      := $(FLOW_DIR)/4_cts.def
ROUTED_DB    := $(FLOW_DIR)/5_route.odb
ROUTED_DEF   := $(FLOW_DIR)/5_route.def
ROUTED_SPEF  := $(FLOW_DIR)/5_route.spef
FINAL_DB     := $(FLOW_DIR)/6_final.odb
FINAL_DEF    := $(FLOW_DIR)/6_final.def
FINAL_GDS    := $(FLOW_DIR)/6_final.gds
FINAL_SPEF   := $(FLOW_DIR)/6_final.spef
REPORT_CORNERS := slow typical fast
FINAL_REPORTS := $(foreach corner,$(REPORT_CORNERS),$(FLOW_DIR)/6_final_$(corner)_endpoints.tsv)
CTS_OFFSETS  := $(foreach corner,$(REPORT_CORNERS),$(FLOW_DIR)/4_cts_offsets_$(corner).csv)
SCHEDULE_SLACK := $(foreach corner,$(REPORT_CORNERS),$(FLOW_DIR)/6_final_schedule_slack_$(corner).csv)
VIEWS_DIR    := $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_CHECK_DIR ?= $(FLOW_DIR)/view_check
VIEW_SIGNOFF ?= $(SIGNOFF_OUT)
SCHEDULE     := constraints/skew_schedule.csv
PICTURE      := doc/images/placed.png
ROUTED_PICTURE := doc/images/routed.png
SIGNOFF_OUT  ?= build/signoff/full
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?= --record
RELEASE_OUT  ?= build/signoff/release
PYTHON_EXE   ?= python3
PDK_ROOT     ?= /opt/pdk
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
EARLY_OUT    ?= build/signoff/$(DESIGN).early

# Stage scripts and the other files that each one reads
FLOORPLAN_TCL  ?= flow/floorplan.tcl
FLOORPLAN_DEPS ?= flow/scan_swap.tcl
PLACE_TCL      ?= flow/place.tcl
PLACE_DEPS     ?= flow/scan_stitch.tcl

export DESIGN_TOP    = $(DESIGN)
export SYNTH_DIR
export SYNTH_SDC     = $(FUNC_SDC)
export SYNTH_NETLIST = $(NETLIST)
export RTL_FILES
export FLOW_DIR
export FLOW_HOME
export THREADS

LAYOUT_SCRIPTS ?= flow/settings.tcl flow/views.tcl flow/parasitics.tcl

.PHONY: synth floorplan place cts route eco timing offsets schedule-slack gds views view-check measure \
        signoff-layout signoff-steps signoff-run measure-timing measure-schedule measure-fine-margin measure-utilization release-layout check-floorplan early picture FORCE
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(NETLIST)
floorplan: $(GRID_DB)
place: $(PLACED_DB)
cts: $(CTS_DB) $(CTS_OFFSETS)
offsets: $(CTS_OFFSETS)
schedule-slack: $(SCHEDULE_SLACK)
route: $(ROUTED_DB)
eco: $(FINAL_DB)
timing: $(FINAL_REPORTS)
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/done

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
$(eval $(call content_stamp,floorplan,$(NETLIST) $(FUNC_SDC) $(LAYOUT_SCRIPTS) $(FLOORPLAN_TCL) $(FLOORPLAN_DEPS)))
$(eval $(call content_stamp,grid,$(FLOW_DIR)/1_floorplan.def $(LAYOUT_SCRIPTS) flow/grid.tcl))
$(eval $(call content_stamp,place,$(FLOW_DIR)/2_grid.def $(FUNC_SDC) $(LAYOUT_SCRIPTS) $(PLACE_TCL) $(PLACE_DEPS)))
$(eval $(call content_stamp,cts,$(PLACED_DEF) $(FUNC_SDC) $(SCHEDULE) $(LAYOUT_SCRIPTS) flow/corners.tcl flow/cts.tcl flow/scan_order.tcl flow/shift_hold.tcl $(SHIFT_SDC)))
$(eval $(call content_stamp,route,$(CTS_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SCRIPTS) flow/corners.tcl flow/route.tcl))
$(eval $(call content_stamp,extract_route,$(ROUTED_DEF) flow/settings.tcl flow/extract.tcl))
$(eval $(call content_stamp,eco,$(ROUTED_DEF) $(ROUTED_SPEF) $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SCRIPTS) flow/corners.tcl flow/schedule.tcl flow/eco.tcl flow/eco_nets.tcl flow/eco_delay_cells.tcl))
$(eval $(call content_stamp,extract_final,$(FINAL_DEF) flow/settings.tcl flow/extract.tcl))
$(eval $(call content_stamp,offsets,$(CTS_DEF) $(FUNC_SDC) $(SCHEDULE) $(LAYOUT_SCRIPTS) flow/schedule.tcl flow/schedule_offsets.tcl))
$(eval $(call content_stamp,schedule_slack,$(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) $(SCHEDULE) $(LAYOUT_SCRIPTS) flow/schedule.tcl flow/schedule_slack.tcl))
$(eval $(call content_stamp,report,$(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SCRIPTS) flow/report.tcl))
$(eval $(call content_stamp,gds,$(FINAL_DEF) flow/gds.py))
$(eval $(call content_stamp,views,$(FINAL_DEF) $(FINAL_SPEF) $(FLOW_DIR)/floorplan.txt $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SCRIPTS) flow/write_views.tcl scripts/join_forwarded.py))

$(FLOW_DIR)/1_floorplan.def: $(FLOORPLAN_DB)
$(FLOW_DIR)/2_grid.def: $(GRID_DB)
$(PLACED_DEF) $(FLOW_DIR)/3_place.v: $(PLACED_DB)
$(CTS_DEF): $(CTS_DB)
$(ROUTED_DEF): $(ROUTED_DB)
$(FINAL_DEF) $(FLOW_DIR)/6_final.v: $(FINAL_DB)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The kit's cell and SRAM layouts are merged under the routed DEF, with the
# kit's layer map read at run time.
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(foreach name,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist, \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(name).gds)

$(FINAL_GDS): $(STAMP_DIR)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --gds $@ --cells $(GDS_CELLS) \
	    > $(FLOW_DIR)/6_gds.log 2>&1 || { tail -n 30 $(FLOW_DIR)/6_gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The open timer's own extraction, which sign-off runs too; each timing
# session scales it per corner.
$(ROUTED_SPEF): $(STAMP_DIR)/extract_route.sha
	EXTRACT_DEF=$(ROUTED_DEF) EXTRACT_SPEF=$@ openroad -no_splash -exit flow/extract.tcl \
	    > $(FLOW_DIR)/5_extract.log 2>&1 || { tail -n 30 $(FLOW_DIR)/5_extract.log; exit 1; }

$(FINAL_SPEF): $(STAMP_DIR)/extract_final.sha
	EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$@ openroad -no_splash -exit flow/extract.tcl \
	    > $(FLOW_DIR)/6_extract.log 2>&1 || { tail -n 30 $(FLOW_DIR)/6_extract.log; exit 1; }

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(PLACED_DEF) $(if $(ECO_START_DEF),--start $(ECO_START_DEF))

# Every SCE pin on scan_en, on which the func SDC's hold exception at the
# SCD pins rests, then the check on its bad inputs.
.PHONY: scan-enable measure-scan-enable

scan-enable: $(FLOW_DIR)/3_place.v
	python3 scripts/check_scan_enable.py $<
	SCAN_ENABLE_NETLIST=$< python3 -m pytest -q tests/test_scan_enable.py

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

picture: $(PICTURE) $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIRES=clock \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1

# ------------------------------------------------------------------------------
# Measurements and sign-off
# ------------------------------------------------------------------------------

# Each measurement is a target of its own, so that make -k runs the others
# after a miss.
measure: measure-timing measure-schedule measure-utilization measure-power measure-placement \
         measure-scan-enable measure-fine-margin

measure-timing: $(FINAL_REPORTS)
	python3 scripts/compare_timing.py --flow $(FLOW_DIR) --signoff $(SIGNOFF_OUT) --corners $(REPORT_CORNERS)

# Releases 1.3 to 1.5 hold the insertion at slow to 2.5 ns, under the
# specification's 2.7.
INSERTION_LIMIT ?= 2.5

measure-schedule: $(FINAL_DEF) $(FINAL_REPORTS) $(CTS_OFFSETS)
	python3 scripts/check_schedule.py --schedule $(SCHEDULE) --def $(FINAL_DEF) --insertion-limit $(INSERTION_LIMIT) \
	    $(foreach corner,$(REPORT_CORNERS),--spef $(corner)=$(FLOW_DIR)/parasitics/final_$(corner)/$(corner).spef \
	        --derived $(corner)=$(FLOW_DIR)/4_cts_offsets_$(corner).csv)

# The toggle window's routed ends against the fine-code windows of FINE_SPLIT
measure-fine-margin: $(FINAL_DEF) $(FINAL_REPORTS)
	python3 scripts/fine_margin.py --def $(FINAL_DEF) \
	    $(foreach corner,$(REPORT_CORNERS),--spef $(corner)=$(FLOW_DIR)/parasitics/final_$(corner)/$(corner).spef)

measure-scan-enable: $(FLOW_DIR)/6_final.v
	python3 scripts/check_scan_enable.py $<

measure-utilization: $(FINAL_DEF) $(VIEWS_DIR)/done
	python3 scripts/check_utilization.py --settings flow/settings.tcl --def $(FINAL_DEF) \
	    --stage place=$(PLACED_DEF) --stage cts=$(CTS_DEF) --stage route=$(ROUTED_DEF)

# The views at an empty top against the sign-off run in VIEW_SIGNOFF, which
# must have timed the same layout (at least --only slack).
view-check: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/view_ports_$(corner).tsv $(VIEW_CHECK_DIR)/view_flat_$(corner).tsv)
	python3 scripts/view_check.py --signoff $(VIEW_SIGNOFF) --def $(FINAL_DEF) \
	    $(foreach corner,$(VIEW_CORNERS),--ports $(corner)=$(VIEW_CHECK_DIR)/view_ports_$(corner).tsv \
	        --flat $(corner)=$(VIEW_CHECK_DIR)/view_flat_$(corner).tsv)

# Every stage whose inputs changed (all of them in a clean checkout), the
# sign-off run, recorded in runs/signoff.csv, then the project's own
# measurements and gate simulations. The top Makefile names the release.
# The steps after the stages run one after the other in a make of their own
# with -k, so that every step runs after a failed one and the target still
# fails. Its line holds nothing else, because make -n runs every line that
# names $(MAKE).
signoff-layout: gds views timing offsets schedule-slack
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k signoff-steps

.NOTPARALLEL: signoff-steps

signoff-steps: signoff-run view-check measure-timing measure-schedule measure-utilization measure-power \
               measure-placement measure-scan-enable measure-fine-margin measure-reference-gates scan-sim x-sim

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# The release bars on the layout that make signoff left, with no open item
# allowed.
release-layout: $(FINAL_GDS) $(VIEWS_DIR)/done
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)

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
