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

<img src="doc/images/routed.png" alt="Routed layout of release 1.1, clock wires drawn" width="480">

**Release 1.1 is signed off.** `make signoff` from a clean checkout of commit
07bf3e4, with an empty build folder and an empty HOME, gave `SIGNOFF PASS`
(29 checks passed; lock, rebuilt, levels, faults and record not applicable)
and every project script passed (run 031). The release run on the same
layout (`make release`) gave `SIGNOFF PASS` with 30 checks, the record among
them (run 032). The table of targets gives the figures of run 031.

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 8f42520 | 026, 027 | `SIGNOFF PASS` (29 checks), release run `SIGNOFF PASS` (30) | first release |
| 1.1 | 07bf3e4 | 031, 032 | `SIGNOFF PASS` (29 checks), release run `SIGNOFF PASS` (30) | holdover estimator (covariance arithmetic, meaning of p and of the phase alarm, lock-time terms), one-hot operand selects, 780 spare cells; same outline, pins, macros, grid and skew schedule |

| target | limit | measured (run 031, commit 07bf3e4) |
|---|---|---|
| sys_clk setup, func, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.5 ns | +0.118 ns, TNS 0 (typical +0.635, fast +0.872) |
| hold, func, slow, typical and fast | >= 0 | +0.365, +0.205, +0.122 ns |
| setup and hold, scan_shift | >= 0 | setup +8.491 ns; hold +0.370, +0.209, +0.122 ns |
| flow timing against sign-off | worst 20 setup and hold endpoints within 30 ps | within 20 ps at every mode and corner |
| update interval at 8 channels | 96 x 8 + 256 = 1,024 cycles | 1,024 cycles (bench `workload`) |
| synthesized cells | planned 30,000, corrected to 55,000; ceiling 60,000 | 52,455 (48,653 without buffers and ties) |
| utilization | 52% at the floorplan | 51.5% at the floorplan (scan netlist), 58.1% routed |
| outline | 1.6:1, at most 3,470,000 um2 | 2330.40 x 1456.98 um, 3,395,346 um2, that of release 1.0 |
| north-east keep-out | W/4 x H/3, empty | empty of cells and grid, and a placement and routing blockage on every layer (floorplan check on the placed layout in CI) |
| sys_clk insertion delay, slow | 2.7 ns | 2.396 ns (mean 2.184 ns) |
| skew among unscheduled registers | 0.6 ns | 0.399 ns slow, 0.254 typical, 0.179 fast |
| scheduled arrivals | within 1.0 ns of nominal, routed within 150 ps of the schedule | -0.78 to -0.99 ns derived at slow; every group within 102 ps of its target at every corner |
| hold buffers | under 8% of standard-cell area | 786 cells, 0.59% |
| spare cells | about 1% of standard-cell area | 60 groups, 780 cells, 10,233 um2, 1.01% |
| signal layers | Metal1 to Metal5 | 0 router violations, 0 antenna faults |
| slew, capacitance, fanout | Liberty's and the SDC's | met |
| static IR drop | 3% per rail | 0.046% at 56.2 mW, ideal supplies on every TopMetal1 pin |
| DRC, LVS | clean | 0 DRC markers (extra rules and density left out), LVS 12 of 12 |
| equivalence, netlists against RTL | proved | sign-off `equiv` and `rtl`; the equivalence checker in CI on the placement |
| testbench, coverage, mutants | 12 runs, 90% lines and branches, 85% of 30 and 70% of 20 mutants | 12 runs pass; 99.1% lines, 98.1% branches; 29 of 30 and 18 of 20 mutants, the three survivors proved equivalent (run 033) |
| scan shift and four-state reset simulation | every chain, no unknown control output | 8 chains, 8,132 flops, 0 wrong bits; no unknown after reset |

## Release 1.1

Release 1.1 changes the holdover estimator. Its reasons came from the
project's own reports: in 1.0 the covariance lost its sign within about ten
tracking updates (the 24-bit operands of every covariance product were
``P >>> 24``), the terms computed while a channel was locked never reached
an output, and the phase alarm integrated the estimated frequency, so a
reference lost at a constant offset raised it with a correct holdover word.
The 1.1 cases in `tests/cases/release_1v1/` fail on the 1.0 RTL (holdover,
saturation, rates and reset_cfg) and pass on 1.1; the model's tests keep
the 1.0 faults as strict expected failures. The specification is section
5.4 to 5.6 of doc/plan.rst, with a floating-point reference and the bound
within which the fixed-point estimator follows it.

