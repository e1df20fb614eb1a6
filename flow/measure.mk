# ------------------------------------------------------------------------------
# measure.mk - power and placement measurements of the layout
# ------------------------------------------------------------------------------

.PHONY: measure-power measure-gates measure-reference-gates measure-placement picture-units

# These targets read the layouts and the sign-off run as they stand and name
# no file prerequisites, so that FLOW_DIR and SIGNOFF_OUT can point at a kept
# build without starting a stage of the flow. A missing file fails the script.
MEASURE_DIR   ?= $(FLOW_DIR)
POWER_CSV     ?= $(MEASURE_DIR)/power_classes.csv
UNIT_LIMIT    ?= 400
UNITS_DEF     ?= $(PLACED_DEF)
UNITS_PICTURE ?= $(MEASURE_DIR)/pictures/placed_units.png

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The run's power per instance on the layout that it timed, which must be
# FINAL_DEF as the run recorded it.
measure-power:
	@mkdir -p $(dir $(POWER_CSV))
	python3 scripts/power_classes.py --power $(SIGNOFF_OUT)/power/instances.tsv --def $(FINAL_DEF) \
	    --report $(SIGNOFF_OUT)/report.json --csv $(POWER_CSV)

measure-gates:
	python3 scripts/gate_duty.py --def $(FINAL_DEF) --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	    --power $(SIGNOFF_OUT)/power/instances.tsv

# The reference output gates in an RTL simulation of the workload, with the
# cases of the release in rtl/. Needs no layout.
measure-reference-gates:
	python3 scripts/reference_gate_duty.py --jobs $(THREADS)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

measure-placement:
	python3 scripts/unit_distance.py --limit $(UNIT_LIMIT) $(PLACED_DEF) $(FINAL_DEF)

picture-units:
	$(PYTHON_EXE) scripts/unit_picture.py --def $(UNITS_DEF) --png $(UNITS_PICTURE)
