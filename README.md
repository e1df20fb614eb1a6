# Troyes-DPLL

Troyes-DPLL is the time-shared digital PLL and holdover engine of a network
synchronizer. Sixteen reference inputs are divided, timestamped against a
48-bit time counter and qualified by a frequency monitor; eight DPLL channels
each lock to one of them, and one shared datapath with two pipelined 24x24
multipliers runs every channel's PI loop filter, frequency-history averager
and three-state holdover estimator in turn. Each update sends a 48-bit
fractional frequency word to the output synthesizer. Configuration comes over
AXI4-Lite. The block is one hardened level in IHP SG13G2 with eight
single-port SRAMs, taken from SystemVerilog to layout at 133 MHz.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

**The design is not signed off.** The table gives the targets against the
measured results of the routed layout of run 015 (RTL of commit 18d3bc4, flow
of commit caacf0d), with the run (runs/) behind each figure; "sign-off" is
the whole `signoff run` on that layout (run 016).

| target | limit | measured | run, commit |
|---|---|---|---|
| sys_clk setup, func, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.518 ns | -0.836 ns, TNS -2.731 ns, 15 endpoints, all cfg_clk to sys_clk (sign-off) | 015, caacf0d |
| hold, func, slow, typical and fast | >= 0 | met at every corner (sign-off) | 015, caacf0d |
| hold, scan_shift, slow, typical and fast | >= 0 | -0.125, -0.114, -0.093 ns on reference toggle paths (sign-off) | 015, caacf0d |
| placed WNS before the first full pass | >= -0.375 ns | 0.000 ns | 010, 293b83c |
| update interval at 8 channels | 96 x 8 + 256 = 1,024 cycles | 1,024 cycles (bench `workload`) | 016, caacf0d |
| channels | 4 to 10 | 8 | 009, 293b83c |
| synthesized cells | planned 30,000, ceiling 60,000 | 59,858 (55,218 without buffers and ties) | 015, caacf0d |
| utilization | 52% at the floorplan | 52.0% at the floorplan, 56.8% routed | 010, 015, 293b83c, caacf0d |
| outline | 1.6:1 | 2355.36 x 1472.10 um die | 015, caacf0d |
| north-east keep-out | W/4 x H/3, empty | empty of cells, wires and grid (floorplan check) | 010, 293b83c |
| sys_clk insertion delay, slow | 2.7 ns | 2.290 ns | 015, caacf0d |
| skew among unscheduled registers | 0.6 ns | 0.402 ns slow, 0.267 typical, 0.179 fast | 015, caacf0d |
| scheduled arrivals | within 1.0 ns of nominal, routed within 150 ps of the schedule | SRAMs -0.74 to -1.01 ns at slow; all within 150 ps at every corner except u_gains at slow (-1.014 against -0.850) | 015, caacf0d |
| hold buffers | under 8% of standard-cell area | 508 cells, 0.51% | 015, caacf0d |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations, 0 antenna faults | 015, caacf0d |
| slew, capacitance, fanout | Liberty's and the SDC's | one pin at 306.8 fF against 300 fF | 015, caacf0d |
| static IR drop | 3% per rail | 0.048% at 74.1 mW, ideal supplies on every TopMetal1 pin (sign-off) | 016, caacf0d |
| DRC, LVS | clean | 0 DRC markers (main rules, extra rules left out), LVS 12 of 12 (sign-off) | 016, caacf0d |
| equivalence, final netlist against RTL | proved | proved (sign-off `equiv` and `rtl`; the equivalence checker in CI on the placement) | 016, caacf0d |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; slack, electrical and record fail | 016, caacf0d |

## Status

Closed: the specification, the reference model, the full RTL at 8 channels
(frozen at commit 18d3bc4), the self-checking testbench (12 runs, all
passing, with coverage and mutants), the constraints of both modes,
synthesis, floorplan with the power grid, scan with eight chains, placement,
the clock tree with its skew schedule, routing, GDS and the hand-off views.
Sign-off passes on that layout for every check listed in its run except
those in `signoff/pending`.

Open, each with its figure in `signoff/pending`: cfg_clk-to-sys_clk setup,
shift-mode hold on the reference toggle paths, one capacitance limit, the
slow-corner offset of u_gains, and the sign-off record, which the next whole
run writes. The design has one level, so flat timing
across a hierarchy has nothing to judge.

## Building and testing

The test command is

    make test

which runs the slot-table check of the reference model, the model's tests
and the sign-off command's lock, design, bench, mutant and coverage checks. CI
(`.ci/run`) runs it and then the flow through placement, the floorplan
check, equivalence and the early sign-off on the placed layout. `make place`
builds the placed database and `make gds views` the routed one and its
hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) from
the committed files; each stage is redone only when the content of its
inputs changes. `make signoff` rebuilds every stage and runs the sign-off
command and the project's own scripts (routed arrivals against the schedule,
insertion delay and skew, utilization and hold-buffer area, the scan shift
simulation through every chain and the four-state reset simulation).

The project needs the installed `signoff` command, which is its sign-off:
only its `SIGNOFF PASS` signs the design off. It also needs the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python
3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; top `troyes_dpll` |
| `model/` | Python reference model, case generator and slot-table check |
| `tb/`, `tests/` | testbench, model tests and generated cases |
| `constraints/` | SDC of the `func` and `scan_shift` modes |
| `flow/` | floorplan, grid, scan, placement and picture scripts |
| `tools/` | the tool commands, synthesis script and equivalence job |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