### Release note

For an integrator, nothing changes at the ports: the pins, their edges and
places, the clocks, the budgets and the views' pin sets are those of 1.0
(the frozen check compares ports, pins, pin order and outline with the 1.0
floorplan). The register map keeps every address and field. What changes is
the meaning of some gains words and of the channel's phase alarm
(doc/interface.rst, gains memory):

* The phase alarm of a channel in HOLD now bounds the time error of its
  output against the lost reference, counted from the last LOCK update,
  plus one standard deviation of that estimate: it is set while
  `|p| >>> 16` plus `sqrt(P00)` exceeds PLIM. From the estimator, p no
  longer grows with the frequency offset itself; from the averager it
  grows by the averager's difference from the estimated frequency.
* A (word 8) converts the frequency difference into p per HOLD update, A2
  (word 9) must be A^2 / 2^16 (it can hold that value only for |A| up to
  741,455), and Q0 (word 10) is the process noise of P00 in units of
  var(p) / 2^32. Q1, Q2 and R keep their meaning.
* INIT writes P00 as 0 and P11 and P22 as 2^32 (1.0: 2^40 for all three),
  and the estimator words p, P00, P01 and P02 read 0 outside HOLD.
* Holdover words from the estimator follow the corrected estimator, so they
  differ from 1.0's after any tracking, and an offset of several ppm is
  learned in a few tracking updates where 1.0's 24-bit innovation took
  thousands.

### Layout

The 1.1 layout is built in `build/troyes_dpll_eco/` from the floorplan of
release 1.0, which release 1.1 kept. That floorplan is built by release
1.0's own make in its tree (`make start-floorplan`, in
`build/releases/1v0/build/troyes_dpll/`). Outline, core, rows, pins,
macros and blockages are read from its `1_floorplan.def`, and the scan
swap, the power grid, placement, clock tree with the same skew schedule, routing and the ECO
stage run the scripts of 1.0; the ECO stage runs twice, the second time on
the first round's extracted wires, and the repair prices period higher
against area (run 030, tools/README.rst). After placement about 1% of the
standard-cell area is added as spare cells for later metal-only fixes
(section "Spare cells" below). Its sign-off configuration is
`signoff/troyes_dpll_eco.toml`, under the name `troyes_dpll_1v1`, with the
same limits and a frozen table that holds ports, pins, pin order and
outline to the 1.0 floorplan. The frozen table cannot hold the macros'
places, because its placement key covers every cell of the start, and the
1.0 floorplan also lists the unplaced cells of the 1.0 netlist. The
floorplan stage takes every macro with its place from the 1.0 floorplan and
stops if one is not fixed there.

The make targets are given in the following table.

| target | runs |
|---|---|
| `make test` | the model's checks, the mutant proofs and sign-off's lock, design, bench, mutant and coverage checks on `rtl/` |
| `make place`, `make cts`, `make route`, `make eco`, `make gds`, `make views` | a stage of the current release, after the 1.0 floorplan that it starts from |
| `make check-floorplan`, `make equivalence`, `make early` | the floorplan check, the equivalence check of the placed netlist against `rtl/` and the early sign-off on the placed layout |
| `make signoff` | every stage, `signoff run` on `signoff/troyes_dpll_eco.toml` (recorded), the project's measurements, scan and reset simulations |
| `make release` | the release bars on that layout |
| `make eco-netlist-diff`, `make eco-layout-diff` | the netlist and the placed layout (`LAYOUT_STAGE=6_final`: the final one) against those of the previous release, 1.1 unless `PREVIOUS` names another, taken from its rebuilt tree and written to `build/troyes_dpll_eco/` |
| `make release-tree RELEASE=1.0` | the tree of a release's commit in `build/releases/1v0/` |
| `make release-rebuild RELEASE=1.0` | that tree's own `make signoff` |
| `make start-floorplan` | the 1.0 floorplan and grid in the 1.0 tree |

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
and area to `build/troyes_dpll_eco/3_spares.txt`. Run 031 placed 60 groups
(780 cells) at a pitch of 166.56 x 166.32 um, 10,233 um2 or 1.01% of the
standard-cell area.

The integration notes say how a metal-only fix would use them.

## Release 1.0

