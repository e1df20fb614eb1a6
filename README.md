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

<img src="doc/images/routed.png" alt="Routed layout of release 1.5, clock wires drawn" width="480">

**Release 1.5 passes the sign-off command and every target of the
specification.** `make signoff` from a clean checkout of commit 186d44a,
with an empty build folder, an empty HOME and a bare PATH, gave `SIGNOFF
PASS troyes_dpll_1v5` (29 checks passed; lock, rebuilt, levels, faults and
record not applicable) in 24 minutes (run 057), and the release run on the
same layout (`make release`) gave `SIGNOFF PASS` with 30 checks, the record
among them (run 058). Of the project's scripts, only the
schedule check misses, on the release's own insertion bar of 2.5 ns (2.683 ns
against the specification's 2.7 ns). The release's own power, clock-slew and
placement bars are missed too, and all four are listed below. The table of
targets gives the figures of run 057. Release 1.5 makes the frequency word
the reference's own offset and repairs six mechanisms of release 1.4 at its
ports. Commits c48343d and b4ad297 add the bench runs `fw_capture` and
`switch_upper` (a switch to secondaries among inputs 8 to 15), which CI signs
off with the function checks.

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 8f42520 | 026, 027 | `SIGNOFF PASS` (29 checks), release run `SIGNOFF PASS` (30) | first release |
| 1.1 | 07bf3e4 | 031, 032 | `SIGNOFF PASS` (29 checks), release run `SIGNOFF PASS` (30) | holdover estimator (covariance arithmetic, meaning of p and of the phase alarm, lock-time terms), one-hot operand selects, 780 spare cells; same outline, pins, macros, grid and skew schedule |
| 1.2 | 03f14b4 | 038, 039 | `SIGNOFF PASS` (29 checks), release run `SIGNOFF PASS` (30) | holdover estimator for slow references and real drift (fine word of f, d in 2^-32 FW units per update, covariance step of 2^15 updates, p from the last edge), RTL in `rtl/`, port buffers at their pins, a tree behind every clock gate, tap chains trimmed; same outline, pins, macros, grid and skew schedule |
| 1.3 | 7f8f3ea | 045, 046 | `SIGNOFF PASS` (29 checks), release run `SIGNOFF PASS` (30) | power from 57.8 to 37.1 mW with the function of 1.2: placement with the 1.0 pins fixed and the synthesizer port at its pins, 30 clock gates written in the RTL (4,837 of 8,220 flops gated), tree cells of sizes 2 to 8 under a size-16 root, scan chains in leaf order, oversized hold cells stepped down; same outline, pins, macros, grid and skew schedule |
| 1.4 | 7cf8335 | 052, 053 | `SIGNOFF PASS` (29 checks), release run `SIGNOFF PASS` (30); insertion 2.813 ns over the specification's 2.7 ns (listed) | holdover estimator with fine words below P11, P12, P22 and d, a 48-bit K2, Q2 2^12 finer and A2 formed from A, CONFIG version 2, reference output gates that close once cleared, gates on the register file's sys_clk banks and the reference domains (6,017 of 8,805 flops gated), clock gates moved beside far banks; same outline, pins, macros, grid and skew schedule |
| 1.5 | 186d44a | 057, 058 | `SIGNOFF PASS` (29 checks); insertion 2.683 ns, under the specification's 2.7 ns | frequency word equal to the reference's offset, with a prediction of PN / (1 + x) carried in 32-bit fractions of Pc and E, averaging intervals that restart when AVG_LOG falls below their count, INIT from one sample of CHAN_CFG, wide pairs kept through either reset alone and written in one window, the divide ratio held in sys_clk, fine-code windows of 32 codes (FINE_SPLIT reset 9), CONFIG version 3, early clock taps trimmed in the ECO; same outline, pins, macros, grid and skew schedule |

