# Troyes-DPLL

Troyes-DPLL is the time-shared digital PLL and holdover engine of a network
synchronizer. Sixteen reference inputs are divided, timestamped against a
48-bit time counter and qualified by a frequency monitor; eight DPLL channels
each lock to one of them, and one shared datapath with two pipelined 24x24
multipliers runs every channel's PI loop filter, frequency-history averager
and three-state holdover estimator in turn. Each update sends a 48-bit
fractional frequency word to the output synthesizer. Configuration comes over
AXI4-Lite. The block is one hardened level in IHP SG13G2 with eight
single-port SRAMs, taken from SystemVerilog to layout at 133 MHz with full
scan, inferred clock gates and a written clock-skew schedule.

<img src="doc/images/routed.png" alt="Routed layout, clock wires drawn" width="480">

**Release 1.0 is signed off.** `make signoff` from a clean checkout of commit
8f42520, with an empty build folder, gave `SIGNOFF PASS` (29
checks passed; frozen, rebuilt, levels, faults and record not applicable)
and every project script passed (run 026). The table gives the targets
against that run's figures.

| target | limit | measured (run 026, commit 8f42520) |
|---|---|---|
| sys_clk setup, func, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.5 ns | +0.069 ns, TNS 0 (typical +0.660, fast +0.901) |
| hold, func, slow, typical and fast | >= 0 | +0.334, +0.173, +0.075 ns |
| setup and hold, scan_shift | >= 0 | setup +8.654 ns; hold +0.351, +0.201, +0.120 ns |
| flow timing against sign-off | worst 20 setup and hold endpoints within 30 ps | within 10 ps at every mode and corner |
| update interval at 8 channels | 96 x 8 + 256 = 1,024 cycles | 1,024 cycles (bench `workload`) |
| synthesized cells | planned 30,000, corrected to 55,000; ceiling 60,000 | 54,756 (50,434 without buffers and ties) |
| clock gating | register banks that share an enable | 357 gates on 3,164 of 8,046 flops; workload 50.5 mW (clock 24.8 mW), against 74.1 (34.8) ungated in run 016 |
| utilization | 52% at the floorplan | 52.8% placed, 57.5% routed |
| outline | 1.6:1, at most 3,470,000 um2 | 2330.40 x 1456.98 um, 3,395,346 um2 |
| north-east keep-out | W/4 x H/3, empty | empty of cells, wires and grid (floorplan check) |
| sys_clk insertion delay, slow | 2.7 ns | 2.231 ns (mean 2.035 ns) |
| skew among unscheduled registers | 0.6 ns | 0.368 ns slow, 0.308 typical, 0.254 fast |
| scheduled arrivals | within 1.0 ns of nominal, routed within 150 ps of the schedule | -0.78 to -0.91 ns at slow; every group within 66 ps of its target at every corner |
| hold buffers | under 8% of standard-cell area | 812 cells, 0.60% |
| signal layers | Metal1 to Metal5 | 0 router violations, 0 antenna faults |
| slew, capacitance, fanout | Liberty's and the SDC's | met; clock pin slew 50 ps at typical |
| static IR drop | 3% per rail | 0.061% at 50.5 mW, ideal supplies on every TopMetal1 pin |
| DRC, LVS | clean | 0 DRC markers (extra rules left out), LVS 12 of 12 |
| equivalence, netlists against RTL | proved | sign-off `equiv` and `rtl`; the equivalence checker in CI on the placement |
| testbench, coverage, mutants | 12 runs, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 runs pass in 9.8 s; 99.1% lines, 98.3% branches; 30 of 30 and 19 of 20 mutants |
| scan shift and four-state reset simulation | every chain, no unknown control output | 8 chains, 8,046 flops, 0 wrong bits; no unknown after reset |

## Release 1.0

