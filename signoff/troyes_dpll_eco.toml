# ------------------------------------------------------------------------------
# troyes_dpll_eco.toml - sign-off configuration of release 1.5
# ------------------------------------------------------------------------------

# A name of its own for each release, so that the recorded figures and the
# open items of two releases never share a row.
include  = "signoff/troyes_dpll.limits.toml"
name     = "troyes_dpll_1v5"
design   = "design.json"
patience = 3

[vars]
build  = "build/troyes_dpll_eco"
layout = "$build/6_final"

[files]
synth = "$build/synth/troyes_dpll.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Start of the ECO
# ------------------------------------------------------------------------------

# The released floorplan of 1.0, built by make start-floorplan from that
# release's commit. Macro places are not kept here, since the placement key
# holds every cell of the start, and the start's unplaced 1.0 cells move.
[frozen]
start  = "build/releases/1v0/build/troyes_dpll/1_floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "releases 1.1 to 1.5 keep the chip's view of release 1.0: its ports, pin shapes and order, die and core"

# ------------------------------------------------------------------------------
# Bench runs beyond the twelve of design.json
# ------------------------------------------------------------------------------

# slow_drift holds a reference with an edge every 40 frames at the largest
# Q2 and a drifting reference through a holdover. slow_drift_noise tracks a
# drifting reference with phase noise through covariance steps, and
# gains_pair writes A around the channel's own slot, in LOCK and in HOLD.
# The repair runs check the sign of the word, the averager after AVG_LOG is
# lowered, enables at the first cycle of a slot, a ratio written after an
# enable, wide pairs near window cycle 250 and a pair that meets cfg_rst_n;
# the testbench judges them by checks of its own besides the expected data.
# fw_capture reads the CHAN_FW pair of every channel with bits 47:32 set.
# switch_upper tracks secondaries among inputs 8 to 15.
[[extra_bench]]
top      = "troyes_dpll_tb"
files    = ["tb/troyes_dpll_tb.sv"]
plusargs = ["+test=slow_drift +cases=tests/cases/release_1v5/",
            "+test=slow_drift_noise +cases=tests/cases/release_1v5/",
            "+test=gains_pair +cases=tests/cases/release_1v5/",
            "+test=repair_sign +cases=tests/cases/release_1v5/",
            "+test=repair_average +cases=tests/cases/release_1v5/",
            "+test=repair_enable +cases=tests/cases/release_1v5/",
            "+test=repair_pairs +cases=tests/cases/release_1v5/",
            "+test=fw_capture +cases=tests/cases/release_1v5/",
            "+test=switch_upper +cases=tests/cases/release_1v5/"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# Over 10,000 cells the kit's extra rules run on one core for over an hour on
# this die; they are left out as at a release.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/troyes_dpll_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/troyes_dpll_scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The kit's own timing views are named, since the flow platform's copies of
# the 256x64 and 256x48 views state the output load limit in farads inside a
# picofarad file, which no driver can meet.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# The fine code is valid from 2.0 ns before its reference edge to the edge:
# an input delay of 0.0 ns to the 6.4 ns reference period less 2.0 ns.
[[timing.port]]
name     = ["ref_fine*"]
modes    = ["func"]
input_ns = [0.0, 4.4]

# Scan ports are timed in func too, where scan_en holds them off the flops.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 3.75]

# Shift at 25 MHz: every port has a quarter of the scan_clk period.
[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "port reset, synchronized on assertion and release in sys_clk and in each reference domain"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "port reset, synchronized in cfg_clk and in sys_clk for the divider hold"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.ref_enable_sys"]
modes  = ["func"]
reason = "an input's enable is its reference domain's asynchronous reset, released by that domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["g_ref[*].u_ref.edge_toggle"]
to     = ["g_ref[*].u_ref.u_sample_fall.first_stage", "g_ref[*].u_ref.u_sample_rise.first_stage"]
gated_by = ["u_clock_reset.ref_enable_sys"]
reason = "divided edge toggle, sampled on both sys_clk edges half a cycle apart, each sample with its own second stage; the stages clear while the input is disabled"

[[crossing]]
scheme = "qualified"
from   = ["g_ref[*].u_ref.fine_held", "g_ref[*].u_ref.count_held"]
reason = "fine code and edge count held for one divided period and read only after the synchronized toggle"

[[crossing]]
scheme = "static"
from   = ["g_ref[*].u_ref.ratio_last"]
reason = "divide ratio held in sys_clk, loaded only while its input is disabled, when the reference domain is held in reset; static from the enable until the next disable"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI addresses are word aligned and bits 1:0 are ignored, as the interface states"