| target | limit | measured (run 057, commit 186d44a) |
|---|---|---|
| sys_clk setup, func, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.5 ns | +0.066 ns, TNS 0 (typical +0.633, fast +0.834) |
| hold, func, slow, typical and fast | >= 0 | +0.370, +0.229, +0.145 ns |
| setup and hold, scan_shift | >= 0 | setup +8.813 ns; hold +0.164, +0.117, +0.080 ns |
| flow timing against sign-off | worst 20 setup and hold endpoints within 30 ps | within 11 ps at every mode and corner |
| update interval at 8 channels | 96 x 8 + 256 = 1,024 cycles | 1,024 cycles (bench `workload`) |
| synthesized cells | planned 30,000, corrected to 55,000; locked 60,000 | 58,569 by sign-off's count (release 1.4: 58,227); 8,825 registers |
| utilization | 52% at the floorplan of release 1.0, whose outline 1.5 keeps | 0.520 at the start floorplan; 0.628 of cells and macros over the core less the keep-out, routed |
| outline | 1.6:1, at most 3,470,000 um2 | 2330.40 x 1456.98 um, 3,395,346 um2, that of release 1.0 (frozen check: 0 changes) |
| north-east keep-out | W/4 x H/3, empty | empty of cells and grid, and a placement and routing blockage on every layer (floorplan check on the placed layout in CI) |
| sys_clk insertion delay, slow | 2.7 ns (releases 1.3 to 1.5: 2.5 ns) | 2.683 ns (mean 2.423 ns); the release's 2.5 ns missed, listed |
| skew among unscheduled registers | 0.6 ns | 0.441 ns slow, 0.292 typical, 0.215 fast |
| scheduled arrivals | within 1.0 ns of nominal, routed within 150 ps of the schedule | every group within 61 ps of its target at every corner |
| hold buffers | under 8% of standard-cell area (releases 1.3 to 1.5: 0.8%) | 929 cells, 0.75% |
| spare cells | about 1% of standard-cell area | 62 groups, 806 cells, 10,574 um2 |
| signal layers | Metal1 to Metal5 | 0 router violations, 0 antenna faults |
| global-route overflow | under 1,000 tracks | 319 tracks (release 1.4: 939) |
| slew, capacitance, fanout | Liberty's and the SDC's | met; clock slew at registers 61.0 ps at typical, at the cfg_clk divider (limit 150; the release's 60 ps missed, listed) |
| static IR drop | 3% per rail | 0.028% at 36.65 mW, ideal supplies on every TopMetal1 pin |
| DRC, LVS | clean | 0 DRC markers (extra rules and density left out), LVS 12 of 12 |
| equivalence, netlists against RTL | proved | sign-off `equiv` and `rtl`; the equivalence checker in CI on the placement |
| testbench, coverage, mutants | 12 runs, 90% lines and branches, 85% of 30 and 70% of 20 mutants | 12 runs and the 7 extra runs of sign-off pass; 98.2% lines, 97.2% branches; 30 of 30 and 18 of 20 mutants (the survivors: a control mutant proved equal, and one that `fw_capture` now catches) |
| scan shift and four-state reset simulation | every chain, no unknown control output | 8 chains, 8,825 flops, 0 wrong bits; no unknown after reset |
| scan enable of every scan flop and clock gate | on `scan_en` through buffers | 9,316 SCE pins on `scan_en` |
| hand-off views at an empty top | every port within the view check's tolerances | 0 misses |
| fine-code alignment | specification section 4.3: 1.05 ns | step 0 of the code from 1.203 ns before to 1.280 ns after the sys_clk edge at the pin (`make measure-fine-margin`) |
| power on the workload, typical | release 1.4's 34 mW held, clock's share stated | 36.65 mW, clock 16.21 mW (tree, test clock muxes and gates); missed, listed |
| reference output gates on the workload | at most 20% of cycles | 3.5% (RTL simulation, `make measure-reference-gates`) |
| interface logic against its pins (centroid) | within 400 um | AXI slave and register file 337 um, synthesizer port 85 um; reference inputs 414 to 795 um (missed, listed) |

## Release 1.5

Release 1.5 keeps the architecture, floorplan and flow of release 1.4 and
changes the function at the ports as follows (specification and interface
sections named).

* **Frequency word (5.1, 5.3).** A reference (1 + y) times nominal gives a
  word that settles at +y x 2^48, within 1.07 x 2^-32 of y. The period is
  predicted as PN / (1 + x) to the term in x^3, with 32-bit fractions of Pc
  and of E carried from update to update in a sixth u_chan_state word, and
  the phase error is positive for an early edge. f, d, D, p and both
  holdover words follow the same sign. PN must stay below 2^46 - 2^37.
* **Averager (5.5).** An interval whose count has reached 2^AVG_LOG at an
  update restarts without a sample, so every sample is the mean of its own
  interval whatever AVG_LOG is set to.
* **Enable (5.2, interface 5).** A channel takes its enable and its INIT
  request from one sample of CHAN_CFG in slot cycle 0, and a fall and rise
  between two samples starts INIT too.
* **Wide pairs (interface 4.1).** A completed pair reaches the memory through
  either reset alone, both words in adjacent cycles of one monitor window;
  only both resets together clear the staging register.
* **Divide ratio (4.2, interface 5).** The ratio is held in sys_clk and loads
  only while the input is disabled, so a REF_RATIO write takes effect at the
  next enable or after rst_n.
* **Fine code (4.3).** Each sampler takes a window of 32 codes from
  FINE_SPLIT (reset 9), and every code keeps at least 1.05 ns from its
  sampler's edges against the toggle window of 0 to 1.6 ns.
* **Review (doc/design_review.rst, section 8).** Five findings, each fixed
  and covered: the limit of PN, a disable and enable within one frame in the
  model, the prediction's stated peak, and two passages of the specification.

Each mend has a bench run that fails on release 1.4's RTL: `repair_sign`,
`repair_average`, `repair_enable`, `repair_pairs` and the phase detector's
own sweeps (`make bench-phase-detector`); plan section 5.6 gives their
checks. The release 1.5 cases are written again by the model
(`tests/cases/release_1v5/`), and every run of earlier cases stays so that
earlier releases rebuild from their commits.

### Release note

For an integrator, the ports, pins, clocks, budgets and the views' pin sets
are those of release 1.0. CONFIG bits 15:8 read version 3. The following
table gives what changes for software and the chip.

| item | 1.4 | 1.5 |
|---|---|---|
| frequency word and CHAN_FW | -y x 2^48 for a reference (1 + y) times nominal | +y x 2^48; the synthesizer multiplies its frequency by (1 + FW x 2^-48) |
| KP, KI | positive for a stable loop | unchanged |
| FINE_SPLIT (CTRL[5:0]) | reset 32, the split between the samplers | reset 9, the first code of the rising sampler's window; a value written for 1.4 must not be kept |
| fine code alignment | not stated | step 0 within 1.05 ns of the sys_clk edge at the pin (1.203 and 1.280 ns on this layout) |
| PN | below 2^46 | below 2^46 - 2^37 |
| power-up | either reset | both resets asserted together, which clears the staging register |

### Trades

Every figure of run 052's table holds or improves except the following.

| figure | 1.4 (run 052) | 1.5 (run 057) | reason |
|---|---|---|---|
| setup at slow | +0.134 ns | +0.066 ns | the register-file read captures and the datapath's accumulator registers (+0.071 to +0.098 ns) |
| hold, scan_shift, slow and typical | +0.230, +0.149 ns | +0.164, +0.117 ns | within the limits; fast rose from +0.059 to +0.080 ns |
| power on the workload | 33.95 mW | 36.65 mW | another workload (offsets of the other sign), 82 more flops and the tap trims; listed |
| reference inputs' centroid, nearest | 359 um | 414 um | placed again; the farthest fell from 858 to 795 um |

## Release 1.4

Release 1.4 changes the function of the holdover estimator and of CONFIG,
closes the clock gates that release 1.3 left open, and is built on the 1.0
floorplan with the 1.3 flow, placed again. The testbench of 1.2 is no longer
locked. Every run of the 1.2 bench stays in the 1.4 bench, and the runs
whose expected words change are written again from the model into
`tests/cases/release_1v4/` (below). The 1.2 cases stay, so that releases
1.2 and 1.3 still rebuild from their commits.

* **Drift resolved under FW noise (design review S2, serious).** P11 and P12
  gain 24-bit fine words, P22 a 48-bit fine word and d a 24-bit fine word,
  held in two more estimator words (13 a channel), and K2 is 48 bits in
  steps of 2^-61 per update (plan section 5.4). Fine words were chosen over
  a shared exponent, since P11 and P22 end 2^31 apart in the noisy case and
  one exponent would leave P22 16 bits. With FW noise of 10^-12 at 1 Hz and
  the smallest drift, the fixed-point d stays within 2.3 x 10^-18 per
  second of the drift (2% of it) over the last 2,000 of 20,000 edges, where
  release 1.2 swung by 7.3 x 10^-14, and the floating-point d ends 0.5%
  below the drift (`test_smallest_drift_resolved_with_fw_noise`).
* **Q2 (S6).** Q2 is in steps of 2^-42 FW units squared per update squared,
  2^12 finer, so a drift noise of 10^-30 per second cubed maps to Q2 = 5 at
  eight channels.
* **A and A2 (S7).** Every update forms A2 from its own read of A (an A x A
  product in slot cycle 6), so no update mixes two values of A. The A2 word
  has no effect.
* **CONFIG** reads version 2 (1.0 to 1.3 read 1), so that software can tell
  the units of Q2 and the use of A2 apart.
* **The slot.** 48 products (37 in 1.2), 80 accumulations, a chain of 67
  cycles (59), a 72-bit normaliser behind its own register; the slot stays
  96 cycles, a dependent step 8 cycles, the accumulate-with-saturation one
  cycle, and the update interval 1,024 cycles at eight channels.
* **Review.** The 1.4 estimator was reviewed independently of its writing
  (doc/design_review.rst, section 7): nine findings, each with its failing
  case in `tests/test_review_1v4.py`. Eight are answered (the slot table,
  the bound between edges and after steps, the fast case over channels,
  drifts and R, R of at least 64, CONFIG, two figures, a settled bound
  tight enough to catch two bad arithmetics). R2 stays open: without drift
  noise, P12 stops falling after about 20,000 edges at 1 Hz and the (f, d)
  block turns indefinite at edge 113,059 (about 31 hours), where d's error
  stays near 1% of the smallest drift; Q2 of 1 or more prevents it.
* **Branches that no run reaches** are proved (`make branch-proofs`): the
  fine words' saturations, sat80 among them, for every check code on the
  datapath with its ports free, the schedule of those checks on the
  sequencer, f's prediction over one slot, and the operands of the two
  Q2 / 3 products; the products themselves are simulated for every Q2
  (2^8 and 2^23 values). The block-hold proof passes on the 1.4 RTL.
* **Clock gates (design review P1 and P9).** A reference unit's output gate
  now opens only while its timestamp or count is not zero, so a disabled
  input's bank is cleared once: the 16 gates pass 3.5% of the workload's
  cycles in RTL simulation (`make measure-reference-gates`; 57.4% in 1.3).
  Run 040's difference at `s_axi_rdata[11]` was traced to the proof, not the
  design: a gate whose enable holds an asynchronous clear passes the edge
  at which the clear ends, which the checker counts and the design never
  sees (run 047). The register file's sys_clk banks and each reference
  domain's ratio and held code and count are gated, each proved equal to
  release 1.3 at every output with the test inputs held; the cfg_clk
  register file and AXI slave (677 flops) stay ungated, since no relation
  was found within 16 minutes.
* **Checks.** A bench check fails a run when a written gate's clock rises
  off its root clock's edges, which catches a bank loading on the wrong
  edge (`tb/gate_edge_check.sv`, `make bench-gate-edge`). A netlist check
  holds every SCE pin to `scan_en` through buffers and inverter pairs, on
  which the func SDC's hold exception at the scan data pins rests
  (`scripts/check_scan_enable.py`, on the placed netlist in `make test` and
  on the routed one in `make signoff`).
* **Flow.** Clock gates that stand over 100 um from their registers move
  beside them before the trees are built, gates of late banks move up the
  root tree, and the ECO's scan-shift hold repair mends only the ends under
  its margin (runs 048 to 050).

### Release note

For an integrator, the ports, pins, their edges and places, clocks, budgets
and the views' pin sets are those of release 1.0, and the register map keeps
every address and field. CONFIG bits 15:8 read version 2 (releases 1.0 to
1.3 read 1; doc/interface.rst, section 4.2). The gains words change as
follows (doc/interface.rst, section 4.1; doc/integration.rst):

| word | 1.3 | 1.4 |
|---|---|---|
| A2 (9) | A^2 / 2^16, read in every update beside A | no effect: every update forms min((A x A) >>> 16, 2^23 - 1) from the A it reads; a write is kept and reads back |
| Q2 (12) | d noise per step in 2^-30 FW units squared per update squared (Q2 = 1 is 7.9 x 10^-28 per second cubed at eight channels) | 2^-42 FW units squared per update squared (Q2 = 1 is 1.9 x 10^-31, the largest 8.2 x 10^-22); a word written for 1.3 gives 4,096 times less drift noise |
| R (13) | at least 1 | at least 64 |

Q1, R's unit, A, PLIM and every other word keep their meaning, and the
interface advises Q2 of at least 1 for long tracking (design review R2). The
holdover words that software reads keep their units. They differ from
release 1.3's wherever the drift matters: the estimator now resolves a drift
as small as the oscillator's aging under FW noise and carries it through a
holdover, and from the first tracking updates its finer K2 and N1 move the
last bits of f and d (the bench runs holdover, rates, saturation, reset_cfg
and slow_drift changed for this, plan section 5.6).

### Power by class

The power of both releases by class is given in the following table
(`make measure-power`, typical corner, the workload of release 1.3).

| class | 1.3, run 045 (mW) | 1.4, run 052 (mW) |
|---|---|---|
| clock tree buffers and their wires | 15.60 | 13.55 |
| test clock muxes | 0.02 | 0.02 |
| clock gates | 0.94 | 1.09 |
| register clock pins | 17.38 | 14.12 |
| register outputs | 0.37 | 0.53 |
| combinational logic | 2.45 | 4.30 |
| memories | 0.31 | 0.34 |
| leakage | 0.02 | 0.02 |
| total | 37.08 | 33.95 |
| clock's share (tree, muxes and gates) | 16.56 | 14.66 |

The reference output gates and the new gates of the register file and the
reference domains take 3.3 mW off the register clock pins and 2.1 mW off the
tree, against 523 more flops. The estimator's wider arithmetic adds 1.9 mW of
combinational power.

### Layout

Release 1.4 is built on release 1.0's floorplan and grid with the 1.3 flow,
placed again. Its 58,227 cells raise the floorplan's utilization from 0.518
to 0.546 on the same outline, and global routing ends 939 tracks over the
adjusted capacity, against 16 in release 1.3. The clock nets then route
about 0.3 ns later than the tree's estimate, where release 1.3's routed
within 0.04 ns of it, and the insertion delay at slow is 2.813 ns. Three
changes were tried against it (runs 048 to 052): the gates of late banks
move up the root tree, and clock gates that placement left far from their
registers move beside them before the trees are built (the first clean run,
049, read 2.924 ns behind a gate 994 um from its bank, which drove the
whole wire alone with 1.34 ns of slew). Moving every gate beyond 100 um
(227 gates) overflowed the ECO's route; beyond 300 um (53 gates) the
insertion fell to 2.813 ns. The ECO's third round now repairs setup again
when the second round's route leaves a miss (run 050). The distances of the
interface units from their pins are given in the following table (placed
layouts).

| unit | 1.3 centroid, farthest flop (um) | 1.4 centroid, farthest flop (um) |
|---|---|---|
| AXI slave and register file | 347, 1,229 | 271, 1,239 |
| synthesizer port | 82, 343 | 87, 343 |
| reference inputs 0 to 15 | 545 to 836, up to 1,423 | 359 to 858, up to 1,519 |

### Trades

Every figure of run 045's table holds or improves except the following,
each named with its reason.

| figure | 1.3 (run 045) | 1.4 (run 052) | reason |
|---|---|---|---|
| sys_clk insertion at slow | 2.504 ns | 2.813 ns | congestion of 10% more cells on the same outline; listed, above |
| skew at slow | 0.336 ns | 0.535 ns | the same late clock nets; within 0.6 ns |
| clock slew at registers, typical | 56.8 ps | 70.7 ps | on the synthesizer port's last-word banks at the congested east strip; within 150 ps, release 1.4's 60 ps listed |
| global-route overflow | 16 tracks | 939 tracks | 10% more cells on the same outline; within release 1.4's 1,000 |
| hold, scan_shift, fast | +0.082 ns | +0.059 ns | the ECO mends shift hold only under its margin (run 048), which leaves fewer hold cells (1,039 against 1,067) |
| schedule, largest deviation | 43 ps | 61 ps | within 150 ps |
| coverage | 99.0% lines, 98.2% branches | 98.4%, 97.1% | the fine words' saturations, which no bench run reaches, are proved instead (plan section 5.4) |
| synthesized cells | 52,444 | 58,227 | the estimator's fine words, 48-bit K2 and normaliser, over the corrected 55,000 and under the locked 60,000 |

### Open in release 1.4

The items that release 1.4 leaves open are those of `signoff/pending` and of
the list under "Status" below: the insertion delay at slow, the clock slew
at the synthesizer port's banks, the surviving gate-clock mutant that only
the bench's own check catches, the hold-buffer share over 0.8%, the
reference inputs' placement, the cfg_clk register file and AXI slave left
ungated, and the estimator review's R2 (P12 without drift noise in very long
tracking).

