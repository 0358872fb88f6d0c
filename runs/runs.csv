run,level,settings,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC,cell area (um2),cells,record
tile-1,buffet_tile,"RVT, kit adder map",placed,-0.515,-3.997,-0.004 ideal,0.10,not routed,2632.4,18980,tile_synthesis_mapping.rst
tile-2,buffet_tile,"RVT, no adder map",placed,-0.216,-1.437,-0.004 ideal,0.10,not routed,2724.4,19832,tile_synthesis_mapping.rst
tile-3,buffet_tile,"RVT, no adder map, ABC once",placed,-0.200,-1.086,-0.004 ideal,0.10,not routed,2674.7,19343,tile_synthesis_mapping.rst
tile-4,buffet_tile,"RVT, no adder map, ABC area script",placed,-0.373,-3.096,-0.010 ideal,0.10,not routed,2568.5,19203,tile_synthesis_mapping.rst
tile-5,buffet_tile,"RVT, no adder map, ABC once; RTL with 3,145 flops",placed,-0.018,-0.054,-0.007 ideal,0.10,not routed,2625.7,18565,tile_synthesis_mapping.rst
tile-6,buffet_tile,"as tile-5; RTL with 3,180 flops",placed,0.002,0.000,-0.008 ideal,0.10,not routed,2644.9,18626,
cluster-1,buffet_cluster,"RVT, no adder map, ABC once; density 0.26",detailed placement failed (DPL-0036),-0.691 at global,,,0.10,not routed,,,cluster_place.rst
cluster-2,buffet_cluster,"as cluster-1; tile band free of rows; density 0.33",placed,-0.129,-1.214,0.002 ideal,0.10,not routed,5710.5,44251,cluster_place.rst
cluster-3,buffet_cluster,"as cluster-2; later RTL",placed,-0.086,-1.614,0.003 ideal,0.19,not routed,5553.4,41596,cluster_place.rst
cluster-4,buffet_cluster,"as cluster-3; density 0.60",placed,0.001,0.000,0.002 ideal,0.10,not routed,5394.2,39893,cluster_place.rst
tile-7,buffet_tile,"as tile-6; scan enable tree repaired",placed,0.004,0.000,-0.006 ideal,0.10,not routed,2653.1,18690,scan_enable_tree.rst
cluster-5,buffet_cluster,"as cluster-4; scan enable tree repaired; RTL with 5,284 flops",placed,-0.037,-0.377,0.005 ideal,0.10,not routed,5369.4,37443,cluster_place.rst
tile-8,buffet_tile,"as tile-7; RVT clock tree, clock wires on M5, hold margin 10 ps",clock tree,-0.060,-0.307,0.000,not routed,not routed,3003.0,22171,tile_clock_tree.rst
tile-9,buffet_tile,"as tile-8; delay chains on ungated branches trimmed",clock tree,-0.053,-0.250,0.010,not routed,not routed,2950,,tile_clock_tree.rst
tile-10,buffet_tile,"as tile-9; SLVT clock tree, hold margin 6 ps",detailed route clean; fill failed (DPL-0050),-0.033 at global route,-0.060 at global route,0.006 at global route,0,0,2869.5,20373,tile_route.rst
cluster-6,buffet_cluster,"as cluster-5; top RTL with the crossbar data registers off the credit path (5,240 flops)",placed,0.002,0.000,0.005 ideal,0.10,not routed,5354.5,37272,cluster_place.rst
tile-11,buffet_tile,"as tile-10; fill in both threshold flavours; dangling t_scan_out tie net renamed",final GDS and views,-0.022,-0.028,0.001,0,0,2869.5,20373,tile_route.rst
tile-12,buffet_tile,"as tile-11; x_window registered at the edge; M5 straps at 2.7 um; scan output tie removed; hold margin 14 ps",sign-off PASS,0.027,0.000,0.009,0,0,3040.9,22797,tile_signoff.rst
cluster-7,buffet_cluster,"as cluster-6; routed tile views (tile-12); M5 straps at 2.7 um",placed,0.002,0.000,-0.028 ideal,0.10,not routed,5354.6,37271,cluster_clock_tree.rst
cluster-8,buffet_cluster,"as cluster-7; south pins inside the die; trunk above the tiles",clock tree stopped,,,,not routed,not routed,,,cluster_clock_tree.rst
cluster-9,buffet_cluster,"as cluster-8; trunk in the port strip; adjustment 0.1",global route,-0.692,-112.998,-0.235,0,not routed,,46171,cluster_clock_tree.rst
cluster-9r,buffet_cluster,"cluster-9's global route, detailed route on 8 threads",detailed route stopped (not converging),-0.692 at global route,-112.998 at global route,-0.235 at global route,0,"21,056 after the third iteration",,46171,cluster_clock_tree.rst
cluster-10,buffet_cluster,"as cluster-9; top strip 72 um; tile views written with no port drivers; density 0.54",sign-off FAIL (23 passed; equiv rtl structure slack clocks electrical),-0.089,-5.342,-0.012,0,0,5969.9,43605,cluster_clock_tree.rst
cluster-10s,buffet_cluster,"as cluster-10; density 0.39",global route,-0.067,-0.970,-0.039,0,not routed,,46980,cluster_clock_tree.rst
tile-13,buffet_tile,"as tile-12, rebuilt on a new machine with 12 threads",sign-off PASS,0.027,0.000,0.009,0,0,3040.9,22797,cluster_repair.rst
cluster-11,buffet_cluster,"as cluster-10; chain 0 through the tiles first; a clock buffer for each SRAM beside its tree net; tree nets named apart; repair stage after detailed routing",sign-off OPEN (26 passed; slack clocks electrical),-0.190,-4.686,0.008,0,0,5955.8,43325,cluster_repair.rst
cluster-11r,buffet_cluster,"cluster-11's routed top, final stage without the repair stage",early sign-off (structure equiv rtl crossings pass; stopped in the timing audit),-0.070,-4.239,-0.012,0,0,5939.1,43158,cluster_repair.rst
cluster-12,buffet_cluster,"as cluster-11; crossbar data registers moved beside their crossbar gates after global placement; a buffer for each tile clock pin; far clock loads on buffers of their own; repair margins 30 ps setup and 25 ps hold; final stage taken from the route",sign-off OPEN (26 passed; slack clocks electrical),-0.044,-1.625,0.002,0,0,6397.8,48934,cluster_spine.rst
tile-14,buffet_tile,"as tile-13, rebuilt from an empty build folder on a replaced machine with 12 threads",sign-off PASS,0.027,0.000,0.009,0,0,3040.9,22797,cluster_margins.rst
cluster-13,buffet_cluster,"as cluster-12; output inverters moved with the crossbar data registers; far clock loads on buffers beside their leaf; leaf clusters at most 12 sinks within 30 um; slew and load repaired with 33% and 20% margins at the tree and global route stages",sign-off OPEN (26 passed; slack clocks electrical),-0.065,-2.144,-0.005,0,0,6430.4,49166,cluster_margins.rst
cluster-14,buffet_cluster,"cluster-13's tree stage through global route with each layer's resistance 1.3 times and capacitance 1.12 times the platform's in the estimate (trial, not in the flow)",global route stopped in hold repair,0.006,0.000,-0.061,0,not routed,,,cluster_estimate.rst
cluster-15,buffet_cluster,"cluster-13's routed top through the ECO stage: beat clock gate and 475 path cells to SLVT, 5 clock pins onto a far-load buffer, a far-load buffer on an idle repeater, 27 hold buffers, every net routed again in detail",sign-off FAIL (26 passed; clocks and electrical met under stale pending rows; slack open),-0.042,-0.538,0.009,not reported,0,6431.9,49191,cluster_eco.rst
cluster-16,buffet_cluster,"cluster-15's repaired top through the trim stage: constraints read again on the extracted wires, 69 cells on paths short of 8 ps swapped to SLVT where hold at FF kept 8 ps, no cell moved and no wire changed",sign-off OPEN (slack),-0.011,-0.035,0.009,not reported,0,6431.9,49191,cluster_eco.rst
cluster-17,buffet_cluster,"trial, not in the flow: cluster-13's routed top through the ECO stage with the constraints read again on the extracted wires and setup sizing after the swaps",killed for lack of memory in the first detailed route iteration,-0.009 (session before route),-0.011 (session before route),,not reported,not routed,,,cluster_eco.rst
cluster-18,buffet_cluster,"cluster-13's routed top through the ECO stage of commit 3f52879 (constraints read again on the extracted wires; beat clock gate, 612 path cells with capturing registers and 2 slew drivers to SLVT; 50 cells sized up; 24 hold buffers taken out where hold at FF kept 25 ps, 27 added; every net routed again in detail, 14 threads) and the trim (1 cell to SLVT)","sign-off FAIL, 28 checks passed, routing failed on one M4 spacing marker (n_fill_data[119] beside a VDD via stack)",0.0095,0.000,0.0073,not reported,1 (sign-off router check),6431.3,,cluster_eco.rst
cluster-19,buffet_cluster,"cluster-18's trimmed top through the route repair stage of commit cd3a113 (n_fill_data[119] routed again, two router passes, 14 threads)","SIGNOFF PASS, 29 checks; flat timing fails (-0.036 ns setup, -0.001 ns hold)",0.0095,0.000,0.0073,not reported,0,6431.3,49167,cluster_eco.rst
cluster-20,buffet_cluster,"the flow of cluster-19 with 11 scan chains (one for each tile between its own ports, the top's clk flops split by x into two, reg_clk flops on one) and buffered ports on the stitched chains; placed tile views of the same flow",placed,0.001,0.000,0.004 ideal,0.10,not routed,5352.6,37295,cluster_scan_chains.rst
tile-15,buffet_tile,"as tile-12; RTL with a register at the rst_n pin; die kept at the freeze outline; views of the derated arc stage; 6 threads",stopped in detailed route (superseded by tile-16),0.011 at global route,0.000 at global route,0.014 at global route,0,not routed,3040,22420,hold_buffers.rst
tile-16,buffet_tile,"tile-15's placement; scan chain ordered by clock leaf at the tree stage; 4 threads to the tree, 8 after (RTL before the scan port buffers)","routed, final GDS and views (trial, not signed off)",0.011,0.000,0.011,0,0,2878.8,20556,hold_buffers.rst
tile-17,buffet_tile,"RTL with read forwarding and held-request expiry (commit 40b586a); freeze outline; chain ordered by clock leaf; 8 threads; new machine, all stages","routed, final GDS and views; sign-off FAIL on static drop (VDD 0.402%)",0.028,0.000,0.012,0,0,2933.3,21053,tile_rebuild.rst
tile-18,buffet_tile,"tile-17's placement; the clk pin's delay chain spread along a diagonal at the tree stage (commit 33aae58); 6 threads","SIGNOFF PASS after --record, 27 checks",0.027,0.000,0.013,0,0,2934.0,21062,tile_rebuild.rst
cluster-21,buffet_cluster,"RTL with forwarding, expiry and the read-ahead distributor (commit 56597ec); tile-18's views; flow of commit 33aae58 to detailed route (chains ordered by clock leaf), ECO stage of commits 79c8ffe and d467eb7; 8 threads to global route, 14 after","routed with no marker (21 router iterations, 3 h 33 min); ECO stage: swaps and sizing to -0.029 ns at SS, two buffers ahead of the token table's clock gate to +0.0067 ns, 22 hold buffers to +0.0062 ns at FF (before its route, new wires not annotated); its route stopped before the end; not signed off",-0.063,-3.673,-0.0066,0,0 (router),not counted,not counted,cluster_rebuild.rst
cluster-22,buffet_cluster,"RTL of commit c07e587 (read-ahead in age order under a count of free channels and uncovered tiles, early line requests); tile-18's views; flow of commit 24e01a8; 14 threads","clock tree saved; stopped during global route's setup repair at -0.080 ns, RTL superseded by the limit of two free channels",-0.063 at the clock tree,-7.390 at the clock tree,0.005 at the clock tree (FF),not counted,not routed,not counted,not counted,distribution_rates.rst
cluster-23,buffet_cluster,"RTL of commit 4d6f43f (read-ahead while two channels are free); tile-18's views; flow of commit 24e01a8; 14 threads","global route: setup -0.048 ns at SS on the north port's paths into the channels' flags, hold -0.048 ns at FF at tile 7's s_up_valid on the trunk's global-route estimate; detailed route stopped after 12 minutes; not signed off",-0.048,-0.549,-0.048,0,not routed,not counted,not counted,cluster_port_paths.rst
cluster-24,buffet_cluster,"RTL of commit 64ddee1 (north port flags rebuilt for timing); tile-18's views; flow of commit 953bede (tile trunk derated to the placement estimate at global route); 14 threads","global route: setup -0.048 ns at SS and hold +0.025 ns at FF in the stage's print, with the port delays on a register 90 ps late; +0.0002 ns and -0.0053 ns with the constraints read again (probe); detailed route killed for lack of memory at its 12th iteration with 10 markers, no routed database",-0.048,-0.281,0.025,0,10 markers at the 11th iteration (killed),not counted,not counted,cluster_port_paths.rst
tile-19,buffet_tile,"tile-18's flow and RTL built again from synthesis on a new machine; 6 threads","SIGNOFF PASS after --record, 27 checks",0.027,0.000,0.013,0,0,2934.0,21062,cluster_channel_limit.rst
cluster-25,buffet_cluster,"RTL with the read-ahead limit counted from the channels' next state and registered; tile-19's views; flow of commit d0089ff to placement; 14 threads","placed: setup -0.216 ns at SS on the limit's register, every other path within 3 ps; stopped in the tree stage",-0.216,-0.218,-0.046 ideal,not routed,not routed,not counted,not counted,cluster_channel_limit.rst
cluster-26,buffet_cluster,"as cluster-25, with a channel that becomes first in line counted a cycle late; 14 threads","placed: setup -0.203 ns at SS on the limit's register; stopped in the tree stage",-0.203,-0.248,-0.046 ideal,not routed,not routed,not counted,not counted,cluster_channel_limit.rst
cluster-27,buffet_cluster,"RTL of commit a547569 (read-ahead limit from sorting networks, two-credit flag held low on a window load); tile-19's views; flow of commit 2e62718; 14 threads","global route: setup -0.045 ns at SS on paths through the read-ahead limit into the token table's candidate registers, hold +0.013 ns at FF, no overflow; detailed route stopped in its 4th iteration with 11,317 markers after the 3rd, no routed database",-0.045,-3.676,0.013,0,not routed,48982,not counted,cluster_channel_limit.rst