Release 1.0 is commit 8f42520. `make signoff` from a clean
checkout of that commit gave `SIGNOFF PASS` (29 checks) and recorded its
figures in `runs/signoff.csv` (run 026). The release run on the same layout
(`make release`, that is `signoff run --release`) gave `SIGNOFF PASS` (30
checks, the record among them) with nothing open in `signoff/pending` (run
027). The items below are open, none of them a sign-off check.

## Release 1.1

Release 1.1 changes the holdover estimator. The frozen RTL
in `rtl/` and the scripts of release 1.0 stay as they are, so that `make`
still rebuilds the 1.0 layout. The change is `eco/rtl.patch`, which `make
eco-sources` applies to a copy of `rtl/` in `build/eco/src/` (every
`eco/*.patch` in name order, failing on a hunk that does not apply
exactly). The design description of 1.1 is `eco/design.json`: the patched
RTL, the unchanged testbench and the twelve bench runs on the run data of
`tests/cases/release_1v1/`. Its paths count from the project root, as
sign-off reads them.

The 1.1 layout is built in `build/troyes_dpll_eco/` from the floorplan of
release 1.0: outline, core, rows, pins, macros and blockages are read from
`build/troyes_dpll/1_floorplan.def`, and the scan swap, the power grid,
placement, clock tree with the same skew schedule, routing and the ECO
stage run the scripts of 1.0. After placement about 1% of the
standard-cell area is added as spare cells for later metal-only fixes
(section "Spare cells" below). Its sign-off configuration is
`signoff/troyes_dpll_eco.toml`, under the name `troyes_dpll_1v1`, with the
same limits and a frozen table that holds ports, pins, pin order and
outline to the 1.0 floorplan.

Release 1.1 is not signed off. Its flow ran through the ECO stage and the
final timing reports (run 029), and its bench passes on the 1.1 run data,
but the whole sign-off run has not been made. The final timing of run 029
misses setup at the slow corner by 0.107 ns on accumulator operand
registers (0.176 ns in the same flow without spare cells), and the routed
SRAM clocks of histories 2 and 3 miss their schedule by up to 0.20 ns,
with or without spare cells.

The targets of the two releases are given in the following table.

| target | runs |
|---|---|
| `make test` | the model's checks and sign-off's lock, design, bench, mutant and coverage checks on 1.1 |
| `make eco-STAGE` | a flow target on 1.1, such as `eco-place`, `eco-cts`, `eco-route`, `eco-eco`, `eco-gds`, `eco-views`, `eco-equivalence`, `eco-early`, after the 1.0 floorplan and grid it starts from |
| `make signoff` | every 1.1 stage, `signoff run` on the 1.1 configuration (recorded), the project's measurements, scan and reset simulations |
| `make release` | the release bars on the 1.1 layout |
| `make eco-netlist-diff`, `make eco-layout-diff` | the 1.1 netlist and placed layout against those of 1.0, written to `build/troyes_dpll_eco/` |
| `make place`, `make eco`, ... | the stages of release 1.0, as before |
| `make signoff-1v0`, `make release-1v0`, `make signoff-function-1v0` | sign-off, release bars and function checks of release 1.0 |

### Spare cells

`flow/spares.tcl` places groups of spare cells on a square grid over the
core once placement and the scan stitch are done. A group stands in one
row and holds two `sg13g2_nand2_2`, two `sg13g2_nor2_2`, an
`sg13g2_inv_2`, an `sg13g2_buf_2`, an `sg13g2_mux2_1`, an
`sg13g2_a21oi_1`, an `sg13g2_o21ai_1`, an `sg13g2_dfrbp_1` and three
`sg13g2_tielo` that hold every input low, eight inputs each at most. The
outputs are open. The pitch is the whole number of rows that brings the
groups nearest 1% of the standard-cell area. A grid point is dropped where
its group would come within 5 um of a blockage (the keep-out and the macro
halos) or a macro, within 60 um of a macro's pin face, or within 20 um of
the die edge. The groups are fixed before the placed cells are legalized
around them. The spare gates and ties are dont_touch and the flops are
not, since the tree builder stops on a dont_touch flop. Names run
`spare_LINE_COLUMN_KIND` (`spare_3_7_flop`), so no spare is taken for a
hold buffer (`hold<N>`) or a scan flop. Each run writes the count, pitch
and area to `build/troyes_dpll_eco/3_spares.txt`. Run 029 placed 60 groups
(780 cells) at a pitch of 166.56 x 166.32 um, 10,233 um2 or 1.00% of the
standard-cell area.