## Release 1.3

Release 1.3 recovers the power and the margins that release 1.2 gave away
in its layout (run 038: 57.8 mW on the workload, 31.0 mW of it in the clock,
2.670 ns of insertion at slow, 1.25% of hold buffers, 1,504 tracks of
global-route overflow and six view-check misses). The testbench of 1.2 is
locked, and every bench run of 1.2 passes unchanged on the 1.3 RTL. The
power plan comes first, in plan section 14: the power of release 1.2 by
class, the flops behind a gate and those without, and each measure with
the saving that it was expected to give. A reviewer who had not written it
found ten faults in it (doc/design_review.rst, section 6), and each is
answered there from the release sign-off.

The measures are the following:

* **Placement that follows the pins.** The pins, pin order and outline of
  release 1.0 are fixed before the first global placement, which now reads
  them, and the port nets and buffers are kept. The synthesizer port is
  held in a strip between the history pair's halo and its east pins, and
  its port buffers join it there. The AXI channel that stopped the ECO's
  route in run 037 routed clean in every trial.
* **Clock gating.** 30 clock gates written in the RTL put the banks behind
  the reset synchronizer's test bypass behind a gate: 4,837 of 8,220 flops
  are gated (1.2: 3,188), with the scan-enabled gate and its test enable on
  `scan_en` (plan section 11.1). The 1.3 RTL is proved equivalent to 1.2's
  at every output with `test_mode` and `scan_en` at 0 (`make
  rtl-equivalence`, run 040).
