run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,cells,note
001,2026-12-20,7a7dc28,grid,,,,,,570629,34337,development top; Metal5 over the rails left 51 rail channels; stripes moved to mid-row
002,2026-12-20,7a7dc28,grid,,,,,,570629,34337,development top; u_monitor grid cut off; core TopMetal1 at 50 um pitch serves it
003,2026-12-20,7a7dc28,grid,,,,,,570629,34337,development top; 21 stripe ends in the keep-out; 2 um guard
004,2026-12-20,7a7dc28,place,-0.651,-0.651,-0.692,0.099,not routed,867068,59663,first RTL top (8fdc60d); scan_in to falling sampler; scan_in budget 1 ns
005,2026-12-20,8ad67aa,place,-0.145,-0.145,-0.646,0.099,not routed,869950,59514,early sign-off on the placement of run 007: constrained and exceptions pass; sdc items of the configuration remain
006,2026-12-20,0818804,place,0.000,0.000,-0.640,0.099,not routed,865426,59127,equivalence of the stitched placed netlist: exit 0 with golden_x dont_care
007,2026-12-20,8ad67aa,place,-0.145,-0.145,-0.646,0.099,not routed,869950,59514,RTL 6e969bd; second electrical repair and lockup bounds; floorplan check 0 misses
008,2026-12-20,29b42cc,place,-0.145,-0.145,-0.646,0.099,not routed,869950,59514,lockup latches and ties joined to the supplies; static drop estimate 0.73% VDD and 0.83% VSS
009,2026-12-20,293b83c,synth,,,,,,868528,60023,channel-count trials at 4 6 8 10: 53545 to 56354 cells without buffers and ties; CHANNELS stays 8
010,2026-12-20,293b83c,place,0.000,0.000,-0.693,,not routed,981102,60023,current RTL (explicit channel mux and one-cell reset bypass); setup met at placement; hold with ideal clocks
011,2026-12-20,d729431,place,0.000,0.000,-0.664,,not routed,981102,60023,crossings and structure from sign-off on the placement; lockup latch after a synchronizer first stage; stitch fixed; crossings 8 of 8
012,2026-12-20,feef2c2,route,-0.229,-58.760,-3.804,56043,not reached,1115313,73524,first tree and route (stage scripts not yet committed); full sign-off full1: lvs routing antenna and ir pass; setup func -0.229; shift hold -3.80 from an untreed scan_clk feed; drc stopped for run 014
013,2026-12-20,02a3d17,cts,0.000,0.000,0.063,,not routed,,,scratch trials of tap chains; reference tree insertion; scan_clk feed tree; modes in one session; no sign-off
014,2026-12-20,8662391,route,-0.157,-1.229,-0.070,42696,see record 014,1126978,71998,stage scripts of run 013 (uncommitted); full sign-off full2: crossings clocks and lvs pass; toggle paths setup -0.157 and shift hold -0.070; the flow's own -1.042 ns run fixed by one shift repair
015,2026-12-20,caacf0d,route,-0.836,-2.731,-0.125,23899,not run,1144095,71671,current RTL 18d3bc4 in build/phys/final2; sign-off slack electrical clocks only: cfg_clk to sys_clk setup and shift toggle hold miss; schedule met but u_gains -1.014 ns; insertion 2.290 ns; skew 0.402 ns
016,2026-12-20,caacf0d,signoff,-0.836,-2.731,-0.125,23899,0,1144095,71671,whole sign-off on the layout of run 015 (RTL 18d3bc4): 27 checks pass; slack electrical and record fail; lvs 12 of 12; drc 0 without the extra rules; ir 0.048%; power 74.1 mW
017,2026-12-20,b91f911,place,0.000,0.000,-0.609,,not routed,1020518,54764,clock gates inferred by synthesis: 357 gates on 3164 of 8046 flops; equivalence exit 0; rtl structure equiv and early pass on the placement
018,2026-12-20,8725c33,function,,,,,,,,mutants: default draw 30 of 30; seeds 2 and 3 26 of 30 each after new tests; bench 9.3 s in 12 runs
019,2026-12-20,e18182d,views,,,,,,,,hand-off views of the layout of run 020 (views_dev) and their check at an empty top: within 14 ps of sign-off but the AXI ports (0.11 to 0.29 ns pessimistic)
020,2026-12-20,483de5b,route,0.143,0.000,0.080,22994,0,1143330,71267,flow timing within 15 ps of sign-off with the open timer's extraction; first ECO stage: sign-off slack and electrical pass on build/eco_dev
021,2026-12-20,ade155a,route,-0.076,-0.213,0.119,40517,0,1137335,69462,first layout with clock gates: 52.6 mW (clock 26.7) against 74.1 (34.8); insertion 2.916 ns over 2.7; shift hold cells on D paths; schedule 5 misses
022,2026-12-20,2cd1337,route,-0.163,-0.423,0.118,43732,0,1136781,69903,gates ahead of the tree: bank trees left 1 ns late; shift D hold removed; flow figures after the ECO stage
023,2026-12-20,bb55728,route,-0.179,-0.552,0.101,1623,0,1121238,68577,bank trees first; measured layer adjustments; reference chains left toggles up to 0.75 ns late; flow figures
024,2026-12-20,42a6019,route,-0.140,-1.104,0.074,2048,0,1122286,68478,800 um trunk: insertion 2.66 ns at the tree; accumulator paths after the ECO reroute; flow figures
025,2026-12-20,8e83288,signoff,0.071,0.000,0.114,1733,0,1116094,68314,first clean make signoff: FAIL on constrained (shift D exception cut port hold) and clocks (gates driving banks alone: 280 ps slew); 27 checks pass
026,2026-12-20,8f42520,signoff,0.069,0.000,0.075,1670,0,1128087,68833,release 1.0: clean make signoff SIGNOFF PASS (29 checks) and every project script passes; insertion 2.231 ns; schedule within 66 ps; 50.5 mW
027,2026-12-20,8f42520,release,0.069,0.000,0.075,1670,0,1128087,68833,signoff run --release on the layout of run 026: SIGNOFF PASS with 30 checks (record within 2%); nothing open
028,2026-12-20,fd288d0,function,,,,,,,,mutants of seeds 2 and 3: 27 of 30 and 18 of 20; 26 of 30 and 17 of 20; reset_cfg and averager catch draw 2 no. 5 and draw 3 no. 92; no. 103 proved equivalent by PDR (make mutant-proofs); bench 11.6 s in 12 runs
029,2026-12-20,7384819,eco,-0.107,-0.691,0.029,1166,0,1139900,68486,release 1.1 on the 1.0 floorplan with 780 spare cells (1.00%): flow reports only; slow setup misses on accumulator operands; schedule misses on histories 2 and 3 also without spares; CI on a clean clone 531 s
030,2026-12-20,07bf3e4,eco,0.136,0.000,0.122,2128,0,,,"release 1.1 closure: one-hot operand selects (RTL), repair price of period 20 and a second ECO round; flow reports at slow/fast and schedule check (0 misses); separate checkout at 4 threads"
031,2026-12-20,07bf3e4,signoff,0.118,0.000,0.122,2128,0,1146897,68316,release 1.1: clean make signoff SIGNOFF PASS (29 checks; frozen ports pins pin order outline 0 changes) and every project script passes; insertion 2.396 ns; schedule within 102 ps; hold buffers 0.59%; 780 spare cells; 56.2 mW
032,2026-12-20,07bf3e4,release,0.118,0.000,0.122,2128,0,1146897,68316,signoff run --release on the layout of run 031: SIGNOFF PASS with 30 checks (record 18 of 18 within 2%); nothing open
033,2026-12-20,f535fd2,function,,,,,,,,release 1.1 survivors no. 2 96 and 98 proved equivalent by PDR (0.6 to 9.5 s each; make mutant-proofs 62 s with track_update); each bad-input task fails; bench unchanged; sign-off mutant check not rerun
034,2026-12-21,07bf3e4,signoff,0.118,0.000,0.122,2128,0,1146897,68316,release 1.1 rebuilt from its commit in build/releases/1v1 (make signoff of that tree; 4 jobs): SIGNOFF PASS 29 checks and every project script passes; all 16 recorded figures identical to run 031; 101 min 48 s
035,2026-12-21,18804cc,signoff,-0.090,-0.510,0.113,1578,not run,1122018,67624,release 1.1 RTL with the scripts of cddb59e to e73cc7a (pins fixed; repair price from routing on; a tree behind every clock gate; tap reach and trims; ECO repair margins): clock slew 50.5 ps at typical; divider -0.899 ns derived; 50.4 mW (clock 24.2); overflow 1578; sign-off --only slack electrical clocks power: setup at slow misses on 15 endpoints after the second ECO reroute
036,2026-12-20,d3edbe0,views,,,,,,,,release 1.1 views (run 031) at an empty top: each corner in its own session; view check FAIL; s_axi_awvalid hold miss was the check (sign-off keeps one path a register) and is mended by the flat netlist tables; 38 AXI input setup misses at slow (-0.354 to -0.427 ns) from pin capacitance up to 0.461 pF (port buffers far from pins); other ports within 39 ps
037,2026-12-21,8516279,eco,0.161,0.000,0.109,1090,,1152458,69277,"release 1.2 flow trials A B C on the 1.0 floorplan: A (port buffers at pins) slew 147.1 ps; B (run 035 fixes with repair price from route) -0.306 ns after first ECO reroute, stopped; C (price from floorplan) setup +0.161 hold +0.109 52.76 mW slew 50.8 ps; C failed sign-off antenna (4 nets) and the view check (synth_status flat 65-81 ps better)"
038,2026-12-21,03f14b4,signoff,0.112,0.000,0.118,1504,0,1166545,69998,"release 1.2: clean make signoff SIGNOFF PASS troyes_dpll_1v2 (29 checks; frozen 0 changes); project scripts pass except the view check (6 ref_fine hold misses, flat 63 ps better than sign-off); insertion 2.670 ns; schedule within 85 ps; hold buffers 1.25%; clock slew 49.3 ps; divider -0.884 ns; 57.8 mW (clock 31.0); 54 min 46 s"
039,2026-12-21,03f14b4,release,0.112,0.000,0.118,1504,0,1166545,69998,signoff run --release on the layout of run 038: SIGNOFF PASS troyes_dpll_1v2 with 30 checks (record 18 of 18)
040,2026-12-21,06a97e5,place,-0.284,-0.284,-0.628,,not routed,1020585,52444,"clock gates written in the RTL on the sys_clk banks behind the reset bypass: 390 gates on 4837 of 8220 flops (1.2: 360 on 3188); rtl-equivalence against 03f14b4 exit 0; bench 13 of 13; placed equivalence exit 0; scan-sim 8220 flops 0 wrong; x-sim pass; placement with uncommitted flow scripts of another engineer; gates for cfg_clk, gains access and reference domains (6268 gated) pass the bench but were not proved and are not committed"
041,2026-12-21,da25009,eco,0.147,0.000,0.114,119,0 (router),1121568,66954,"release 1.3 flow trials 1 to 7 in clones (trial 7 shown): pins of 1.0 fixed, synthesizer port held at its pins, tree cells 2 to 8 under a size-16 root, one leaf cell per compact bank, scan order by leaf, func SCD hold removed; insertion 2.220 ns, skew 0.325 ns, hold buffers 933 cells 0.94%, estimate 35.4 mW; reference inputs boxed at their pins broke their paths (-7.15 ns) and were dropped"
042,2026-12-21,da25009,eco,-0.045,-0.048,0.146,,0 (router),,,"release 1.3 first make signoff on a clean clone: stopped in the schedule slack script (no timed hold path at u_monitor A_ADDR); the ECO had moved u_monitor's clock tap onto ref_clk[0]'s insertion chain; gains read data through 17 buffers behind the synthesizer box (-0.045 ns at slow); sign-off not run"
043,2026-12-21,e44a2dd,signoff,0.157,0.000,0.145,10,0,1122379,67076,"release 1.3 clean make signoff: SIGNOFF PASS troyes_dpll_1v3 (29 checks); view check 8 misses (synth_status hold at slow, flat 66 ps better: port buffers 240 to 274 um off the synthesizer pins, pushed out of the unit's box, and flat timing reading the SDC before the wires); reference inputs 546 to 838 um from their pins (listed); 37.71 mW (clock 17.11); insertion 2.421 ns; hold buffers 964 cells 0.86%"
044,2026-12-21,39e92ad,signoff,0.075,0.000,0.126,16,0,1122787,66047,"release 1.3 clean make signoff with port buffers at their pins: SIGNOFF PASS troyes_dpll_1v3 (29 checks); setup at slow +0.075 ns on ref_clk11 fine codes behind an oversized delay cell; clock slew 66.2 ps at typical on a size-4 leaf in the synthesizer strip; insertion 2.496 ns; view check 8 misses (synth_status setup at typical, flat timing read the SDC before the wires; passes when corrected); 37.07 mW (clock 16.55); hold buffers 1067 cells 0.96%"
045,2026-12-21,7f8f3ea,signoff,0.124,0.000,0.126,16,0,1122809,66047,"release 1.3: clean make signoff SIGNOFF PASS troyes_dpll_1v3 (29 checks; frozen 0 changes); 37.08 mW (clock 16.56) against 57.83; view check 0 misses; insertion 2.504 ns, 4 ps over the release's 2.5 ns (listed); reference inputs 545 to 836 um from their pins (listed); hold buffers 1067 cells 0.96%; clock slew 56.8 ps; scan-sim and x-sim pass; mutants 29 of 30 and 19 of 20"
046,2026-12-21,7f8f3ea,release,0.124,0.000,0.126,16,0,1122809,66047,signoff run --release on the layout of run 045: SIGNOFF PASS troyes_dpll_1v3 with 30 checks (record 18 of 18)
047,2026-12-21,b8cde33,synth,,,,,,835285,52619,"reference output gates close once the bank is cleared: 3.5% of cycles in RTL simulation of the workload against 57.4%; written gates on the register file sys_clk banks (152) and the reference domains (608): 426 gates on 5597 of 8220 flops; rtl-equivalence against 7f8f3ea exit 0 for each commit (d680f1b with CONFIG at 1); cfg_clk register file and AXI gates unproved (exit 2), first form differs only at the clear release in the proof model; CONFIG version 2 fails the registers run as expected; power about 33.1 mW estimated"
048,2026-12-21,bdf63fa,eco,0.163,0.000,0.144,19,0,1121243,66833,"release 1.4 flow on the 1.3 RTL, no sign-off run: eleven late gates moved up the root tree, insertion 2.496 ns (2.504 on the baseline), shift hold in the ECO rounds mended only under 0.08 ns, hold cells 883 (0.84%) against 1067, scan enable check passes on 3_place.v and 6_final.v; router DRC report empty"
049,2026-12-21,5cbfee8,signoff,0.086,0.000,0.141,911,0,1297303,78435,"release 1.4 first clean make signoff: SIGNOFF PASS troyes_dpll_1v4 (29 checks); insertion 2.924 ns at slow behind a clock gate 994 um from its bank (1.34 ns of slew on its output); 34.17 mW; hold buffers 1110 cells 0.93%; view check 0 misses"
050,2026-12-21,b9cc702,eco,-0.393,-0.402,0.137,939,0,,,"53 clock gates over 300 um from their registers moved beside them; tree estimate 2.525 ns; the second ECO round's route left -0.393 ns on a register file read capture; stopped before sign-off; a trial of 227 moves (100 um) overflowed the ECO route (-0.391 ns)"
051,2026-12-21,6241df6,route,,,,,,,,"clean make signoff of 6241df6, stopped in routing: its third-round setup repair read the slack of one path group and repaired nothing when tried from run 050 (record in run 050)"
052,2026-12-21,7cf8335,signoff,0.134,0.000,0.137,939,0,1298758,79547,"release 1.4 clean make signoff: SIGNOFF PASS troyes_dpll_1v4 (29 checks); insertion 2.813 ns at slow (listed, over the specification's 2.7); reference inputs 359 to 858 um (listed); 33.95 mW (clock 14.66); hold buffers 1039 cells 0.84%; clock slew 70.7 ps; view check 0 misses; scan-sim and x-sim pass"
053,2026-12-21,7cf8335,release,0.134,0.000,0.137,939,0,1298758,79547,signoff run --release on the layout of run 052: SIGNOFF PASS troyes_dpll_1v4 with 30 checks (record 18 of 18)
054,2026-12-22,a1f7205,eco,0.069,0.000,0.146,319,,,,"release 1.5 layout on the 1.0 floorplan (8 and 12 threads, same figures): divider tap moved twice by the ECO, routed 0.157 ns early and beyond 1.0 ns (schedule miss); insertion 2.688 ns"
055,2026-12-22,a1f7205,eco,0.070,0.000,0.146,319,,,,"run 054 with early taps trimmed on their own nets (flow/eco.tcl): every scheduled group within 61 ps; insertion 2.683 ns; fine-code margin 1.203 and 1.280 ns"
056,2026-12-22,577f891,signoff,0.066,0.000,0.080,319,0,1291328,78683,"release 1.5 clean make signoff: SIGNOFF PASS troyes_dpll_1v5 (29 checks); reference gate script failed on the 1.2 cases (fixed in 186d44a); insertion 2.683 ns over the release's 2.5; control mutant 107 survived (fw_capture added)"
057,2026-12-22,186d44a,signoff,0.066,0.000,0.080,319,0,1291328,78683,"release 1.5 clean make signoff: SIGNOFF PASS troyes_dpll_1v5 (29 checks); every script passed but the release's insertion bar (2.683 ns, specification's 2.7 met); 36.65 mW; hold buffers 929 cells 0.75%; clock slew 61.0 ps"
058,2026-12-22,186d44a,release,0.066,0.000,0.080,319,0,1291328,78683,"signoff run --release on the layout of run 057: SIGNOFF PASS troyes_dpll_1v5 with 30 checks (record 18 of 18)"
