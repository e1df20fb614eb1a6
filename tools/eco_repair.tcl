# ------------------------------------------------------------------------------
# eco_repair.tcl - repair settings of release 1.1 in laypnr
# ------------------------------------------------------------------------------

# laypnr's repair weighs cell area against period and stopped 0.05 ns short
# of the ECO stage's margin on the 1.1 datapath, leaving X1 flops at size 1
# on long nets. A higher price of period lets it size those up; the setting
# is stored in the database, so the later stages keep it.
set_opt_config -area_per_period 20 -effort high

# laypnr's hold repair also pads ends that already meet the margin. In scan
# shift, round one of the ECO found two ends under 0.05 ns and added 269
# cells on 172 ends that met it by up to 0.12 ns (run 048). Shift hold
# repair mends the misses alone.
set shift_hold_options {-hold_missed_only}