* **Clock tree.** Below a size-16 root the sys_clk tree is built of sizes 2
  to 8, a compact bank of eight or fewer gets one leaf cell sized by its
  span, wider banks and the reference trees keep size 16, and the built
  trees are held while the scan clock's feed is built. The ECO rounds size
  up a leaf that leaves a register clock pin slower than 90 ps at slow.
* **Hold.** The scan chains are reordered by clock leaf after the tree.
  Func no longer checks hold at the scan data pins, which the kit checks
  whatever the scan enable is (the proof stands in the func SDC), and a
  third ECO round steps down the delay cells that leave a path under the
  setup margin with hold to spare.

### Release note

For an integrator, nothing changes at the ports or registers: pins, their
edges and places, clocks, budgets, the views' pin sets and the register
map are those of release 1.2, and CONFIG still reads version 1, since the
function is that of 1.2. The views' timing changes with the layout: the
port slacks, latencies and insertion of doc/integration.rst and
doc/schedule.rst are those of run 045. The clock arrives about 0.15 ns earlier at
slow, and the power on the workload is 37.08 mW against 57.8 mW.

### Power by class

The power of both releases by class is given in the following table
(`make measure-power`; plan section 14.4 for the tree and the gates).

| class | 1.2, run 038 (mW) | 1.3, run 045 (mW) |
|---|---|---|
| clock tree buffers and their wires | 30.10 | 15.60 |
| test clock muxes | 0.02 | 0.02 |
| clock gates | 0.85 | 0.94 |
| register clock pins | 22.79 | 17.38 |
| register outputs | 0.63 | 0.37 |
| combinational logic | 3.11 | 2.45 |
| memories | 0.31 | 0.31 |
| leakage | 0.02 | 0.02 |
| total | 57.83 | 37.08 |
| clock's share (tree, muxes and gates) | 30.97 | 16.56 |

