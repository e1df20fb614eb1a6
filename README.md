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

![Placed layout](doc/images/placed.png)

**The design is not signed off.** The table gives the targets against the
measured results, with the run (runs/) and commit behind each figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| sys_clk setup, slow corner, 5% OCV, 0.2 ns uncertainty | 7.518 ns period, WNS >= 0 | WNS 0.000 ns at placement (ideal clocks) | 010, 293b83c |
| placed WNS before the first full pass | >= -0.375 ns | 0.000 ns | 010, 293b83c |
| hold, both modes, slow and fast | >= 0 | not repaired yet (-0.693 ns with ideal clocks) | 010, 293b83c |
| update interval at 8 channels | 96 x 8 + 256 = 1,024 cycles | 1,024 cycles (bench `workload`) | bench, 4b34715 |
| channels | 4 to 10 | 8 | 009, 293b83c |
| synthesized cells | planned 30,000, ceiling 60,000 | 60,023 (55,859 without buffers and ties) | 009, 293b83c |
| utilization at floorplan | 52% | 52.0% | 007, 8ad67aa |
| outline | 1.6:1 | 2346.72 x 1468.32 um die | 010, 293b83c |
| north-east keep-out | W/4 x H/3, empty | 587 x 492 um, empty (floorplan check) | 007, 8ad67aa |
| static IR drop | 3% per rail | 0.73% VDD, 0.83% VSS, estimate at placement with default activity | 008, 29b42cc |
| sys_clk insertion delay | 2.7 ns | no clock tree yet | open |
| skew among unscheduled registers | 0.6 ns | no clock tree yet | open |
| scheduled arrivals | within 1.0 ns of nominal, routed within 150 ps | no schedule yet | open |
| hold buffers | under 8% of standard-cell area | not repaired yet | open |
| signal layers | Metal1 to Metal5 | not routed yet | open |
| DRC, LVS | clean | not run yet | open |
| equivalence, placed netlist against RTL | proved | proved (exit 0) | 006, 0818804 |

## Status

Closed: the specification, reference model, full RTL at 8 channels, the
self-checking testbench (12 runs, all passing), the constraints of both
modes, synthesis, floorplan with the power grid, scan insertion with eight
chains, placement with setup met, and equivalence of the placed netlist.

Open: the clock tree with its skew schedule, hold repair, routing, GDS and
the whole sign-off run; every open item stands in `signoff/pending`.

## Building and testing

The test command is

    make test

which runs the slot-table check of the reference model, the model's tests
and the sign-off command's lock, design, bench and mutant checks. CI
(`.ci/run`) runs it and then the flow through placement, the floorplan
check, equivalence and the early sign-off on the placed layout. `make place`
builds the placed database from the committed files, and each stage is
redone only when the content of its inputs changes.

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
