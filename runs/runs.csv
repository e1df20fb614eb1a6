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