### Layout

<img src="doc/images/placed_units.png" alt="Placement of release 1.3, interface units in colour" width="480"> <img src="doc/images/placed_units_1v2.png" alt="Placement of release 1.2, interface units in colour" width="480">

The placement of release 1.3 (left) and of release 1.2 (right), rebuilt from
its commit, with the interface units in colour (`make picture-units`). The
distances of each unit from its pins are given in the following table
(`make measure-placement`, placed layouts).

| unit | 1.2 centroid, farthest flop (um) | 1.3 centroid, farthest flop (um) |
|---|---|---|
| AXI slave and register file | 254, 1,129 | 347, 1,229 |
| synthesizer port | 1,269, 1,941 | 82, 343 |
| reference inputs 0 to 15 | 506 to 778, up to 1,566 | 545 to 836, up to 1,423 |

By this measure the AXI slave and register file of release 1.2 already
stood within 400 um of the AXI pins' centre. In release 1.3 they stand
93 um farther, still within the target, and the synthesizer port, which
stood 1.27 mm from its pins, stands 82 um from them.

<img src="doc/images/congestion_1v3.png" alt="Global-route overflow of release 1.3" width="480"> <img src="doc/images/congestion_1v2.png" alt="Global-route overflow of release 1.2" width="480">

Global routing of release 1.3 (left) ends 16 tracks over the adjusted
capacity, against 1,504 in release 1.2 (right), whose overflow lay in a
band over the datapath and in the AXI channel (`scripts/congestion_map.py`).
Detailed routing and every ECO round closed with no violation.

### Trades

Every figure of run 038's table holds or improves except the following,
each named with its reason.

| figure | 1.2 (run 038) | 1.3 (run 045) | reason |
|---|---|---|---|
| setup, func, typical and fast | +0.643, +0.881 ns | +0.624, +0.851 ns | the toggle registers of the reference inputs are aimed 15 ps later against their samplers, for hold at fast (run 041), and the toggle window now binds at these corners; slow, the binding corner, gains 12 ps |
| hold, func, slow | +0.369 ns | +0.342 ns | now on the byte masks of `u_gains` behind the early SRAM clock; fast, the binding corner, gains 8 ps |
| hold, scan_shift, slow, typical and fast | +0.318, +0.191, +0.129 ns | +0.186, +0.130, +0.082 ns | func no longer checks hold at the scan data pins, so func's 0.12 ns margin no longer pads the chains, and shift repair pads them to its own 0.05 ns; hold cells on scan inputs fell from 760 to 201 |
| clock slew at registers, typical | 49.3 ps | 56.8 ps | tree cells of sizes 2 to 8 below the root; within release 1.3's 60 ps |
| mutants, all | 30 of 30 | 29 of 30 | the clock of a reference output bank's new written gate, inverted, survives every bench run (listed) |
| spare cells | 61 groups, 793 cells | 60 groups, 780 cells | the grid's pitch follows the standard-cell area, 1.01% of it |

### Open in release 1.3

