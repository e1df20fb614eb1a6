# ------------------------------------------------------------------------------
# eco_repair.tcl - repair settings of release 1.1 in laypnr
# ------------------------------------------------------------------------------

# laypnr's repair weighs cell area against period and stopped 0.05 ns short
# of the ECO stage's margin on the 1.1 datapath, leaving X1 flops at size 1
# on long nets. A higher price of period lets it size those up; the setting
# is stored in the database, so the later stages keep it.
set_opt_config -area_per_period 20 -effort high