Release 1.0 is commit 8f42520. `make signoff` from a clean checkout of that
commit gave `SIGNOFF PASS` (29 checks) and recorded its figures in
`runs/signoff.csv` (run 026); the release run on the same layout gave
`SIGNOFF PASS` (30 checks) with nothing open (run 027). It is rebuilt and
signed off from that commit with `make release-rebuild RELEASE=1.0`. Its
estimator faults, above, are listed in `signoff/pending`
(`release_1v0_estimator`).

## Status

Closed: the specification, the reference model with a floating-point
reference of the estimator, the RTL of both releases, the self-checking
testbench, the constraints of both modes, synthesis with clock gating,
floorplan and power grid, scan with eight chains, placement, spare cells,
the clock tree with its skew schedule (doc/schedule.rst), routing, the ECO
stage on extracted wires, GDS, the hand-off views and the integration notes
(doc/integration.rst).

Open:

* The review of the 1.1 estimator (doc/design_review.rst, section 4) found
  faults that the 1.1 RTL does not fix. A slow reference (with Q1 = Q2 =
  2^16, slower than about one edge in 1,900 updates) lets P11 reach the
  block hold between edges while the reference is tracked, and the drift
  estimate then diverges (R1, serious); the specification states the
  condition that avoids it. A holdover after prediction-only updates starts
  from p = 0 (R2), g is floored so an averager holdover can drift p by one
  unit per update (R4), and the floating-point bound does not hold with
  Q1 = Q2 = 0 (R3).
* Global routing of release 1.1 ends 2,128 tracks over the adjusted
  capacity, almost all over the datapath (1,670 in release 1.0), although
  detailed routing then closes with no violation (run 031). It stands in
  `signoff/pending` under a project key, which the sign-off command does
  not judge.
* The hand-off timing models read the AXI ports 0.09 to 0.22 ns worse than
  sign-off, because a model cannot carry the clock reconvergence credit
  between `cfg_clk_o` and the AXI registers (view check of run 026, release
  1.0; the view check was not run again for 1.1).
* The IR-drop figure assumes ideal supplies at the block's TopMetal1 pins,
  so the chip's own drop must be budgeted on top of it.

## Building and testing

The test command is

    make test

which runs the slot-table check of the reference model, the model's tests
and the sign-off command's lock, design, bench, mutant and coverage checks.
It checks the RTL in `rtl/`. CI (`.ci/run`) runs it and then the flow
through placement, the floorplan check, the equivalence check of the placed
netlist against the RTL and the early sign-off on the placed layout. Every
step runs even after a failed one. The flow needs the commit of release 1.0
in the clone's history, since it starts from that release's floorplan, and
CI says so and fails when the commit is missing.

`make place` builds the placed database, `make eco` the routed one after
its ECO stage, and `make gds views` the GDS and the hand-off views (LEF,
Liberty and SPEF for each corner, netlist, SDC of each mode). A stage is
redone only when the content of its inputs changes. `make signoff`
rebuilds every stage, and the 1.0 floorplan and grid that it starts from,
and runs the sign-off command (recorded) and the project's own scripts:
flow timing against sign-off's, routed arrivals against the schedule,
insertion delay and skew, utilization and hold-buffer area, the scan shift
simulation through every chain and the four-state reset simulation. Every
step after the stages runs even after a failed one, and `make -n signoff`
only prints them. `make release` applies the release bars to that layout.

`rtl/` holds the RTL of the release being made, which is release 1.1 until
the next one changes it. An earlier release is rebuilt from its commit in
the release table above, which the Makefile holds too. `make release-tree
RELEASE=1.0` writes the tree of commit 8f42520 into `build/releases/1v0/`
(release 1.1 into `build/releases/1v1/`), and `make release-rebuild
RELEASE=1.0` runs that tree's own `make signoff` there, with its build
folder inside the tree. A tree that exists is not written again, and it
must still hold its commit's files. The commit must be in the clone's
history, and a shallow clone fetches the rest of the history from its
remote.

The project needs the installed `signoff` command, which is its sign-off:
only its `SIGNOFF PASS` signs the design off. It also needs the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python
3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), skew schedule (`schedule.rst`), integration notes (`integration.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog of the release being made, one module per file; top `troyes_dpll` |
| `model/` | Python reference model, case generator and slot-table check |
| `tb/`, `tests/` | testbench, model tests and generated cases |
| `constraints/` | SDC of the `func` and `scan_shift` modes, and the skew schedule |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, extraction, views and picture scripts |
| `tools/` | the tool commands, synthesis script and equivalence job |
| `scripts/` | the project's own checks and measurements, and the script that writes a release's tree |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, recorded sign-off figures and a record of each run that decided something |