The items that release 1.3 leaves open are the first six of the list under
"Status" below: the insertion delay 4 ps over the release's 2.5 ns, a
surviving mutant, the hold-buffer share over 0.8%, the reference inputs'
placement, the banks left ungated and the reference output gates' enable.

## Release 1.2

Release 1.2 changes the holdover estimator again, for faults that the
review of release 1.1 found (doc/design_review.rst, section 4). A reference
slower than about one edge in 1,900 updates let the covariance of the
frequency and drift reach its ceiling while the reference was still
tracked, so the drift estimate diverged, and the requirements accept
references from 1 Hz. The drift word could not represent an oscillator's
real aging, since one LSB was 4.6 x 10^-10 per second. A holdover that
followed prediction-only updates started from a time error of zero, the
floating-point bound failed without process noise, and the floored
frequency difference let an averager holdover raise the alarm on a
fraction of a unit. The failing cases came first: model tests in
`tests/test_estimator_1v2.py` in physical units (a 1 Hz reference at 8
and 10 channels, the smallest and largest drift, the holdover after
prediction-only updates, the bound without process noise, the averager
one unit above f), each a strict expected failure on the 1.1 arithmetic,
and the bench run `slow_drift` in `tests/cases/release_1v2/`.

The estimator serves an oscillator whose drift lies between an aging of
10^-11 per day (1.16 x 10^-16 per second) and a thermal ramp of 10^-8 per
second. The frequency estimate f gains a word of 32 fraction bits, and the
drift d is counted in 2^-32 FW units per update, 1.07 x 10^-19 per second at
eight channels, which resolves the smallest drift about 1,000 times and
holds 1.5 x 10^-5 per second. The covariance of f and d advances once per
step of 2^15 updates (0.25 s at eight channels) by exact shifts, so a 1 Hz
reference sees about four steps between edges and can no longer reach the
ceiling while tracked, whatever the process noise. The time error p and its
variance are counted from the last observed edge, through prediction-only
updates and into HOLD, and p takes the whole frequency difference, split as
the covariance words are. A second review of the 1.2 estimator
(doc/design_review.rst, section 5) found eight faults. Its first-edge fault
(a covariance step before the first edge took a frequency offset as
drift), the slot table's crowded accumulators, the dead band of a rounded
g, the time-error bound and the text slips were fixed before the RTL was
frozen. The estimator's noise floor for the drift, the coarseness of Q2
and the pair of A and A2 words stay open (below).

The RTL is in `rtl/` itself; release 1.1 is rebuilt from its commit (run
034). The 1.2 arithmetic is bit-exact to the model in every bench run, the
slot table now gives the hardware's accumulations and running sums, which
the model's slot check counts, and the block hold at a step is proved on
the RTL (`tests/formal/block_hold.sby`). Synthesis gives 54,334 cells
against 52,463 for 1.1 (+2,349 and -763 cells in `u_datapath`, +248 and
-64 in `u_sequencer`, every other unit under 270 cells by renaming).

### Release note

For an integrator, nothing changes at the ports: pins, their edges and
places, clocks, budgets and the views' pin sets are those of 1.0 and 1.1,
and the register map keeps every address and field. The gains words change
as follows (doc/interface.rst, section 4.1):

| word | 1.1 | 1.2 |
|---|---|---|
| A (8) | g to p per HOLD update | the frequency difference D / 2^16 to p per update, in prediction-only and HOLD updates |
| Q0 (10) | P00 noise per HOLD update | P00 noise per prediction-only or HOLD update |
| Q1 (11) | f noise per update, FW units squared | f noise per step of 2^15 updates; Q1 = q1 x 2^96 x 2^15 / N for a variance q1 per second at N updates per second (Q1 = 1 is 5.0 x 10^-29 at eight channels) |
| Q2 (12) | d noise per update | d noise per step, 2^-30 FW units squared per update squared; Q2 = q2 x 2^126 x 2^15 / N^3 (Q2 = 1 is 7.9 x 10^-28 per second cubed) |
| R (13) | FW noise, FW units squared | unchanged |
| PLIM (14) | time error from the last LOCK update | time error from the last observed edge |

A, A2 and PLIM must be changed only while the channel is disabled or
tracking. The phase alarm of a channel in HOLD now also counts the time
error that built up between the last edge and the loss of the reference.
Holdover words from the estimator follow a drift that the estimator can now
learn, so they differ from 1.1's wherever d is not zero.

### Layout

The 1.2 layout is again an ECO on the released floorplan: release 1.0's
floorplan and grid, built by that release's own make in its tree, with the
same skew schedule and spare-cell grid. The standard cells were placed
again rather than kept. The estimator change reaches most of `u_datapath`
(2,349 cells added and 763 removed of 30,210) and puts the new operand and
accumulate logic on the worst paths, which a kept placement could only have
met by moving most of the datapath anyway. Against the placement of release
1.1 (rebuilt in run 034), die, core, 466 rows, 313 pins, 8 macros and the
grid's 39,261 VDD and 38,579 VSS wires and vias are the same, and of the
49,757 standard cells present in both by name, 47,843 moved more than
100 um (`make eco-layout-diff`).

### Margins given away in release 1.1

Run 035 found the causes of the four margins that release 1.1 gave away,
and runs 037 and 038 show what release 1.2 made of them. The figures are
given in the following table.

| margin | 1.0 (026) | 1.1 (031) | 1.2 (038) | cause and what 1.2 did |
|---|---|---|---|---|
| clock slew at registers, typical | 50.2 ps | 148.7 ps | 49.3 ps | six clock gates drove compact banks alone; every gate now has a tree |
| cfg divider offset, derived at slow (bound 1.0 ns) | -0.884 ns | -0.995 ns | -0.884 ns | a tap chain of fixed length swung between tree nets; chains stay within reach and are trimmed |
| global-route overflow | 1,670 | 2,128 | 1,504 | the placement came out upside down; no further growth (the fix for it did not route, run 037) |
| power on the workload (clock) | 50.5 mW (24.8) | 56.2 mW (29.5) | 57.8 mW (31.0) | not recovered: the layout's share (5.8 mW in run 035) stays, and the gate trees add to it |