## Status

Closed: the specification, the reference model, the RTL at 8 channels
(frozen at commit 18d3bc4), the self-checking testbench, the constraints of
both modes, synthesis with clock gating, floorplan and power grid, scan with
eight chains, placement, the clock tree with its skew schedule
(doc/schedule.rst), routing, the ECO stage on extracted wires, GDS, the
hand-off views and the integration notes (doc/integration.rst).

Open:

* Global routing ends 1,670 tracks over the adjusted capacity, almost all on
  Metal4 over the datapath, although detailed routing then closes with no
  violation (run 026). Layer adjustments taken from the fill that detailed
  routing reached cut the overflow from 40,517 tracks (run 021), while the
  placer's routability mode, a lower placement density and half-density
  bands at the SRAM pin faces did not lower it (runs 022, 023). It stands in
  `signoff/pending` under a project key, which the sign-off command does not
  judge; the file was empty at the release commit.
* The hand-off timing models read the AXI ports 0.09 to 0.22 ns worse than
  sign-off, because a model cannot carry the clock reconvergence credit
  between `cfg_clk_o` and the AXI registers (view check on the views of run
  026, commit 8f42520).
* Of the estimator's terms, those computed while a channel is locked (K0,
  P00 to P02, A2, Q0) never reach an output, since the phase is cleared on
  entering holdover (run 018). The RTL is frozen, so they stay.
* The IR-drop figure assumes ideal supplies at the block's TopMetal1 pins,
  so the chip's own drop must be budgeted on top of it.

## Building and testing

The test command is

    make test

which runs the slot-table check of the reference model, the model's tests
and the sign-off command's lock, design, bench, mutant and coverage checks.
It checks release 1.1 (`make signoff-function-1v0` checks 1.0). CI
(`.ci/run`) runs it and then the 1.1 flow through placement, the floorplan
check, the equivalence check of the placed netlist against the 1.1 RTL and
the early sign-off on the placed layout. Every step runs even after a
failed one.

`make place` builds the placed database of release 1.0, `make eco` the
routed one after its ECO stage, and `make gds views` the GDS and the
hand-off views (LEF, Liberty and SPEF for each corner, netlist, SDC of each
mode); with the prefix `eco-` the same targets build release 1.1. A stage
is redone only when the content of its inputs changes. `make signoff`
rebuilds every stage of release 1.1, and the 1.0 floorplan and grid that it
starts from, and runs the sign-off command (recorded) and the project's own
scripts: flow timing against sign-off's, routed arrivals against the
schedule, insertion delay and skew, utilization and hold-buffer area, the
scan shift simulation through every chain and the four-state reset
simulation. `make release` applies the release bars to that layout. `make
signoff-1v0` and `make release-1v0` do the same for release 1.0.

The project needs the installed `signoff` command, which is its sign-off:
only its `SIGNOFF PASS` signs the design off. It also needs the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python
3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), skew schedule (`schedule.rst`), integration notes (`integration.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog of release 1.0, one module per file; top `troyes_dpll` |
| `eco/` | RTL change of release 1.1 as a patch on `rtl/`, and its design description |
| `model/` | Python reference model, case generator and slot-table check |
| `tb/`, `tests/` | testbench, model tests and generated cases |
| `constraints/` | SDC of the `func` and `scan_shift` modes, and the skew schedule |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, extraction, views and picture scripts |
| `tools/` | the tool commands, synthesis script and equivalence job |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, recorded sign-off figures and a record of each run that decided something |
