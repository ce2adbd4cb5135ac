run,date,level,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,cell_area_um2,cells,util_pct,note
bank_synth_1,2026-12-23,sf_bank,synth,,,,,,978,7585,61.4,"first synthesis at 16 ways; 1,529 registers; 12,214 um2 with macros sized the die at 214.056 x 92.88 um"
bank_place_1,2026-12-23,sf_bank,place,-52.4,-1859.4,10.1,,,1469.9,9564,64.3,"rst_n at 450 ps misses into the B3 and sweep resets; FAx1 parity trees in B1 to B2 and B2 to B3; SLVT 20.4%"
bank_synth_2,2026-12-23,sf_bank,synth,,,,,,1086,8448,62.0,"FAx1 barred; rst_n budget 200 ps"
bank_place_2,2026-12-23,sf_bank,place,-58.2,-958.7,9.8,,,1583.2,10567,64.9,"worst: B2 sharer keys to the B3 write row, then the B0 tag broadcast to the B2 compares; SLVT 13.7%"
bank_cts_2,2026-12-23,sf_bank,cts,0.9,0.0,10.3,,,1638.5,11058,65.2,"repair after the tree against the re-read budgets; wires estimated from placement; SLVT 21.5%"
bank_route_2,2026-12-23,sf_bank,route,29.0,0.0,9.6,891,0,1720.4,11638,65.6,"extracted; SLVT 29.7% breaks the 28% limit, from the repair's Vt swaps"
bank_synth_3,2026-12-23,sf_bank,synth,,,,,,1098,8469,62.0,"LVT and RVT only"
bank_place_3,2026-12-23,sf_bank,place,-81.9,-2306.8,10.8,,,1583.8,10184,64.9,"worst: B2 slice flags and keys to the B3 write row (94 ends), B1 read to B2 keys, B0 tag broadcast"
bank_cts_3,2026-12-23,sf_bank,cts,-4.2,-28.4,10.1,,,1661.5,11204,65.3,"wires estimated from placement; SLVT 0%"
bank_route_3,2026-12-23,sf_bank,route,17.3,0.0,10.2,687,0,1783.8,11982,65.9,"extracted, all three modes; hold buffers 1.29% of cell area; SLVT 0%"
top_synth_1,2026-12-23,cunene_sf,synth,,,,,,9419,44178,,"banks and register files as cells; 10,224 registers; synthesis estimate -543.7 ps"
top_place_1,2026-12-23,cunene_sf,place,-389.9,-113428.3,7.3,,,7619.8,51064,83.2,"no head region: head over the whole spine, acknowledge registers 557 um from their pins; bank views from the placed bank; SLVT 9.8%"
top_place_2,2026-12-23,cunene_sf,place,-260.3,-67820.9,8.9,,,7914.8,49248,83.3,"head region to the north pair; rst_n bound through the reset bypass dominates; SLVT 9.4%"
top_place_3,2026-12-23,cunene_sf,place,-360.3,-47240.7,7.3,,,7930.2,49301,83.3,"head region at 0.5; head spread, scan_out -239.8 ps; SLVT 8.4%"
top_place_4,2026-12-23,cunene_sf,place,-252.4,-52821.5,7.4,,,7900.4,49346,83.3,"head region at 0.7; foot scheduler -125.7 ps; SLVT 9.7%"
top_place_5,2026-12-23,cunene_sf,place,-287.5,-70538.4,6.1,,,7998.1,49442,83.4,"as top_place_4 with the cells to avoid set for the floorplan repair; without the rst_n bound -151.7 ps (scan_out in func), foot -81.6 ps; early sign-off PARTIAL; SLVT 11.9%"
bank_synth_4,2026-12-23,sf_bank,synth,,,,,,1125,9330,62.2,"a tag copy in each slice and the shorter B2 to B3 path; 1,745 registers; synthesis estimate -30.0 ps"
bank_grt_4,2026-12-23,sf_bank,grt,-148.5,-13913.6,4.5,229,,,,,"density 0.60, macros on the early clock branch; worst: B2 slice keys to the B3 victim registers"
bank_grt_5,2026-12-23,sf_bank,grt,-39.7,-805.3,11.4,24,,,,,"density 0.50; worst: scan_en to the write clock gate's SE (flow's own mode only)"
bank_grt_6,2026-12-23,sf_bank,grt,-104.2,-15915.3,11.3,105,,,,,"density 0.55; worst: B2 keys to B3 victim tag"
bank_grt_7,2026-12-23,sf_bank,grt,-127.7,-9014.0,10.7,37,,,,,"density 0.65; worst: B2 keys to B3 victim sharers"
bank_grt_8,2026-12-23,sf_bank,grt,-24.7,-203.0,10.4,500,,,,,"density 0.70, kept; worst: scan_en to the write clock gate's SE (flow's own mode only)"
bank_grt_9,2026-12-23,sf_bank,grt,-53.5,-3041.7,9.2,4,,,,,"density 0.75; worst: scan_en to a capture clock gate's SE"
bank_grt_10,2026-12-23,sf_bank,grt,-22.4,-188.7,12.4,688,,,,,"density 0.80; worst: scan_en to the write clock gate's SE; most overflow"
bank_route_4,2026-12-23,sf_bank,route,-4.8,-9.9,4.7,473,0,1810.9,12996,66.0,"placement of bank_grt_8 with the stock tree, macros in it: 9.8 ps ahead of the registers' mean at the slow corner, 0.9 at the fast; hold buffers 6.59% of cell area"
bank_route_5,2026-12-23,sf_bank,route,15.8,0.0,11.4,500,0,1760.2,12194,65.8,"macros on the early branch, 64.6 ps ahead at the slow corner and 24.6 at the fast; hold buffers 2.37%; sign-off timing, layout and decks pass (setup +31.5 ps, hold +11.4 ps, IR drop 0.39%)"
top_place_6,2026-12-23,cunene_sf,place,-32.9,-95.8,8.9,,,7857.3,51937,83.3,"registered reset bypass, foot and counter fixes, real bank views; only misses are axi_wready, axi_awready and axi_arready from the main reset register (-32.9 ps); SLVT 9.3%"
top_trial_1,2026-12-23,cunene_sf,place,-142.1,-12383.8,6.3,,,7988.0,50938,83.4,"RTL of top_place_5 with the reset bypass registered in a copy; reset bound at the synchronizers, mesh and AXI output fences, chains ending at the west edge; SLVT 9.1%"
top_trial_2,2026-12-23,cunene_sf,place,-147.7,-12178.0,6.3,,,7988.0,50938,83.4,"as top_trial_1 with setup repair after detailed placement, taken back: scan_en to the scan flops' SE at -298 ps in impl"
top_trial_3,2026-12-23,cunene_sf,place,-22.4,-66.9,9.8,,,7618.0,50819,83.2,"as top_trial_2 with scan_en untimed for setup in impl; only the three AXI readies miss; SLVT 7.3%"
top_trial_4,2026-12-23,cunene_sf,place,19.7,0.0,7.4,,,7939.4,52111,83.4,"foot, counter and ready fixes from a working copy, bypass registered in a copy; two chain ends 6.6 and 9.3 um from their pins; SLVT 7.6%"
top_trial_5,2026-12-23,cunene_sf,place,-8.3,-8.3,9.5,,,7871.6,51656,83.3,"as top_trial_4 with the chain ends fixed at the west edge, 0.8 um from their pins; worst rst_n to the reset register 271 um away; SLVT 11.1%"
top_trial_6,2026-12-23,cunene_sf,place,5.8,0.0,7.5,,,7947.8,52286,83.4,"as top_trial_5 with the resets fence; no misses, with readies from clk_axi flip-flops that the RTL did not keep; SLVT 8.2%"
top_place_7,2026-12-23,cunene_sf,place,28.8,0.0,8.0,,,7941.8,52151,83.4,"AXI readies from clk_axi flops; the reset constraints and fence take the second register behind the main synchronizer; readies pass; SLVT 7.4%"
top_cts_1,2026-12-23,cunene_sf,cts,-80.5,-4600.1,7.3,,,8094.0,53207,83.4,"trunk, split and four pair taps, tree builder below the taps, clock gate rehung; worst scan_in[7] to u_bank7 and foot table paths; repair stopped early at the scan inputs; SLVT 5.8%"
top_cts_2,2026-12-23,cunene_sf,cts,-75.2,-2016.4,7.4,,,7992.9,52853,83.4,"as top_cts_1 with a second repair round; still stops early; SLVT 6.1%"
top_cts_3,2026-12-23,cunene_sf,cts,-68.0,-131.5,8.7,,,8045.1,52909,83.4,"repair closes every end it can reach; only scan_in[6] and scan_in[7] to their banks miss; top registers 0.5 ps before the bank registers at the slow corner; SLVT 12.4%"
top_grt_1,2026-12-23,cunene_sf,grt,,,,,,,,,"stopped in pin access (DRT-0073): 640 pins without access, every register file pin (32 nm off the M4 tracks) and M6 pins of banks 2 to 7 (16 to 48 nm off the M6 tracks)"
top_grt_2,2026-12-23,cunene_sf,grt,-0.6,-0.6,10.8,63,,,,,"register files on the M4 tracks, M6 tracks added at the upper pairs' pins; overflow at the mesh fence's west side (28 gcells) and the spine foot"
top_place_9,2026-12-23,cunene_sf,place,41.3,0.0,10.5,,,7870.2,51878,83.3,"mesh fence at a density of 0.3, 18 um wide; SLVT 8.9%"
top_grt_3,2026-12-23,cunene_sf,grt,21.1,0.0,10.3,8,,,,,"placement of top_place_9; 8 gcell edges over the adjusted capacity by one track, all with free tracks; top registers 4.7 ps after the bank registers at the slow corner, 18.6 at the fast"
top_grt_4,2026-12-23,cunene_sf,grt,29.9,0.0,11.1,19,,,,,"3 um keep-outs at the spine-side corners of pair 0 and the mesh fence's north-west corner; overflow moved into the mesh fence; not kept"
top_route_1,2026-12-23,cunene_sf,route,29.5,0.0,9.9,8,0,8079.8,53239,83.4,"global routes of top_grt_3; extracted, func mode; sign-off slack, electrical and clocks pass; hold buffers 0.82% of cell area; SLVT 9.8%"
top_place_8,2026-12-23,cunene_sf,place,33.3,,7.9,,,,,,"register files lowered onto the M4 tracks and M6 tracks added at the pins of banks 2 to 7; the placement of top_grt_2"
top_cts_4,2026-12-23,cunene_sf,cts,-41.5,-75.8,1.8,,,8234.7,52762,83.5,"tree of top_cts_3 on top_place_9; only scan_in[6] and scan_in[7] to their banks miss; clock gate's registers 11.5 ps after the others; SLVT 14.6%"
top_route_2,2026-12-23,cunene_sf,route,10.8,0.0,7.8,,0,8089.6,53426,83.4,"RTL with the reset bypass through kept AND cells, whole top flow again at 6 threads; SLVT 12.1%, hold buffers 1.10%; flat timing -3.4 ps on ack_resp[1] into the head"
top_ir_trial_1,2026-12-23,cunene_sf,route,-28.7,-626.8,-9.2,,,,,,"trial in a copy at 4 threads: M5 and M6 straps of the register files' own macro grid; drop at the register file rose from 5.8% to 14.2% (VDD) and 17.5% (VSS), and the acknowledge inputs missed; not taken"
bank_route_6,2026-12-23,sf_bank,route,-0.5,-0.5,6.5,538,0,1734.7,11971,65.6,"V1 rail cuts at one site (54 nm) against the abutment markers; placement of bank_route_5 unchanged; sign-off whole run PASS, setup +21.5 ps, hold +10.5 ps"
bank_eco_1,2026-12-23,sf_bank,eco,5.9,0.0,6.5,,0,1734.7,11971,65.6,"four victim-select cells from RVT to LVT on bank_route_6, no wire moved; sign-off whole run PASS, setup +25.5 ps, hold +10.5 ps, 52.8 mW"
top_route_3,2026-12-23,cunene_sf,route,22.1,0.0,6.1,16,0,8100.2,53357,83.4,"register files' own grid, M7 offset 4.0 um; IR 2.48% VDD and 2.70% VSS at the east register file, banks' terminals 2.1%; flat timing +5.7 ps; whole run stopped after ir"
top_route_4,2026-12-24,cunene_sf,route,17.1,0.0,10.6,15,0,8122.9,53826,83.4,"M8 and M9 at a 5.4 um pitch, bumps placed again; bank views of bank_eco_1; SLVT 10.6%, hold buffers 1.11%; flat timing +5.9 ps setup, +10.6 ps hold; whole sign-off run SIGNOFF PASS (setup +19.2 ps, hold +10.4 ps, IR 1.58% and 1.76%, 468.5 mW)"
bank_route_7,2026-12-24,sf_bank,route,-159.0,-11870.1,5.7,307,,1780.5,12471,65.9,"trial at 4 threads: soft placement blockage over the whole band; the shared logic went up the channels and their north ends overflowed; not kept (runs/bank_congestion.rst)"
bank_route_8,2026-12-24,sf_bank,route,-15.4,-120.8,2.1,23,,1775.6,12443,65.8,"trial at 4 threads: routing corridor in the band under the two middle macros (90.3 to 123.75 um); victim select short, every cell on it already LVT, so the ECO swapped none; not kept"
bank_route_9,2026-12-24,sf_bank,eco,8.1,0.0,3.7,11,,1785.0,12512,65.9,"trial at 4 threads: corridor of bank_route_8 with a 15 ps setup margin in the repairs; figures of the ECO stage report, no cell swapped"
bank_route_10,2026-12-24,sf_bank,route,-142.9,-12412.2,2.1,402,,1756.2,12138,65.7,"corridor of bank_route_9 with its edges on the macros' edges (8 nm wider) in the floorplan script; placement took the form of bank_route_7 at 4 and at 6 threads (-133.7 ps); corridor not kept"
top_place_10,2026-12-24,cunene_sf,place,36.4,0.0,8.1,,,8052.1,51751,83.4,"spine and channel repeaters of the bus plan, built after global placement on one trunk line; SLVT 8.2%"
top_cts_5,2026-12-24,cunene_sf,cts,-79.7,-215.3,2.4,,,8189.4,52724,83.5,"tree of top_cts_4 on top_place_10; SLVT 7.1%, hold buffers 0.56%"
top_grt_5,2026-12-24,cunene_sf,grt,-18.0,-18.0,1.2,801,,,,,"M3 cut by 80% in the spine and M2 in the whole north channel; 801 tracks over the adjusted capacity on 599 edges, all with free tracks, in the mesh corner (M2) and the spine's middle column (M3)"
top_route_5,2026-12-24,cunene_sf,route,-3.4,-3.4,7.8,801,0,8285.1,53458,83.5,"ack_id[6] into its mesh register; SLVT 11.7%, hold buffers 1.20%; flat timing -15.4 ps (ack_id[6]), so make bus-plan failed; two recall and five snoop stages over 100 um where legalization pushed their ends out of the head region"
top_place_11,2026-12-24,cunene_sf,place,32.1,0.0,7.0,,,8057.2,51753,83.4,"repeaters built after detailed placement, each net on its own lane of the trunk, channel corridor between the spine and the mesh fence; 945 repeaters; SLVT 7.8%"
top_cts_6,2026-12-24,cunene_sf,cts,-67.4,-115.7,6.6,,,8274.8,52889,83.5,"tree of top_cts_4 on top_place_11; SLVT 16.8%, hold buffers 0.63%"
top_grt_6,2026-12-24,cunene_sf,grt,-15.1,-15.1,1.3,515,,,,,"first route 337 tracks over on 330 edges, 515 on 489 after the repairs, all with free tracks, mostly M3 in the spine"
top_route_6,2026-12-24,cunene_sf,route,8.2,0.0,7.6,515,0,8281.3,53560,83.5,"SLVT 11.2%, hold buffers 1.19%; flat timing +3.1 ps setup (ack_node[7]), +7.6 ps hold; make bus-plan passes, every planned repeater in place, two snoop stages of 100.3 and 102.5 um"
top_place_12,2026-12-24,cunene_sf,place,-33.3,-464.3,12.4,,,8131.0,52479,83.4,"trial: one more repeater beside every gate or register that drives a planned tree (1,259 repeaters); foot paths miss; not kept"
top_route_7,2026-12-24,cunene_sf,route,6.4,0.0,3.7,489,0,,,,"trial of top_place_12 routed (cts -66.0 ps, grt -56.7 ps); one acknowledge stage of 208 um; not kept"
bank_route_11,2026-12-24,sf_bank,grt,,,,,,1704.6,,,"trial at 4 threads: region for the shared registers and their loads in the band east of x = 160.54 um and channel 3 up to 30.66 um; placed setup -62.0 ps; global route failed, 2,015 nets across the region's edge against 1,691 tracks"
bank_route_12,2026-12-24,sf_bank,route,-11.9,,10.9,851,,1642.7,,65.2,"trial at 4 threads: region in the band from x = 123.75 to 214.06 um"
bank_route_13,2026-12-24,sf_bank,route,0.1,,10.0,417,,,,,"trial at 4 threads: region in the band from 123.75 to 177.26 um and channel 2 up to 30.66 um at density 0.5"
bank_route_14,2026-12-24,sf_bank,route,-51.6,,11.5,713,,,,,"trial at 4 threads: region of bank_route_13 at density 0.35"
bank_route_15,2026-12-24,sf_bank,route,0.8,,9.8,684,,,,,"trial at 4 threads: region in channels 1 and 2, each up to 21.63 um"
bank_route_16,2026-12-24,sf_bank,route,-34.3,,6.8,346,,,,,"trial at 4 threads: region of bank_route_13 with the corridor of bank_route_8; least overflow of the region trials, 204 tracks at the macro edge x = 123 um and 104 at x = 177 um"
bank_route_17,2026-12-24,sf_bank,route,-4.6,,8.7,552,,,,,"trial at 4 threads: region of bank_route_15 at density 0.4 with the corridor"
bank_route_18,2026-12-24,sf_bank,route,-16.3,,4.7,1221,,,,,"trial at 4 threads: region of bank_route_16 reaching the east edge"
bank_route_19,2026-12-24,sf_bank,route,-16.6,,6.4,472,,,,,"trial at 6 threads: bank_route_16 with a 15 ps setup margin in the repairs; not kept, the bank stays bank_eco_1"
top_route_8,2026-12-24,cunene_sf,route,14.0,0.0,8.2,36,0,,54062,,"trial at 4 threads on the release flow without planned repeaters: region for the foot's issue, return and completion registers under the spine (17 rows at density 0.5) and the bank reset stages fixed beside their rst_n pins; global route -13.4 ps on scan_in[6] and scan_in[7]; SLVT 17.6%, hold buffers 0.90%"
top_place_13,2026-12-24,cunene_sf,place,,,,,,,,,"planned repeaters of top_route_6 with the foot region and reset stages of top_route_8; detailed placement's region check failed on one cell after the setup repair, which left no database"
top_grt_9,2026-12-24,cunene_sf,grt,-94.0,-208.4,3.2,,,8353.7,53346,83.6,"top_place_13 with the foot region at density 0.35 (placed +28.4 ps, hold +8.1 ps); figures of the tree stage; global route failed: 2,278 nets cross the edge of the spine from y = 72 to 165 um against 1,952 tracks with M3 cut by 80%, because every lookup, return and recall bit now runs from the foot"
top_place_14,2026-12-24,cunene_sf,place,26.1,0.0,4.6,,,8047.5,51707,83.4,"planned repeaters of top_route_6 and the bank reset stages fixed beside their rst_n pins, no foot region; SLVT 7.3%"
top_cts_8,2026-12-24,cunene_sf,cts,-60.1,-115.6,3.2,,,8193.6,52828,83.5,"tree of top_cts_4 on top_place_14; SLVT 7.6%, hold buffers 0.63%"
top_grt_10,2026-12-24,cunene_sf,grt,-71.6,-98.4,1.0,1503,,,,,"1,503 tracks over the adjusted capacity on 1,244 edges, all with free tracks, measured against M3 cut by 80% in the spine"
top_route_10,2026-12-24,cunene_sf,route,20.8,0.0,8.8,1503,0,8349.7,53694,83.6,"946 planned repeaters, all BUFx12f LVT, FIRM and dont_touch after routing, every stage within 100 um; flat timing +0.2 ps setup, +8.9 ps hold; sign-off slack -6.5 ps on scan_in[6] into bank 6 (func and capture, slow), read through the bank's timing view, so not kept; SLVT 16.3%, hold buffers 1.29%"
top_grt_11,2026-12-24,cunene_sf,grt,-42.0,,1.0,1570,,,,,"top_cts_8 with the repair after the global route aiming 25 ps further; 1,570 tracks over the adjusted capacity on 1,300 edges, all with free tracks"
top_route_11,2026-12-24,cunene_sf,route,50.2,0.0,8.8,1570,0,8330.2,53653,83.5,"kept for release 1.1; 946 planned repeaters as in top_route_10, every stage within 100 um; reset stages 3.7 to 3.8 um from their pins; SLVT 14.7%, hold buffers 1.30%; flat timing +5.9 ps setup (inside bank 7), +8.9 ps hold; insertion 599.9 ps, skew 56.4 ps"
bank_route_20,2026-12-24,sf_bank,route,-52.6,-1036.9,10.0,0,0,1653.4,11217,65.2,"release 1.2 RTL, first version: macro clock gates (ICGx8DC beside each clock pin) and the reduce in two levels, 72 wires a channel; early branch from clknet_0_clk without its top stage, lead 62.9 ps slow and 16.0 ps fast at the tree; no global-route overflow; the hit entry waited for the channels' key compare (key to wr_entry, 32 ends); not kept"
bank_route_21,2026-12-24,sf_bank,route,3.6,0.0,10.0,0,0,1709.5,11533,65.5,"each channel sends its hitting way's state and sharers apart, 105 wires a channel; lead 65.4 / 19.9 ps at the tree and 71.9 / 25.8 ps routed; hold buffers 1.99%; first-level logic 100% within its own pair (make channel-cells); the same floorplan at 4 threads gave the identical DEF, and router seed 7 other wires with the same slack and no violation"
bank_eco_2,2026-12-24,sf_bank,eco,3.6,0.0,10.0,,0,1709.5,11533,65.5,"threshold-swap ECO on bank_route_21 found no cell to swap (0 swaps, 4 in bank_eco_1); sign-off whole run: setup +16.0 ps, hold +9.9 ps, IR 0.38%, 30.63 mW, all checks but record pass before the record was renewed"
top_place_15,2026-12-24,cunene_sf,place,18.4,0.0,8.4,,,8029.4,51384,83.4,"bank views of bank_eco_2; the four register-file clock gates (ICGx8DC) fixed beside their pins; 946 planned repeaters as in release 1.1; SLVT 7.0%"
top_cts_9,2026-12-24,cunene_sf,cts,-61.8,-106.8,3.6,,,8201.8,52483,83.5,"register-file gates tapped 12 ps ahead of the registers' mean (-8.3 to +0.9 ps off the aim); the clk_axi gate 19.2 ps late after the reach doubling (109.5 ps at a 60 um reach); SLVT 13.3%, hold buffers 0.64%"
top_grt_12,2026-12-24,cunene_sf,grt,-29.4,-43.7,3.0,1445,,,,,"1,445 tracks over the adjusted capacity in the final congestion report, 1,899 after the incremental reroutes of the repair, all with free tracks"
top_route_12,2026-12-24,cunene_sf,route,23.0,0.0,4.0,1445,0,8364.4,53153,83.6,"946 planned repeaters, two snoop stages from the head's logic at 101.6 and 100.2 um; flat timing +3.6 ps setup (inside each bank, victim select) and +4.0 ps hold, insertion 581.1 ps, skew 49.7 ps; SLVT 15.6%, hold buffers 1.10%"
bank_route_22,2026-12-24,sf_bank,route,-20.4,-180.2,10.3,0,0,1733.9,11854,65.6,"bank_route_21 with every pin fixed at its release 1.1 place (place_pin from the 1.1 LEF); the tree builder spread the registers over 284 to 319 ps (skew 34.6 ps, 9.2 ps in bank_route_21); victim select to rt_vic_opcode; not kept"
bank_route_23,2026-12-24,sf_bank,route,-20.7,-263.2,8.6,1,0,1724.1,11674,65.6,"as 22 with the tree's skew bounded at 10 ps: registers at 305 to 311 ps, victim select still short; not kept"
bank_route_24,2026-12-24,sf_bank,route,-22.3,-464.1,8.6,0,0,1702.7,11386,65.5,"as 23 with a 15 ps setup margin in the repairs; not kept"
bank_route_25,2026-12-24,sf_bank,route,-7.6,-12.3,10.8,,0,1730.7,11816,65.6,"pins fixed, skew unbounded, 15 ps setup margin; three ends short (rt_way[0] -7.6 ps); the threshold-swap ECO found no cell to swap; hold buffers 3.22%; not kept"
bank_route_26,2026-12-24,sf_bank,route,-5.6,-27.2,10.6,,0,1742.3,12071,65.7,"as 25 with a 25 ps margin; hold buffers 3.28%; not kept"
bank_route_27,2026-12-24,sf_bank,route,6.9,0.0,5.4,0,0,1715.5,11633,65.5,"as 25 with a 35 ps margin; met, but its M6 pins reached 1 nm past the die edge (the pin's 69 nm width centred on a half nanometre); not kept"
bank_route_28,2026-12-24,sf_bank,route,-7.3,-47.6,9.9,0,0,1727.7,11752,65.6,"as 27 with each pin forced onto the die edge (M6 pins 70 nm wide); the 1 nm change moved the placement and setup by 14 ps; the same at 4 and 6 threads; not kept, the bank returns to bank_route_21 and its pins"
top_place_16,2026-12-25,cunene_sf,place,39.3,0.0,0.3,,,8155.6,52386,87.4,"foot band 30.528 um, channel 11.592 um, die 191,960 um2; foot region at density 0.6 (x 134.7 to 329.4 in the band, up to y 140.4 in the spine, 4 um lanes); port buffers in their regions; in-flight check +41.4 ps (release 1.2 placed: +18.4); SLVT 8.3%"
top_cts_10,2026-12-25,cunene_sf,cts,-41.6,-69.7,-1.8,,,8575.9,53419,87.6,"on top_place_16; insertion 541.8 ps mean at the slow corner (release 1.2: 567.6)"
top_grt_13,2026-12-25,cunene_sf,grt,-20.2,-560.8,-6.6,3486,,,,,"spine corridor from the band: 2,736 tracks over the cut M3 in the spine's lowest 115 um (release 1.2: 1,199) and 488 horizontal in the band at x 140 to 200, the west end of the foot region; not routed"
top_place_17,2026-12-25,cunene_sf,place,26.2,0.0,0.4,,,8133.2,52655,87.4,"foot region at density 0.55 (x 125.5 to 338.6, up to y 149.6, reach 137.1 um); in-flight check +56.7 ps, request +118.3, issue +43.8; SLVT 8.5%"
top_cts_11,2026-12-25,cunene_sf,cts,-52.4,-91.4,5.5,,,8515.3,53552,87.6,"on top_place_17; SLVT 24.6% after the tree's repair"
top_grt_14,2026-12-25,cunene_sf,grt,21.1,0.0,10.4,278,,,,,"spine corridor from the second pair; 141 tracks over in the spine's lowest 115 um (at its new edge, y 120 to 140), 8 in the band, 129 at the head; routed as top_route_13"
top_grt_15,2026-12-25,cunene_sf,grt,-9.7,-9.7,-10.6,593,,,,,"top_place_16 (density 0.6) with the corridor from the second pair: 160 tracks over in the lower spine, but still 298 horizontal in the band at the foot region's west end; not routed"
top_route_13,2026-12-25,cunene_sf,route,45.6,0.0,3.1,278,0,8425.4,54162,87.6,"on top_grt_14; sign-off PASS (29 checks, +47.7 / +7.3 ps, 280.17 mW, IR 0.91% / 1.02%); flat timing +3.6 / +3.9 ps; the pin placer had moved all 147 request and result pins against release 1.2, so not kept"
top_place_18,2026-12-25,cunene_sf,place,16.0,0.0,0.0,,,8150.5,52915,87.4,"as top_place_17 with the request and result pins at their release 1.2 places from flow/cunene_sf/south_pins.tsv; in-flight check +27.7 ps, issue registers +21.0 ps; SLVT 8.4%"
top_cts_12,2026-12-25,cunene_sf,cts,-47.9,-94.8,10.1,,,8302.2,53576,87.5,"on top_place_18; SLVT 11.8%, hold buffers 0.56%"
top_grt_16,2026-12-25,cunene_sf,grt,4.9,0.0,10.5,327,,,,,"217 tracks over the cut capacity in the spine's lowest 115 um (release 1.2: 1,199), 5 in the band, 103 at the head; the same at 4 and 8 threads"
top_route_14,2026-12-25,cunene_sf,route,18.1,0.0,4.9,327,0,8392.2,54055,87.5,"kept for release 1.3; final DEF 70ff624cf3c4 at 4 and 8 threads; flat timing +0.8 ps setup (ack_node[3] into its mesh register, behind 8 hold buffers) and +5.1 ps hold, insertion 571.5 ps, skew 50.6 ps; SLVT 15.9%, hold buffers 0.90%; bus plan tightest the acknowledge pins, +0.8 ps"
top_grt_17,2026-12-25,cunene_sf,grt,5.9,0.0,10.3,,,,,,"top_place_18 with a 5% slew margin in the repair after the global route; the bank pins' nets into the planned return repeaters were left as they were"
top_route_15,2026-12-25,cunene_sf,route,16.9,0.0,4.4,,0,8429.7,53880,87.6,"on top_grt_17; the worst of those nets read 323.8 ps of slew (spine_return_145_18283/A), worse than top_route_14; not kept"
top_eco_1,2026-12-25,cunene_sf,eco,18.1,0.0,4.9,,0,8392.8,54060,87.5,"slew ECO on top_route_14: five BUFx4f beside bank 0's return pins in two rounds, no load over 300 ps after it; same database at 4 and 8 threads; final DEF a471de6a2cb7; sign-off electrical, slack, power, routing, ir pass (+18.1 / +5.7 ps, 279.89 mW, IR 0.91% / 1.02%); kept for release 1.3"
top_place_19,2026-12-25,cunene_sf,place,-25.4,-223.3,0.0,,,8182.6,52635,87.4,"release 1.4: layer range for each long run set at placement (3,237 nets, M4 to M7), trees for nets over 94 um with their nets open to the repairs; 1,167 planned repeaters (release 1.3: 933), longest planned stage 98.5 um; runs/top_layer_trials.rst"
top_cts_13,2026-12-25,cunene_sf,cts,-1.5,-1.5,2.9,,,8308.5,53702,87.5,"on top_place_19; the tree's repair buffers took over the nets' ranges (3,292 nets ranged in the saved database)"
top_grt_18,2026-12-25,cunene_sf,grt,9.9,0.0,10.1,68,,,,,"ranges instead of corridor cuts; 68 tracks over the adjusted capacity (M4 47, M6 14, M2 6, M3 1), all in the foot band below y 12 um and on edges with free tracks; none in the spine, pin bands or channel (release 1.3: 327 over the cut capacity); fallback run on the same database with the hook empty: corridors cut, 388 over"
top_route_16,2026-12-25,cunene_sf,route,34.9,0.0,-3.1,68,0,8460.1,54544,87.6,"on top_grt_18; hold -3.1 ps at axi_wdata[10] into its AXI register (fast); 2 of 3,257 ranged nets with 0.2 um under their range beyond pin access (release 1.3's layout: 1,785 nets, 33,683 um); no pin over the slew ECO's target"
top_eco_2,2026-12-25,cunene_sf,eco,34.9,0.0,6.8,,0,,,,"on top_route_16: slew step adds nothing, hold step two BUFx2 ahead of w_data[10] and w_data[15]; flat timing +3.6 / +7.3 ps; not kept, 60 long-run nets over 100 um behind repair buffers (snoop net3581 184.5 um)"
top_eco_3,2026-12-25,cunene_sf,eco,34.9,0.0,6.9,,0,8469.7,54582,87.6,"on top_route_16: slew step nothing, length step 36 repeaters on bus nets over 98 um in two rounds, hold step two BUFx2; flat timing +3.6 / +7.5 ps; bus plan 0 departures, shares 100%, longest stage 97.9 um, acknowledge pins +29.5 ps; SLVT 14.3%, hold buffers 0.96%; final DEF 21fdd405bb5f; kept for release 1.4"
top_place_20,2026-12-26,cunene_sf,place,-116.5,-9276.1,0.9,,,8308.1,53569,87.5,"foot: replay loads the port register at the edge it becomes replay-ready; req_ready formed in the cycle from the check; req_ready -116.5 ps, replay key -77 ps; not kept"
top_place_21,2026-12-26,cunene_sf,place,-133.4,-11240.0,1.2,,,8416.5,54316,87.6,"dedicated compares for the wake-up in the check cycle; completion register through the predecessor compares into req_ready; not kept"
top_place_22,2026-12-26,cunene_sf,place,-64.4,-3797.7,0.1,,,9032.5,60276,87.9,"next cycle's wake-ups a cycle ahead, completing victim read out of the CAM; replay key select -64.4 ps, req_ready -51.7 ps; not kept"
top_place_23,2026-12-26,cunene_sf,place,,,,,,,,,"wake-ups from the predicted flip-flops; stopped by the placement check (one cell outside its region, DPL-0033); not kept"
top_grt_19,2026-12-26,cunene_sf,grt,,,,23392,,,,,"set's lookup in flight per entry; tree +13.4 ps; first global route 23,392 tracks over the adjusted capacity, x 160 to 200 um of the foot band over the table's keys; stopped"
top_grt_20,2026-12-26,cunene_sf,grt,,,,3385,,,,,"two of the table's place compares shared or registered; 3,385 tracks over at x 200 to 220 um; stopped"
top_grt_21,2026-12-26,cunene_sf,grt,,,,6665,,,,,"younger compares dropped, blockers as entry numbers; tree -4.7 ps; 6,665 tracks over at x 260 to 280 um over the age matrix; stopped"
top_grt_22,2026-12-26,cunene_sf,grt,,,,2255,,,,,"as top_grt_21 at a foot density of 0.50 (worktree trial); tree +1.3 ps; 2,255 tracks over; stopped"
top_place_24,2026-12-26,cunene_sf,place,-35.8,-194.1,0.2,,,8798.9,56201,87.8,"CAM match of the completing index in place of the CAM read-out (3,066 generic gates added to the foot, 6,900 fewer than top_grt_21); tree -26.7 ps / +10.0 ps (top_cts_14)"
top_cts_14,2026-12-26,cunene_sf,cts,-26.7,-35.8,10.0,,,8904.3,57306,87.8,"on top_place_24"
top_grt_23,2026-12-26,cunene_sf,grt,-15.4,-15.4,10.1,219,,,,,"on top_cts_14; first global route 219 tracks over the adjusted capacity, all in the foot band (M2 42, M3 3, M4 100, M5 1, M6 73); setup -15.4 ps from req_addr into hit_ahead"
top_route_17,2026-12-26,cunene_sf,route,-0.3,-0.3,8.8,219,0,9061.8,58818,87.9,"on top_grt_23; no router marker"
top_eco_4,2026-12-26,cunene_sf,eco,-0.5,-0.5,8.7,,0,,,,"on top_route_17: slew none, length 42 repeaters, hold none; req_ready -1.6 ps; threshold step (RVT to LVT, LVT to SLVT) 13 cells, -0.5 ps; not kept"
top_eco_5,2026-12-26,cunene_sf,eco,7.4,0.0,8.6,,0,,,,"as top_eco_4 with a setup step sizing 68 cells; sign-off slack alone +2.7 / +9.5 ps; flat timing -6.5 ps (req_addr into hit_ahead) and -5.6 ps (acknowledge inputs); not kept"
top_eco_6,2026-12-26,cunene_sf,eco,5.7,0.0,5.3,,0,9074.1,58861,87.9,"threshold and setup steps to 25 ps: 60 threshold swaps (48 acknowledge hold buffers to LVT), 15 cells sized, a clock delay ahead of hit_ahead; flat timing +3.6 / +5.3 ps; final DEF ccf665ff915e"
top_eco_7,2026-12-26,cunene_sf,eco,5.6,0.0,5.3,,0,9075.1,58865,87.9,"as top_eco_6 with the length step on the stage list, measured pin to pin: 46 repeaters, the 4 more on two snoop nets from the recall register (102.4 and 100.5 um) and two completion nets (139.3 and 107.0 um); 61 threshold swaps that pass by the planned repeaters, 15 cells sized, a clock delay ahead of hit_ahead; no stage of the planned buses over 98 um after the ECO; flat timing +3.6 / +5.3 ps; final DEF 94c412e5b3fb"
