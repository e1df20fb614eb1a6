# ------------------------------------------------------------------------------
# eco_repair.tcl - repair settings of the routed stages in laypnr
# ------------------------------------------------------------------------------

# laypnr's repair weighs cell area against period and stopped 0.05 ns short
# of the ECO stage's margin on the 1.1 datapath, leaving X1 flops at size 1
# on long nets. A higher price of period lets it size those up.
# flow/route.tcl sources this once it has read the tree's database, and the
# setting is kept in the database for the ECO stage. Placement and the tree
# keep the default price: set from the floorplan on, this one led the placer
# to lay out the registers so that the sys_clk tree took 805 buffers where
# 628 served (run 035).
set_opt_config -area_per_period 20 -effort high