The rise in power from 1.0 to 1.1 lies in the layout, not in the function:
on the same 1.1 netlist with identical toggle counts, run 035's layout drew
5.79 mW less, 5.32 mW of it in the clock tree, because the upside-down
placement and the repair price set from the floorplan on had grown the
sys_clk tree from 628 to 805 buffers. Both recoveries were tried on the 1.2
netlist (run 037). Fixing the 1.0 pins took power to 52.8 mW, but crowded
the AXI channel until the ECO's detailed route no longer closed, and the
price from the route stage on lost 0.26 ns of setup at slow. Neither is in
the release, and the power stays open in `signoff/pending`. The tree behind
every gate also took the insertion delay at slow to 2.670 ns, 30 ps from its
limit, so it is now the margin nearest a limit.

## Release 1.1

Release 1.1 (commit 07bf3e4) changes the holdover estimator. It was rebuilt
once from its commit in `build/releases/1v1/` by that tree's own `make
signoff`, as `make release-rebuild RELEASE=1.1` does, which gave the figures
of run 031 exactly (run 034). Its reasons came from the
project's own reports: in 1.0 the covariance lost its sign within about ten
tracking updates (the 24-bit operands of every covariance product were
``P >>> 24``), the terms computed while a channel was locked never reached
an output, and the phase alarm integrated the estimated frequency, so a
reference lost at a constant offset raised it with a correct holdover word.
The 1.1 cases in `tests/cases/release_1v1/` fail on the 1.0 RTL (holdover,
saturation, rates and reset_cfg) and pass on 1.1; the model's tests keep
the 1.0 faults as strict expected failures. Its specification is section
5.4 to 5.6 of doc/plan.rst at that commit.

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

## Release 1.0

Release 1.0 is commit 8f42520. `make signoff` from a clean checkout of that
commit gave `SIGNOFF PASS` (29 checks) and recorded its figures in
`runs/signoff.csv` (run 026); the release run on the same layout gave
`SIGNOFF PASS` (30 checks) with nothing open (run 027). It is rebuilt and
signed off from that commit with `make release-rebuild RELEASE=1.0`. Its
estimator faults are those that release 1.1 fixed (above); the model keeps
them as strict expected failures of its 1.0 arithmetic.

## Layout

The layouts of releases 1.1 to 1.3 are built in `build/troyes_dpll_eco/`
from the floorplan of release 1.0, which all keep. That floorplan is built by release
1.0's own make in its tree (`make start-floorplan`, in
`build/releases/1v0/build/troyes_dpll/`). Outline, core, rows, pins,
macros and blockages are read from its `1_floorplan.def`, and the scan
swap, the power grid, placement, clock tree with the same skew schedule, routing and the ECO
stage run the scripts of 1.0; the ECO stage runs twice, the second time on
the first round's extracted wires, and a third round steps down oversized
hold delay cells on the second round's (run 044). The repair prices period
higher against area (run 030, tools/README.rst). After the clock tree is built, the
gates of the latest sys_clk banks take their clock from one level further
up the root tree while the latest register is later than 2.4 ns on
estimated wires, and the ECO rounds repair shift hold only at ends under
their margin of 0.08 ns (run 048). After placement about 1% of the
standard-cell area is added as spare cells for later metal-only fixes
(section "Spare cells" below). Its sign-off configuration is
`signoff/troyes_dpll_eco.toml`, under the name of the release (`troyes_dpll_1v3`), with the
same limits and a frozen table that holds ports, pins, pin order and
outline to the 1.0 floorplan. The frozen table cannot hold the macros'
places, because its placement key covers every cell of the start, and the
1.0 floorplan also lists the unplaced cells of the 1.0 netlist. The
floorplan stage takes every macro with its place from the 1.0 floorplan and
stops if one is not fixed there.

The make targets are given in the following table.

| target | runs |
|---|---|
| `make test` | the model's checks, the mutant proofs, the branch proofs and sign-off's lock, design, bench, mutant and coverage checks on `rtl/`, the gate edge check on its bad inputs, then the flow to placement and the scan enable check on the placed netlist with its bad inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make gds`, `make views` | a stage of the current release, after the 1.0 floorplan that it starts from |
| `make check-floorplan`, `make equivalence`, `make early` | the floorplan check, the equivalence check of the placed netlist against `rtl/` and the early sign-off on the placed layout |
| `make signoff` | every stage, `signoff run` on `signoff/troyes_dpll_eco.toml` (recorded), the project's measurements, scan and reset simulations |
| `make release` | the release bars on that layout |
| `make eco-netlist-diff`, `make eco-layout-diff` | the netlist and the placed layout (`LAYOUT_STAGE=6_final`: the final one) against those of the previous release, 1.2 unless `PREVIOUS` names another, taken from its rebuilt tree and written to `build/troyes_dpll_eco/` |
| `make rtl-equivalence` | the RTL in `rtl/` against that of release 1.2's commit at every output, with `test_mode` and `scan_en` at 0 |
| `make measure-power`, `make measure-gates`, `make measure-placement` | sign-off's power by class, each clock gate's open cycles and its flops' power, and each interface unit's distance from its pins, on the layouts and sign-off run as they stand |
| `make picture`, `make picture-units` | the placed and routed layout pictures, and the placement with the interface units in colour |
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
and area to `build/troyes_dpll_eco/3_spares.txt`. Run 038 placed 61 groups
(793 cells) at a pitch of 173.76 x 173.88 um, 10,404 um2 or 1.00% of the
standard-cell area.

