run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_um2,cells,utilization,rtl,note
1,chu_tile,place,-53.3,-686.7,23.7,,,24323.6,144684,0.6981,rtl,"first placement of the tile RTL, electrical repair only"
2,chu_tile,place,7.4,0.0,23.7,,,24368.5,144990,0.7006,rtl,repair_timing added at placement
3,chu,place,-253.0,-111143.0,26.7,,,18682.6,117896,0.1576,rtl,first placement of the top RTL on the placed tile views
4,chu_tile,place,2.4,0.0,19.7,,,24251.3,144402,0.6986,rtl,rerun on the tile RTL of the next revision
5,chu_tile,place,8.7,0.0,15.2,,,17822.6,89820,0.6992,rtl,"cut-down tile RTL, 85,273 synthesized cells, placed netlist proved equal to the RTL"
6,chu,place,-176.2,-50027.0,26.7,,,19071.4,121290,0.1851,rtl,top on the views of the cut-down tile
7,chu,groute,-254.2,-75814.2,26.8,12381,,,,,rtl,"first top global route (160 um spine): 99% of the overflow at x 340-370 um, over bank 3 beside the center block"
8,chu_tile,place,25.8,0.0,18.4,,,17890.8,90357,0.7013,rtl,"tile outline for a 190 um spine (212.1 x 123.7 um), netlist proved equal to the RTL"
9,chu,place,-210.2,-67590.2,30.9,,,19391.7,123921,0.1427,rtl,"top with a 190 um spine, die 894.2 x 447.1 um"
10,chu,groute,-180.9,-61875.3,23.2,1081,,,,,rtl,"190 um spine: overflow 12381 to 1081 tracks, spine height kept at 190 um"
11,chu_tile,place,-1.3,-1.3,15.3,,,17684.2,89220,0.7008,rtl,"tile with carry-save multipliers and the lean hit test, new machine"
12,chu,place,-210.9,-19629.5,30.2,,,23163.0,148907,0.1712,rtl,"top after the port and reduction re-pipelining: 118,289 synthesized cells; worst paths are scan ports to north tiles (-211 ps), reduction to bank write (-161 ps), hit output select (-147 ps)"
13,chu_tile,place,16.3,0.0,17.9,,,17720.8,89361,0.7022,6d3b9c2,tile with split compressor arrays; same logic as run 11
14,chu,place,-21.6,-183.6,30.5,,,20076.5,126170,0.1484,6d3b9c2,"top with chain stages, reworked ports, converter and reduction, west port region; 95,520 synthesized cells"
15,chu,groute,-40.9,-1082.8,30.5,2649,,,,,6d3b9c2,"global route of run 14: overflow in the center block (x 360 to 560 um, M6 and M4 horizontal), 0.1% of the die above capacity"
16,chu_tile,final,19.0,0.0,9.5,0,0,18543.9,98807,0.6825,33959c4,first routed tile on the frozen outline; route and final stages timed ideal clocks (found in run 19)
17,chu,final,3.4,0.0,11.4,190,0,23421.2,161970,0.1254,33959c4,first routed top; SRAM clock pins wired to the nearest leaf nets came 13 to 196 ps late; ideal clocks at route and final
18,chu,final,16.8,0.0,11.4,,0,23508.3,162564,0.1258,33959c4,each SRAM clock pin on a buffer of its own fed from the ungated tree; ideal clocks at route and final
19,chu,groute,-301.7,-263520.0,2.3,1004,,,,,ed8314d,"propagated clocks at the global route: 39,193 noise-cure buffers, column buses of 20 repeaters, 17 tracks short; detailed route not started"
20,chu_tile,final,18.1,0.0,4.9,0,0,18603.5,100827,0.6847,a2acb01,"propagated clocks at route and final, hold margins 6 and 4 ps"
21,chu,final,-87.2,-2339.0,9.3,1613,0,22632.8,157955,0.1212,a2acb01,"noise cures off, propagated clocks; worst paths hit_ready to the skid register and the reduction read"
22,chu,final,-39.0,-1160.6,-4.9,1790,0,22867.2,159657,0.1224,f14212a,"trial of a first version of f14212a: scan ports at 40% in the flow mode, resets with func's set_max_delay beside an input delay; rst_n setup -33.4 ps from the 600 ps mean arrival, hold -4.9 ps"
23,chu,final,-136.7,-2765.7,8.5,,0,22660.5,159847,0.1213,f14212a,trial of f14212a: rst_n gone from the hold paths; worst path bank 0's write data into its SRAM over a 486 ps unbuffered wire
24,chu,final,-57.5,-4749.4,8.2,2577,0,22556.5,156575,0.1208,5cfccef,"trial of 5cfccef (M8 and M9 at 5.4 um): sign-off IR 4.21% on VDD, worst at the tiles' strap centres, top cells within 0.88%"
25,chu,final,-78.8,-4525.1,9.1,367,0,23037.6,156151,0.1233,5cfccef,"trial: run 24 with M7 straps at 5.4 um as well; not taken, IR not measured"
80,chu,final,-17.9,-60.5,8.3,2719,0,23628.4,161969,0.1265,a4c772b,"trial, not taken: one more register stage on each column bus (RTL), placed in a band of rows above the SRAMs under its tiles' pins; the column links close, but a lone tile is fed 0.455 pairs a cycle against its cull rate of 0.5 (bench run one_tile), since the credit round trip grows by a cycle"
81,chu,final,-17.4,-91.9,8.3,,0,25117.7,176816,0.1345,18efbef,"trial, not taken: run 80 with the 227 ps transition limit of 18efbef; 14,800 more cells, no electrical miss"
82,chu,final,-156.9,-18129.7,8.6,1425,0,23912.4,169512,0.1280,18efbef,"trial, not taken: no RTL change, column output registers in bands half way from the centre block to their tiles; links still fail (tile 5 -101.0 ps) and the tree's skew on the ports grew to -93 ps"
83,chu,final,-127.1,-3223.4,8.4,2572,0,23903.5,173386,0.1280,26142e6,column bus nets on M6 and M7 (26142e6) with the 227 ps limit: links from -57.5 to between -18.9 and +73.8 ps (tile 3 worst); every path under -36 ps fails on clock skew of -72 to -262 ps under the stock tree
60,chu_tile,final,18.3,0.0,8.2,0,0,18158.5,93738,0.6683,43625e1,"wt-tile: chains restitched by clock leaf after the tree (2,534 delay cells against 8,920), clock gates ICGx3 SLVT, clock nets on M4 to M6; insertion 201.1 to 227.2 ps at SS; sign-off slack, electrical and clocks pass (setup +18.8 ps, hold +23.5 ps at SS and +8.1 ps at FF)"
40,chu,route,-141.3,-114472.5,-9.3,91,,,,,a4c772b,"trial on wt-ir: M7 groups of four every 5.4 um over the whole tile; global route 55 tracks short where the edge ports cross the tiles on M7, detailed routing not started"
41,chu,route,-124.9,-38906.7,7.2,52,,,,,a4c772b,"trial on wt-ir: groups only at the tile middle, pairs at 10.8 um at one offset for all tiles; 27 tracks short at the same crossings, detailed routing not started"
42,chu,final,-79.6,-1720.4,3.6,496,0,23330.6,161033,0.1249,92af43b,"grid of 92af43b on wt-ir (M7 groups of four at each tile's strap middle): IR-only sign-off 1.48% on VDD and 1.66% on VSS at 89.12 mW a tile, worst u_tile6; setup and hold worse than run 24"
26,chu,final,-11.6,-30.8,8.2,571,0,22763.3,154346,0.1219,fcfd655,"wt-clock: designed trunk and H-tree to the tile clock pins, tree builder below one root tap; tile pins 294 to 299 ps, flat insertion 562.3 and skew 91.9 ps, internal worst -3.1 ps"
27,chu,cts,-84.8,-17154.0,1.4,,,20908.1,135097,0.1119,fcfd655,wt-clock: run 26 placed again at PLACE_DENSITY 0.57 and its clock tree stage; H-tree report identical to run 26's
84,chu,final,-25.8,-79.6,6.7,,0,23478.0,166226,0.1257,b5d797d,"integration before the designed clock tree: tile of run 60, M7 groups over the tiles (run 42), column buses on M6 and M7, 227 ps transition limit, stock tree; insertion 387.9 to 642.8 ps"
85,chu,final,-126.5,-5188.3,7.3,1978,0,24483.1,178583,0.1311,be9ed2d,integration with the designed clock tree of run 26; insertion 292.6 to 589.7 ps; the reduction's paths fail with hold buffers on them and 30 to 80 ps of skew between top registers
86,chu,final,-12.8,-69.8,8.8,654,0,23393.6,166306,0.1252,80a3162,"run 85 with the transition limit at 320 ps (80a3162, made in a scratch worktree at THREADS=6); worst SRAM input slew 209 ps; insertion 294.3 to 551.7 ps"
87,chu,final,-12.8,-69.8,8.8,654,0,23393.6,166306,0.1252,40e0514,"run 86 with the designed tree's nets renamed (suffix _net), since sign-off's netlist reader refused a net and a cell of one name (clock_htree_centre); same figures"
88,chu,final,-12.8,-69.8,8.8,654,0,23393.6,166306,0.1252,27e0c74,"trial, in a scratch worktree: CLOCK_TILE_LATENCY = min, aiming the top's registers at the tiles' earliest flops; the tap took the same delay stages and the layout is run 87's to the digit"
89,chu,final,-12.8,-69.8,8.8,654,0,23393.6,166306,0.1252,27e0c74,"trial, in a scratch worktree: CLOCK_TILE_LATE_DERATE = 0.95 to aim the top's registers earlier; the tap already had no delay stage (registers at 501.7 ps, at or past the target), so the layout is run 87's"
90,chu,final,-17.0,-174.0,7.8,692,0,23696.4,166065,0.1269,27e0c74,"trial, not taken, in a scratch worktree: BUFx12 in place of BUFx24 at the H-tree quadrants to clock the tiles later; tile pins at 317.7 ps, setup -17.0 ps, TNS -174.0 ps"
91,chu,final,4.4,0.0,8.8,654,0,23393.6,166306,0.1252,1d1f1e8,run 87 with the SLVT swap of the final stage (made in a scratch worktree at THREADS=4): 67 cells on the column 3 links and the tile 7 lane; insertion 294.3 to 551.7 ps
92,chu,final,4.5,0.0,2.5,654,0,23393.6,166306,0.1252,90d6860,"made before 90d6860 added the hold restore: run 91 with VT_SWAP_SLACK = 15 ps, the gap between the flow's and sign-off's extraction on the result lanes (sign-off read -2.4 ps on run 91, into u_reduction.g_link[3].lane_q[55], where the flow read +7.0 ps): 1,085 cells to SLVT; a swapped scan flop drove a shift path down to +2.5 ps of hold, so hold is now kept"
93,chu,final,4.5,0.0,4.3,654,0,23393.6,166306,0.1252,90d6860,"run 92 with swapped cells on hold paths under the 4 ps hold margin at FF given their masters back (2 cells); sign-off's slack check (--only slack,electrical): setup +14.2 ps, hold +4.2 ps, electrical 19 of 19"
94,chu,final,4.5,0.0,4.3,654,0,23393.6,166306,0.1252,8439533,"run 93 with clock gates kept out of the SLVT swap (1,021 cells swapped, 2 given back): the fill port's gate stays ICGx1_R, and make report-clocks reads the port registers within 27.8 ps of their mean at SS, 21.9 ps at TT and 18.8 ps at FF (R16's 30 ps), as in run 87; SRAM leads -1.1 to +52.8 ps at SS"
95,chu,final,8.9,0.0,5.7,654,0,23400.7,166434,0.1253,b5eac8e,run 94 with port registers on late clock leaves lifted one level before the repair (PORT_CLOCK_SPREAD 20 ps over the port registers' mean late arrival at SS): 9 leaves with 31 late port registers on them; the release run's clocks check had failed port skew at 37.3 ps against 35.7 on run 94; make report-clocks: port registers within 26.2 ps of their mean at SS; insertion 294.3 to 555.0 ps
96,chu,final,6.7,0.0,8.6,763,0,23037.6,160574,0.1233,a471a8e,"run 95's flow on the issue logic with a rotating first column (a471a8e), built from the synthesis on: sign-off slack +3.5 ps setup and +8.6 ps hold, electrical 19 of 19; flat timing -0.4 ps setup at SS on one path inside the reduction (listed), +8.2 ps hold at FF, insertion 516.4 ps, skew 80.1 ps; port registers within 17.7 ps of their mean at SS (make report-clocks); SRAM input transition at most 204.7 ps at SS and 118.7 ps at FF; SLVT 20.3%; scan shift 41 of 41; equivalence pass"
97,chu,final,6.7,0.0,7.2,763,0,23037.6,160574,0.1233,2b9b2ab,"run 96's routed database with the final stage's SLVT swap extended to paths under 40 ps into u_reduction.record_data* (VT_SWAP_WIDE_SLACK), 429 cells swapped against 29: flat timing +16.1 ps setup at SS (was -0.4 ps into u_reduction.record_data[97]), +7.2 ps hold at FF; no wire moved"
