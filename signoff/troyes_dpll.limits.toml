# ------------------------------------------------------------------------------
# troyes_dpll.limits.toml - sign-off limits of the Troyes-DPLL block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000                      # planned cells; size allows 1.5 times this

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name      = ["sys_clk"]
modes     = ["func"]
period_ns = 7.518                  # 133 MHz

[[timing.clock]]
name      = ["cfg_clk*"]
modes     = ["func"]
period_ns = 15.037                 # 66.5 MHz, sys_clk divided by two

[[timing.clock]]
name      = ["ref_clk*"]
modes     = ["func"]
period_ns = 6.4                    # 156.25 MHz, the fastest reference

[[timing.clock]]
name      = ["scan_clk"]
modes     = ["scan_shift"]
period_ns = 40.0                   # 25 MHz shift

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name      = ["synth_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 2.6]

[[timing.port]]
name      = ["alarm"]
modes     = ["func"]
output_ns = [0.0, 3.8]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_channels"
min    = 4
max    = 10

[[goal]]
figure = "update_slack_cycles"     # every channel updates once per 96 x channels + 256 cycles
value  = "96 * bench_channels + 256 - bench_update_cycles"
min    = 0

[[goal]]
figure = "die_area_um2"            # 1.6:1 outline at 52% utilization, fixed at RTL freeze
max    = 3470000
