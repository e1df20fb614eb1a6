# ------------------------------------------------------------------------------
# tools.mk - gatesyn, laypnr, eqcheck and poppy commands
# ------------------------------------------------------------------------------
# Included by flow/flow.mk, which sets the paths and stamps.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQ_DIR  ?= $(BUILD_DIR)/eqcheck
EQ_WALL_S ?= 3600

# Runs one step into a log and shows its end when it fails.
define logged
	$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

$(NETLIST): $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call logged,$(GATESYN) tools/synth.tcl,$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/cells.txt

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(FLOW_DIR)
	$(call logged,$(LAYPNR) -exit $(FLOORPLAN_TCL),$(FLOW_DIR)/1_floorplan.log)

$(GRID_DB): $(STAMP_DIR)/grid.sha
	$(call logged,$(LAYPNR) -exit flow/grid.tcl,$(FLOW_DIR)/2_grid.log)

$(PLACED_DB): $(STAMP_DIR)/place.sha
	$(call logged,$(LAYPNR) -exit $(PLACE_TCL),$(FLOW_DIR)/3_place.log)
	@head -n 3 $(FLOW_DIR)/3_place_timing.txt

.PHONY: equivalence

# The placed netlist, stitched, against the RTL copy that synthesis read,
# with scan_en held at 0.
equivalence: $(FLOW_DIR)/3_place.v
	EQ_WALL_S=$(EQ_WALL_S) tools/eqcheck.sh $(EQ_DIR) $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/stages \
	    $$(cat $(SYNTH_DIR)/rtl/files.txt)

$(CTS_DB): $(STAMP_DIR)/cts.sha
	$(call logged,$(LAYPNR) -exit flow/cts.tcl,$(FLOW_DIR)/4_cts.log)
	@head -n 3 $(FLOW_DIR)/4_cts_timing.txt

$(ROUTED_DB): $(STAMP_DIR)/route.sha
	$(call logged,$(LAYPNR) -exit flow/route.tcl,$(FLOW_DIR)/5_route.log)

# The ECO stage's command; release 1.1 runs it in two rounds (eco_rounds.sh).
ECO_STAGE ?= $(LAYPNR) -exit flow/eco.tcl

$(FINAL_DB): $(STAMP_DIR)/eco.sha
	$(call logged,$(ECO_STAGE),$(FLOW_DIR)/6_eco.log)
	@grep -A 3 '^== ' $(FLOW_DIR)/6_eco.txt

# Scheduled offsets of one corner, from the clock-tree database
$(FLOW_DIR)/4_cts_offsets_%.csv: $(STAMP_DIR)/offsets.sha
	$(call logged,REPORT_CORNER=$* $(LAYPNR) -exit flow/schedule_offsets.tcl,$(FLOW_DIR)/4_offsets_$*.log)

# Scheduled paths with and without offsets, on the final timing's wires
$(FLOW_DIR)/6_final_schedule_slack_%.csv: $(STAMP_DIR)/schedule_slack.sha $(FLOW_DIR)/6_final_%_endpoints.tsv
	$(call logged,REPORT_CORNER=$* $(LAYPNR) -exit flow/schedule_slack.tcl,$(FLOW_DIR)/6_schedule_slack_$*.log)

# One corner a session, as sign-off times them.
$(FLOW_DIR)/6_final_%_endpoints.tsv: $(STAMP_DIR)/report.sha
	$(call logged,REPORT_CORNER=$* $(LAYPNR) -exit flow/report.tcl,$(FLOW_DIR)/6_report_$*.log)

# Each corner's timing model and SPEF in a session of its own, with its
# forwarded clock arcs joined after it; the abstract, netlist and func SDC
# from the typical session, the scan_shift SDC from one of its own, and a
# copy of the GDS.
$(VIEWS_DIR)/done: $(STAMP_DIR)/views.sha $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)/work
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_MODE=func VIEWS_DIR=$(VIEWS_DIR) \
	        $(LAYPNR) -exit flow/write_views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
	        || { tail -n 30 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	    python3 scripts/join_forwarded.py --pin cfg_clk_o $(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	        $(VIEWS_DIR)/work/$(DESIGN)_$${corner}_forwarded.lib || exit 1; \
	done
	$(call logged,VIEW_CORNER=typical VIEW_MODE=scan_shift VIEWS_DIR=$(VIEWS_DIR) \
	    $(LAYPNR) -exit flow/write_views.tcl,$(VIEWS_DIR)/scan_shift.log)
	@touch $@

# Each corner's model at an empty top, in a session of its own
$(VIEW_CHECK_DIR)/view_ports_%.tsv: $(VIEWS_DIR)/done flow/view_check.tcl
	@mkdir -p $(@D)
	$(call logged,VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) \
	    $(LAYPNR) -exit flow/view_check.tcl,$(VIEW_CHECK_DIR)/$*.log)

# The netlist view timed flat, each corner in a session of its own
$(VIEW_CHECK_DIR)/view_flat_%.tsv: $(VIEWS_DIR)/done flow/view_flat.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	$(call logged,VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) \
	    $(LAYPNR) -exit flow/view_flat.tcl,$(VIEW_CHECK_DIR)/flat_$*.log)

# Four-state reset simulation of the netlist that scan-sim takes.
.PHONY: x-sim

x-sim: $(SIM_NETLIST)
	SIM_THREADS=$(SIM_THREADS) tools/reset_x_sim.sh $(SIM_NETLIST) \
	    $(SIM_DIR)/x_$(basename $(notdir $(SIM_NETLIST)))

# The RTL in rtl/ against the RTL of a release's commit, with test_mode and
# scan_en held at 0: the golden is the release's RTL, the candidate rtl/
# through synthesis (tools/rtl_equivalence.sh). RTL_GOLDEN names the commit,
# release 1.3's by default; RTL_CANDIDATE another folder to check.
RTL_GOLDEN     ?= 7f8f3ea
RTL_CANDIDATE  ?= rtl
RTL_EQ_DIR     ?= $(BUILD_DIR)/rtl_equivalence

.PHONY: rtl-equivalence

rtl-equivalence:
	rm -rf $(RTL_EQ_DIR)/golden_tree
	mkdir -p $(RTL_EQ_DIR)/golden_tree
	git archive $(RTL_GOLDEN) rtl | tar -x -C $(RTL_EQ_DIR)/golden_tree
	EQ_WALL_S=$(EQ_WALL_S) tools/rtl_equivalence.sh $(RTL_EQ_DIR) $(RTL_EQ_DIR)/golden_tree/rtl $(RTL_CANDIDATE)