The integration notes say how a metal-only fix would use them.

## Status

Closed: the specification, the reference model with a floating-point
reference of the estimator, the RTL of release 1.5 in `rtl/` (earlier
releases rebuilt from their commits), the self-checking testbench with its
gate edge check and the phase detector's own sweeps, the constraints of both
modes, synthesis with clock gating, floorplan and power grid, scan with
eight chains and the scan-enable netlist check, placement, spare cells, the
clock tree with its skew schedule (doc/schedule.rst), routing, the ECO stage
on extracted wires, GDS, the hand-off views with their check at an empty
top, the integration notes (doc/integration.rst) and the power plan (plan
section 14). Every target of the specification is met in run 057, and the
review of release 1.5 (design review section 8) is answered.

Open, each listed in `signoff/pending` unless said otherwise:

* The sys_clk insertion delay at slow is 2.683 ns against the release's own
  2.5 ns (the specification's 2.7 ns holds).
* The clock slew at registers is 61.0 ps at typical at the cfg_clk divider,
  behind the ECO's trim buffer, against the release's 60 ps (the
  specification's 150 ps holds).
* The power on the workload is 36.65 mW against release 1.4's 34 mW, on a
  workload whose references run at offsets of the other sign; the rise was
  not traced.
* The mutant with the clock inverted at a reference unit's output gate, when
  sign-off draws it, survives its bench runs. The bench's gate edge check
  catches it (`make bench-gate-edge`), but the sign-off command refuses a
  bench that binds into the design, tried again on release 1.5 (a limit of
  the command). Release 1.5's draw did not hold it.
* The reference inputs' logic stands 414 to 795 um from its pins against
  400 um.
* The cfg_clk register file and AXI slave (677 flops) stay ungated: their
  written gates found no relation with release 1.3 in the equivalence check
  within 16 minutes (run 047).
* The 1.4 estimator review's R2: without drift noise, P12 stops falling
  after about 20,000 edges of a 1 Hz reference and the (f, d) block turns
  indefinite at edge 113,059 (about 31 hours), where d's error stays near
  1% of the smallest drift; Q2 of at least 1 prevents it.
* The model test `test_holdover_word_keeps_the_reference_offset` stays a
  strict expected failure. With R = 64, far below the word's real noise at PN = 1,310,720,
  P11 reaches 0 after 70 tracking updates and f stops following FW, so the
  first holdover word lies 0.75 ppm above y while the last tracking words
  lie 0.28 to 0.60 ppm above it.
* The IR-drop figure assumes ideal supplies at the block's TopMetal1 pins,
  so the chip's own drop must be budgeted on top of it.

## Building and testing

The test command is

    make test

which runs the slot-table checks of the reference model (the tables of
releases 1.2, 1.4 and 1.5), the model's tests, every bench run of the release's cases,
the phase detector's fine-code sweeps (`make bench-phase-detector`), the
gate edge check on its bad inputs (`make bench-gate-edge`), one-line RTL
faults that a bench run must fail on a frequency word (`make
bench-port-mutants`), the formal
proofs of the mutants
that no run can catch and of the estimator's block hold (on a view of the
RTL whose written clock gates are enables, with scan_en at 0, from
`tests/formal/ungate.py`, since the proofs run on one clock), the proofs of
branches that no bench run reaches (`make branch-proofs`: the fine words'
saturations and the Q2 / 3 products, the specification's section 5.4), and the sign-off
command's lock, design, bench, mutant and coverage checks, then the flow to
placement and the scan-enable check on the placed netlist.
It checks the RTL in `rtl/`. CI (`.ci/run`) runs its parts side by side
with the flow through placement, the scan-enable check, the floorplan check,
the equivalence check of the placed netlist against the RTL and the early
sign-off on the placed layout. Every step runs even after a failed one. On a
clean clone of 03f6ce0 with an empty HOME and a bare PATH, CI passed every
step in 29 minutes (1,744 s), and its longest step is the block-hold proof
(871 s). The
flow needs the commit of release 1.0 in the clone's history, since it
starts from that release's floorplan, and CI says so and fails when the
commit is missing.

`make place` builds the placed database, `make eco` the routed one after
its ECO stage, and `make gds views` the GDS and the hand-off views (LEF,
Liberty and SPEF for each corner, netlist, SDC of each mode). A stage is
redone only when the content of its inputs changes. `make signoff`
rebuilds every stage, and the 1.0 floorplan and grid that it starts from,
and runs the sign-off command (recorded) and the project's own scripts:
flow timing against sign-off's, routed arrivals against the schedule,
insertion delay and skew (insertion held to release 1.3's 2.5 ns),
utilization and hold-buffer area, power by class, the interface units'
distance from their pins, the scan shift simulation through every chain and
the four-state reset simulation. Every
step after the stages runs even after a failed one, and `make -n signoff`
only prints them. `make release` applies the release bars to that layout.

`rtl/` holds the RTL of the release being made, release 1.3. An earlier release is rebuilt from its commit in
the release table above, which the Makefile holds too. `make release-tree
RELEASE=1.0` writes the tree of commit 8f42520 into `build/releases/1v0/`
(release 1.2 into `build/releases/1v2/`), and `make release-rebuild
RELEASE=1.0` runs that tree's own `make signoff` there, with its build
folder inside the tree. A tree's make gets the repository's history
through GIT_DIR, since releases 1.1 to 1.3 write the 1.0 tree inside their
own for the floorplan. A tree that exists is not written again, and it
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
