run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cell_area_um2,note
rob_vault-place-1,uncommitted,rob_vault,8_dpl,-60.1,-47183.1,-10.2,,,10000.7,3444.5,"worst setup slack at SS with ideal clocks; scan_en left free in the flow was timed as a functional input, and every path to a scan enable failed"
rob_vault-place-2,uncommitted,rob_vault,8_dpl,130.6,0.0,-10.4,,,10004.5,3462.5,"scan_en setup cut in the flow only; worst path order_lists head_ready through the retire pick to slot_state retired_q"
rob_vault-place-3,uncommitted,rob_vault,8_dpl,172.2,0.0,-10.5,,,9943.5,3425.7,"repair may resize scan flops and clock gates; worst path readout out_header to its port"
rob_vault-route-3,uncommitted,rob_vault,global_route,139.0,0.0,,0,,9943.5,3425.7,"trial global route of place-3, 28.9% of the M2 to M6 resources used"
rob_vault-place-4,uncommitted,rob_vault,8_dpl,135.0,0.0,-10.5,,,9943.5,3428.2,"header channel 6.0 to 7.5 um for its hold buffers; worst path completion_writer flit select to order_lists head_ready, 17 cells; hold misses are the vault inputs' -30 ps minimum, left for repair after the tree"
rob_vault-route-4,uncommitted,rob_vault,global_route,100.6,0.0,,0,,9943.5,3428.2,"trial global route of place-4"
tanager_rob-place-1,uncommitted,tanager_rob,8_dpl,73.9,0.0,19.8,,,70179.1,7525.0,"worst setup slack at SS with ideal clocks; partition views from its global placement before repair, so only a trial of the floorplan"
tanager_rob-place-2,uncommitted,tanager_rob,8_dpl,12.5,0.0,16.0,,,70185.5,7257.0,"views from the partition's detailed placement; top-edge pins drifted, core_clk 9 um off the center; worst path response_merge grant to last_grant, 23 cells"
tanager_rob-place-3,uncommitted,tanager_rob,8_dpl,45.4,0.0,15.7,,,69833.8,7516.6,"top-edge pins placed outwards from core_clk at the center; worst path response_merge lane 3 beat_first to last_grant, 20 cells"
tanager_rob-route-3,uncommitted,tanager_rob,global_route,,,,1595,,69833.8,7516.6,"trial global route of place-3 at 0.3 adjustment: every overflow lies across staging column 0 (x 260 to 280 um), M6 813, M4 345, M2 320, M3 100; timing not read"
tanager_rob-place-4,uncommitted,tanager_rob,8_dpl,64.0,0.0,18.0,,,71734.1,7264.3,"band 45.36 um (168 rows) in place of 42.12, for the wires that cross the staging macros on M6; worst path response_merge grant[3] to last_grant[1], 20 cells"
tanager_rob-route-4,uncommitted,tanager_rob,global_route,-146.3,-775.9,19.0,0,,71734.1,7264.3,"trial global route of place-4 at 0.3 adjustment, no repair after it; only the write arbitration of response_merge (grant to grant and last_grant) misses, by up to 146 ps"
tanager_rob-place-5,uncommitted,tanager_rob,8_dpl,23.2,0.0,18.9,,,71734.1,7264.5,"as place-4 on the partition's views of 07:19; worst path response_merge grant[3] to last_grant[1], 19 cells; same floorplan, so the 41 ps against place-4 is placement spread on this loop"
tanager_rob-route-5,uncommitted,tanager_rob,global_route,-140.7,-820.5,20.0,0,,71734.1,7264.5,"trial global route of place-5 at 0.3 adjustment, no repair after it; 9 endpoints miss: grant[0:3] and last_grant[0:2] by 62 to 141 ps, write_data[183] and [181] by 43 and 18 ps"
rob_vault-place-5,uncommitted,rob_vault,8_dpl,102.5,0.0,-10.4,,,9993.0,3442.3,"placement again on the changed partition RTL; worst setup slack at SS with ideal clocks"
rob_vault-cts-1,uncommitted,rob_vault,9_cts,102.6,0.0,5.3,,,9943.5,3754.7,"first tree, on place-4: macros fed by BUFx4 at level 1 came 87 ps late, and the SDC's reading restored the platform's clock wire estimate; 2996 hold buffers, skew 122 ps at SS"
rob_vault-cts-2,uncommitted,rob_vault,9_cts,78.8,0.0,-0.8,,,9993.0,3672.4,"M5 clock estimate after the SDC, macros fed by arrival with BUFx12; 1669 hold buffers; hold is the FF figure; skew 54 ps at SS, port skew 22.5 ps"
rob_vault-grt-1,uncommitted,rob_vault,10_grt,71.1,0.0,-25.7,0,,9993.0,3699.8,"gate tree leaves of 20 gates over 40 um: clock slew 60.3 ps at TT, and legalizing the repairs moved registers whose clock wires then ran late; hold is the FF figure"
rob_vault-grt-2,uncommitted,rob_vault,10_grt,52.2,0.0,8.2,0,,9993.0,3736.9,"gate clusters of 10 over 20 um, ICGx3 above 8 registers, two repair rounds; 32.5% of M2 to M6 used; hold is the FF figure"
rob_vault-route-5,uncommitted,rob_vault,11_route,52.1,0.0,5.3,0,0,9993.0,3736.9,"routed clean in 13.5 min on 8 threads, extracted; hold is the FF figure; sign-off failed electrical (6 pins at 331.7 ps slew, 320 allowed) and ir (1.033% at the bank 1 lane 0 macro clock buffer, 4.7 um from its strap)"
tanager_rob-place-6,adfb7d4,tanager_rob,8_dpl,11.6,0.0,15.6,,,71912.3,9335.7,"first placement of the lanes that take beats on consecutive cycles, 45,261 cells; the synchronizer gated by its pin first gave -255.2 ps from fabric_rst_n to ahb_hreadyout, gone once the gate was removed; worst path rsp_ready to the header FIFO count, 15 cells"
rob_vault-grt-3,uncommitted,rob_vault,10_grt,,,,0,,9993.0,,"macro clock buffers on their channel strap, 10% slew margin in repair; the flow's tree check refused 32.9 ps of port skew at SS on readout/out_last: the ungated registers ran 29 ps after the gated ones"
rob_vault-grt-4,uncommitted,rob_vault,10_grt,70.9,0.0,8.0,0,,9993.0,3717.6,"tree delay buffer sized to balance gated and ungated registers; the tree check refused 64.7 ps of clock slew at TT behind a gate 27 um from its registers; hold is the FF figure"
rob_vault-cts-3,uncommitted,rob_vault,9_cts,66.3,0.0,0.7,,,9993.0,3663.4,"every gate moved to the middle of its registers; 1543 hold buffers; skew 75 ps, port skew 15.3 ps at SS; hold is the FF figure"
rob_vault-grt-5,uncommitted,rob_vault,10_grt,71.4,0.0,8.1,0,,9993.0,3716.2,"522 more hold buffers in two rounds; port skew 22.9 ps at FF, clock slew 43.4 ps at TT; hold is the FF figure"
rob_vault-route-6,uncommitted,rob_vault,11_route,69.1,0.0,0.3,0,0,9993.0,3716.2,"routed clean in 15.6 min on 8 threads, extracted; hold is the FF figure"
rob_vault-final-1,uncommitted,rob_vault,12_final,69.6,0.0,7.5,0,0,9993.0,3718.7,"after the ECO (2 slew and 31 hold buffers, 66 nets rerouted); sign-off: slack, clocks, electrical, ir (0.83%), drc, lvs and routing pass; only the bench's tagstall run fails; hold is the FF figure"
tanager_rob-cts-3,uncommitted,tanager_rob,9_cts,6.2,0.0,1.9,,,83316.9,9879.0,"lane RTL of 13:29; tree with gated branches balanced, early branches padded and wide leaves split; 2,413 hold buffers; core_clk skew 77.8 ps and port skew 46.0 ps at SS (placement estimate); clock slew 60.3 ps at TT"
tanager_rob-route-6,uncommitted,tanager_rob,global_route,-28.9,-79.3,-81.7,,,83316.9,9976.3,"global route of cts-3 with two repair rounds; core_clk 413 to 584 ps at SS, the late tail on two clock nets that cross staging banks 1 and 2 and were routed round the macros' top edge; hold misses at FF between registers of one lane on either side of the banks; port skew 37.8 ps, clock slew 73.1 ps at TT; overflow not recorded"
tanager_rob-cts-4,uncommitted,tanager_rob,9_cts,,,,,,83316.9,,"channel copies, 20 registers a gate, and every clock driver over 20 ps late moved up a level: the upper nets slowed, skew 167.8 ps, port skew 95.4 ps at SS, 6,650 hold buffers; not routed"
tanager_rob-cts-5,uncommitted,tanager_rob,9_cts,12.9,0.0,3.2,,,83316.9,10008.8,"channel copies and 20 registers a gate, no drivers moved: skew 72.6 ps, port skew 38.8 ps at SS (tag_return), clock slew 39.2 ps at TT, 3,375 hold buffers"
tanager_rob-cts-6,uncommitted,tanager_rob,9_cts,17.1,0.0,1.9,,,83316.9,10100.2,"as cts-5 with late port drivers moved up a level: 44 moved, mostly onto one ungated net that also fed three staging macros, skew 107.2 ps, port skew 59.3 ps at SS, 3,474 hold buffers"
tanager_rob-route-7,uncommitted,tanager_rob,global_route,-81.8,-189.2,-70.5,0,,83316.9,10100.2,"global route of cts-6 before repair, stopped: late launch registers on the overloaded ungated branch"
tanager_rob-cts-7,uncommitted,tanager_rob,9_cts,6.2,0.0,3.0,,,83316.9,10496.5,"top RTL of 15:18; staging macro buffers beside their feeds: macro clock pins 80 ps late at FF, 279 macro pins in hold repair, 3,891 hold buffers; port skew 30.5 ps at SS"
tanager_rob-cts-8,uncommitted,tanager_rob,9_cts,7.5,0.0,5.4,,,83316.9,10418.8,"macro buffers at the macros on gated feeds, one each, and BUFx2 steps for the gated balance (-2.5 ps): 2,629 hold buffers, 14 macro pins; port skew 41.7 ps at SS, a level-3 buffer padded at its input"
tanager_rob-cts-9,uncommitted,tanager_rob,9_cts,52.1,0.0,0.1,,,83316.9,9417.8,"committed top RTL of 15:47, 37,896 cells; padding ahead of registers where a driver also feeds the tree; port skew 41.7 ps at SS, an ungated parent driving 19 split leaves; 3,000 hold buffers"
tanager_rob-route-8,uncommitted,tanager_rob,global_route,-24.1,-102.7,-35.5,0,,83316.9,9417.8,"global route of cts-9 before repair, stopped for cts-11; no clock net detoured"
tanager_rob-cts-10,uncommitted,tanager_rob,9_cts,,,,,,83316.9,,"parents of split leaves split too; a delay cell drove 16 registers at 67 ps slew at TT; port skew 41.4 ps at SS"
tanager_rob-cts-11,uncommitted,tanager_rob,9_cts,24.9,0.0,1.2,,,83316.9,9427.7,"the driver's own size next to the registers; skew 68.8 ps, port skew 34.9, 27.1 and 23.5 ps at SS, TT and FF (response_port skid_data), clock slew 44.9 ps at TT; 3,051 hold buffers"
tanager_rob-route-9,uncommitted,tanager_rob,global_route,0.0,0.0,-12.7,0,,83316.9,9577.2,"global route of cts-11, M2 to M7 at 0.2 adjustment, two repair rounds: SS setup +3.8 ps, FF hold -12.7 ps on one scan path (write_data[27] to [37]); before repair -38.8 ps (TNS -219.4) and -31.2 ps; port skew 49.0 ps, clock slew 48.3 ps at TT"
tanager_rob-route-10,uncommitted,tanager_rob,11_route,0.0,0.0,-11.2,,0,83316.9,9577.2,"detailed route of route-9 on 8 threads, 49 minutes, 25,377 violations after the first pass and 0 at the end; no antenna rule in the kit; own extraction: SS setup +0.8 ps, FF hold -11.2 ps at 4 endpoints"
tanager_rob-final-1,uncommitted,tanager_rob,final,0.8,0.0,-11.2,,0,83316.9,9459.9,"sign-off in three runs: drc (177 of 885 windows), routing, lvs, clocks (port skew 50.7 ps of 58.8, slew 45.3 ps) and timing setup pass; hold misses at 4 endpoints by up to 11.2 ps at FF, 191 slew misses (test_mode unbuffered, gate clones' SE), IR drop 11.2% VDD and 9.2% VSS at 289 mW"
tanager_rob-ir-1,c697f2d,tanager_rob,ir,,,,,,,,"first grid (M7 0.544 um at 10.8, M8 and M9 1.6 um at 21.6), two bump rows, on the final database: VDD 11.21%, VSS 9.17%, as sign-off read it (11.2%, 9.2%)"
tanager_rob-ir-2,uncommitted,tanager_rob,ir,,,,,,,,"placement of final-1 regridded: M7 pairs at 2.7 um, M8 and M9 1.8 um wide at 5.6 um, two rows: VDD 2.98%, VSS 1.99%"
tanager_rob-ir-3,uncommitted,tanager_rob,ir,,,,,,,,"as ir-2 with M7 pairs at 1.62 um (0.1 um apart): VDD 2.28%, VSS 1.53%; at 5.4 um 4.01% and 2.78%"
tanager_rob-ir-4,uncommitted,tanager_rob,ir,,,,,,,,"as ir-3 with three bump rows, VDD column at the die's centre: VDD 2.01%, VSS 1.12%; M7 pairs at 1.36 um gave VDD 1.90% with M7 closed to signals"
tanager_rob-ir-5,766ad2c,tanager_rob,ir,,,,,,,,"as ir-4 with the die's centre midway between a VDD and a VSS column: VDD 1.89% (u_vault0), VSS 1.89% (u_vault3)"
tanager_rob-cts-12,766ad2c,tanager_rob,9_cts,30.4,0.0,3.7,,,83316.9,9074.1,"RTL of cef8c1b (38,352 cells), the new grid and test_mode's port buffer; 1,610 gate clones, 3,401 hold buffers; flow port skew 37.0 ps at SS (response_port rsp_data); partition registers -4.2, +12.0 and +21.8 ps from the top's mean at SS, TT and FF; 5 minutes on 8 threads"
tanager_rob-route-11,766ad2c,tanager_rob,global_route,24.6,0.0,7.2,0,,83316.9,9245.4,"global route of cts-12 with test_mode freed for repair_design; before repair SS setup -25.7 ps (TNS -109.5), FF hold -23.5 ps; two rounds: 2,242 hold buffers; M7 capacity 247,278 after the denser straps, 2,283 used; the own skew script put u_vault0 and u_vault3's clock pins 12 to 17 ps after u_vault1 and u_vault2 at SS"
tanager_rob-route-12,766ad2c,tanager_rob,11_route,46.9,0.0,-5.4,,0,83316.9,9245.4,"detailed route of route-11 on 8 threads, 58 minutes, 22,995 violations after the first pass and 0 at the end; own extraction: SS setup +46.9 ps, hold +7.7, +4.4 and -5.4 ps at SS, TT and FF (3 endpoints at FF, scan_in to status_sync and u_vault2); 22 pins over the 320 ps slew limit, worst 367.5 ps; port skew 51.5 ps at SS"
tanager_rob-eco-0,c697f2d,tanager_rob,13_eco,,,,,,83316.9,,"the same ECO on route-10 at 4 threads (213 hold buffers, 2,889 nets): DRT-1231 on lane[2] input_data[114] SE at 60% of the first pass, and the second route was stopped for the memory of route-12 and eco-1; 29.7 GB"
tanager_rob-eco-1,be0f695,tanager_rob,13_eco,,,,,,83316.9,,"ECO on route-12, 8 threads: repair_design put 47 buffers on 48 slew misses, hold repair 170 buffers at an 8 ps margin; 217 new cells, 2,234 nets routed again with the nets of 1,089 neighbouring cells; detailed route met DRT-1231 on response_merge lane[1] beats.entries[524] SE in its third pass (832 violations left), the fallback took that net's wire off and started again, and the run was stopped 30 minutes into the second route for lack of time; 35 GB; not used"
tanager_rob-final-2,be0f695,tanager_rob,final,46.9,0.0,-5.3,,0,83316.9,9128.1,"route-12 without the ECO; sign-off of every check in 38 minutes on 8 threads: 26 passed, slack and electrical open (hold -5.3 ps at 3 endpoints at FF from scan_in ports; 22 slew pins at SS, worst 367.5 ps), levels failed on the partition's older report; IR drop 1.90% VDD and 1.89% VSS, power 288.7 mW, port skew 51.5 ps, DRC 0 on 177 of 885 windows, LVS clean; flat timing SS setup +15.9 ps, FF hold +3.8 ps"
tanager_rob-eco-2,uncommitted,tanager_rob,13_eco,,,,,,83316.9,,"targeted ECO on route-12, 8 threads: 23 drivers to SLVT and 13 buffers for slew (pins held to 310 ps), 22 delay cells for hold under 5 ps at FF; 35 new cells, 69 nets routed again; detailed route met DRT-1231 in its third pass in rounds 1 and 2 (response_merge lane[0] headers write_data[32] SI, then entry[2].value[34] SE), round 3 passed that pass but stayed at 216 violations from its fourth pass to its 64th, and its DRC report was not written (an unsubstituted path); 35 GB; not used"
tanager_rob-route-13,c1c9f97,tanager_rob,11_route,48.1,0.0,0.3,,0,83316.9,9248.5,"detailed route of route-11 with the ECO plan of route-12 made first (23 SLVT swaps, 13 slew buffers, 22 delay cells; 35 new cells, legalized within 2.6 um of their places); 67 minutes on 8 threads, 23,243 violations after the first pass and 0 at the end; own extraction: SS setup +48.1 ps, hold +4.8, +5.8 and +0.3 ps at SS, TT and FF; 28 pins over 320 ps at SS, 25 of them lane 2's clock gate test enables (worst 384.5 ps), 3 the plan's own BUFx4f buffers on nets to partition pins; port skew 50.7 ps at SS"
tanager_rob-final-3,c1c9f97,tanager_rob,final,48.1,0.0,0.25,,0,83316.9,9131.3,"route-13 (ECO plan routed afresh); sign-off of every check in about 38 minutes on 8 threads: 27 passed, electrical open on slew (24 pins over 320 ps at SS, 21 at TT, 25 at FF, worst 384.5 ps, lane 2's clock gate test enables), slack failed only on the pending hold row that nothing fell under; with that row taken out, --only slack,electrical: slack passes and electrical is open; setup +48.1 ps at SS, hold +0.25 ps at FF (scan_in[39] to u_vault3), +4.9 ps at SS, in both modes; IR drop 1.90% VDD and 1.89% VSS, power 288.7 mW, port skew 50.7 ps, clock slew 45.3 ps at TT, DRC 0 on 177 of 885 windows, LVS clean; flat timing SS setup +12.8 ps, FF hold +5.6 ps"
tanager_rob-eco-plan-2,af92ec1,tanager_rob,13_eco_plan,,,,,,83316.9,,"second round of the ECO plan, read from route-13 in 4 minutes on 8 threads: slew held to 288 ps with partition pins at the kit's 320 ps, 36 SLVT swaps, 106 buffers on 25 nets (groups of 20 um with a buffer each and repeaters at most 70 um apart, or a buffer beside a weak driver), 214 delay cells (hold to 5 ps, 8 ps where setup at SS has 60 ps to spare); 356 edits, 414 with the first round"
tanager_rob-route-14,af92ec1,tanager_rob,11_route,50.5,0.0,4.2,,0,83316.9,9276.5,"detailed route of route-11 with both plan rounds made first (355 new cells, 320.6 um of legalizer displacement in all); 72 minutes on 8 threads, 23,537 violations after the first pass and 0 at the end; own extraction: SS setup +50.5 ps, hold +23.1, +16.0 and +4.2 ps at SS, TT and FF; no pin over its slew limit, no partition input pin over 320 ps (13 in route-13, up to 817 ps); port skew 49.2 ps at SS"
tanager_rob-final-4,af92ec1,tanager_rob,final,50.5,0.0,3.9,,0,83316.9,9159.2,"route-14; sign-off of every check in 46 minutes on 8 threads: SIGNOFF PASS, 29 passed, in both modes; setup +50.5 ps at SS, hold +3.9 ps at FF, +22.8 ps at SS; worst slew 291.2 ps at SS; IR drop 1.90% VDD and 1.89% VSS, power 288.7 mW, port skew 49.2 ps, clock slew 43.9 ps at TT, DRC 0 on 177 of 885 windows, LVS clean; flat timing SS setup +16.1 ps, hold +23.8 ps, FF hold +6.1 ps"
rob_vault-grt-6,uncommitted,rob_vault,10_grt,,,,3,,9993.0,,"rebudgeted constraints, frozen outline, setup margin 15 ps, hold 15 ps at the tree and global route: 2,234 hold buffers at the tree; first global route 3 over capacity on M3 and M5 at the mouth of bank 2's channel; again with the first route allowed to overflow, repair_design ran 18 minutes with no progress and was stopped"
rob_vault-grt-7,uncommitted,rob_vault,10_grt,,,,1,,9993.0,,"hold 8 ps up to global route (1,309 hold buffers at the tree); 1 over capacity on M3 at the same mouth"
rob_vault-grt-8,uncommitted,rob_vault,10_grt,,,,0,,9993.0,,"M3 held back at 0.25; the tree check refused 75.3 ps of clock slew at TT (37.5 at the tree), a leaf buffer of 21 registers round the header table and bank 2's lane 0"
rob_vault-grt-9,uncommitted,rob_vault,10_grt,,,,1,,9993.0,,leaf clusters of 20 um; 1 over capacity on M5 at the same mouth
rob_vault-grt-10,aa817b1,rob_vault,10_grt,44.3,0.0,8.2,0,,9993.0,,"M5 held back at 0.15; 497 hold buffers in two rounds; clock slew 41.5 ps at TT, port skew 18.3 ps at SS; hold is the FF figure"
rob_vault-route-7,aa817b1,rob_vault,11_route,26.1,0.0,2.7,0,0,9993.0,3719.1,"13.4 minutes of routing on 8 threads, 16.4 with extraction and fill, clean; two pins at 321.8 and 320.5 ps of slew; hold is the FF figure"
rob_vault-eco-2,aa817b1,rob_vault,13_eco,,,,,40,9993.0,,"hold to 12 ps: 255 hold buffers, 511 nets routed again; DRT-1231 at an order list flop's SE pin in the third pass, then with that cell's nets taken up 40 spacing violations between clock nets and the rails on M1 and M2 from the fifth pass to the 64th; not used"
rob_vault-eco-3,uncommitted,rob_vault,13_eco,,,,,0,9993.0,,"hold to 8 ps: 30 hold buffers, 62 nets routed clean; the final stage's check then found payload_store/_1949_/A at 322.1 ps and one more pin over 320 ps; not used"
rob_vault-eco-4,a948163,rob_vault,13_eco,,,,,0,9993.0,,"8 slew drivers to SLVT, 30 hold buffers, 82 nets routed clean in 9 minutes"
rob_vault-final-2,a948163,rob_vault,12_final,27.1,0.0,4.1,0,0,9993.0,3721.4,"sign-off of every check in 14 minutes on 4 threads: SIGNOFF PASS, 28 passed; setup +27.1 ps at SS; hold +8.0 ps at FF in func and +4.1 ps in scan_shift (out_credit, whose shift budget's minimum is -15 ps and which the flow's func-only hold repair does not see); power 62.2 mW; DRC 0 on 36 of 120 windows; flow's clock slew 42.6 ps at TT; hold is the worst of both modes at FF"
tanager_rob-grt-trial-1,2929e77,tanager_rob,10_grt,16.8,0.0,13.5,0,,83316.9,10428.7,"trial on the 32-header RTL with partition views from rob_vault-route-7 before its ECO, in a separate checkout: slew and load margins of 20%, hold to 15 ps; 59,012 cells; 686 hold buffers in the second round; port skew 54.4 ps at SS (flow's warning at 30, sign-off's limit 58.8), clock slew 45.2 ps at TT; 40 minutes on 8 threads; hold is the FF figure"
tanager_rob-route-trial-1,2929e77,tanager_rob,11_route,32.8,0.0,-3.8,,0,83316.9,,"detailed route of grt-trial-1 in 81 minutes on 8 threads with a CI run beside it, clean; own extraction: setup +32.8 ps at SS, hold -3.8 ps at SS (scan_in[50] into lane 0's beats), +1.0 at TT, -1.5 ps at FF (scan_in[25] into u_vault2); every hold miss is a scan input; port skew 41.6 ps at SS, clock slew 45.1 ps at TT; hold is the worst corner's"
tanager_rob-eco-trial-1,2929e77,tanager_rob,13_eco,32.8,0.0,-3.8,,,83316.9,,"the ECO by query on route-trial-1 in 5 minutes on 8 threads: 9 swaps (3 drivers to SLVT, 3 buffers to LVT then SLVT) for slew, no new cell; left 48 pins between 304 and 314 ps (none over 320), test enables of clock gate copies on 68-pin nets and one partition output, and 5 scan-input hold endpoints at -3.8 to -0.1 ps whose paths hold no cell to slow"
rob_vault-eco-5,9b057e2,rob_vault,13_eco,,,,,0,9993.0,,"hold against the stricter minimum of func and scan_shift for each port group: 8 slew drivers to SLVT, 32 hold buffers, 86 nets routed clean in 9 minutes on 8 threads"
rob_vault-final-3,9b057e2,rob_vault,12_final,27.0,0.0,8.0,0,0,9993.0,3651.3,"sign-off of every check in 15 minutes on 4 threads: SIGNOFF PASS, 28 passed; setup +27.0 ps at SS; hold +8.0 ps at FF in both modes (scan_shift was +4.1); port skew 21.0 ps; IR 0.76% VDD, 0.67% VSS; power 62.2 mW; DRC 0 on 36 of 120 windows; the clean build at 9b057e2 made identical views"
tanager_rob-grt-5,9b057e2,tanager_rob,10_grt,2.0,0.0,14.9,0,,83316.9,10565.3,"on rob_vault-final-3's views: 60,975 cells; 7,162 and 709 hold buffers in two rounds to 15 ps; worst setup rsp_ready to response_merge headers read pointer, behind two hold buffers; port skew 28.2 ps at SS; clock slew 50.4 ps at TT; 59 minutes on 8 threads beside the clean build, which repeated it exactly"
tanager_rob-route-5,9b057e2,tanager_rob,11_route,-2.1,-2.1,1.8,,0,83316.9,,"the clean build's detailed route of grt-5 in 69 minutes with extraction on 8 threads, clean; own extraction: setup -2.1 ps at SS (rsp_ready through two hold buffers into response_merge's header read pointer), hold +1.8 ps at FF; port skew 21.4 ps at SS; clock slew 50.0 ps at TT; no scan input among the hold paths under 5 ps; hold is the FF figure"
tanager_rob-eco-5,40960b4,tanager_rob,13_eco,7.2,0.0,1.8,,,83316.9,,"ECO by query on route-5 with the setup pass and the data-path fix, 5 minutes on 8 threads: 5 slew, 1 hold and 2 setup swaps, no new cell; left 4 test-enable pins at 306 to 309 ps and 10 hold endpoints at +1.8 to +4.9 ps with no cell to slow; the clean build's ECO at 9b057e2 had made the 5 slew swaps alone and left setup at -2.1 ps; setup and hold are sign-off's"
tanager_rob-final-5,40960b4,tanager_rob,12_final,7.2,0.0,1.8,0,0,83316.9,10448.1,"sign-off of every check in 48 minutes on 8 threads: SIGNOFF PASS, 29 passed; setup +7.2 ps at SS, hold +1.8 ps at FF in both modes; scan_shift setup +794.3 ps; port skew 21.4 ps at SS; clock slew 50.0 ps at TT; IR 1.90% VDD, 1.90% VSS; power 290.7 mW; DRC 0 on 177 of 885 windows; 60,977 cells; flat timing +0.1 ps setup at SS and +1.8 ps hold at FF; hold is the worst of both modes at FF"
rob_vault-final-4,560aa19,rob_vault,12_final,29.0,0.0,7.9,0,0,9993.0,3651.4,"the release build's partition (make signoff from a clean clone at 560aa19, 8 threads): identical to final-3 up to detailed placement, not byte for byte after; ECO 33 hold buffers and 1 slew buffer; sign-off of every check in 451 s: SIGNOFF PASS, 27 passed with the lock check not applicable in the clone; --release run: SIGNOFF PASS, 29 passed; setup +29.0 ps at SS, hold +7.9 ps at FF in both modes; port skew 20.4 ps (FF); clock slew 42.6 ps at TT; IR 0.76% VDD, 0.67% VSS; power 62.2 mW; DRC 0 on 36 of 120 windows; views with derate-corrected check arcs and an early library"
tanager_rob-grt-6,560aa19,tanager_rob,10_grt,2.5,0.0,14.7,0,,83316.9,10561.4,"on rob_vault-final-4's views with their early library: 60,895 cells; 157 and 720 hold buffers in two rounds to 15 ps; worst setup u_vault0 out_valid to response_merge last_grant; 3,183 s on 8 threads"
tanager_rob-route-6,560aa19,tanager_rob,11_route,13.2,0.0,7.1,,0,83316.9,10561.4,"detailed route of grt-6 in 5,290 s on 8 threads, 0 violations; own extraction: setup +13.2 ps at SS, hold +7.1 ps at FF"
tanager_rob-eco-6,560aa19,tanager_rob,13_eco,13.2,0.0,7.1,,,83316.9,,"ECO by query on route-6, 294 s: 6 slew swaps, no hold or setup miss to mend; left 8 pins at 305 to 308 ps behind one SLVT BUFx5"
tanager_rob-final-6,560aa19,tanager_rob,12_final,12.8,0.0,7.1,0,0,83316.9,10444.1,"the release build's top: sign-off of every check in 2,658 s on 8 threads: SIGNOFF PASS, 29 passed; --release run (2,899 s): SIGNOFF PASS, 30 passed; setup +12.8 ps at SS (rsp_ready to response_merge's header read pointer), hold +7.1 ps at FF in both modes (a tag_return register to a header entry's scan input); scan_shift setup +799.7 ps; port skew 26.2 ps at SS; clock slew 44.9 ps at TT; IR 1.8999% VDD, 1.8963% VSS; power 291.1 mW; DRC 0 on 177 of 885 windows; 60,897 cells; flat timing +5.2 ps setup at SS and +7.1 ps hold at FF"
rob_vault-clean2,ebec8ff,rob_vault,12_final,27.0,0.0,8.0,0,0,9993.0,,"second clean build (make signoff from a clean clone at ebec8ff, lock folder beside it, 8 threads): SIGNOFF PASS; rob_vault-final-3's figures, not final-4's: setup +27.0 ps at SS, hold +8.0 ps at FF in both modes, port skew 21.0 ps, IR 0.756%, 62.2 mW, 26,127 placed cells, ECO 32 hold buffers and 1 slew buffer; 3,338 s"
tanager_rob-grt-clean2,ebec8ff,tanager_rob,10_grt,,,10.0,0,,83316.9,,"second clean build's top global route on rob_vault-clean2's views: 5,859 and 1,034 hold buffers to 15 ps (release build 157 and 720); worst hold before repair at FF a scan hop inside lane 2 (entries[219] QN to entries[345] SI, -27.5 ps, clock at 243.5 and 326.3 ps); hold is the stage summary's FF figure"
tanager_rob-clean2,ebec8ff,tanager_rob,12_final,21.9,0.0,-4.0,0,,83316.9,,"second clean build's top: SIGNOFF FAIL, slack and electrical; setup +21.9 ps at SS; hold -4.0 ps at FF in func and scan_shift at 6 endpoints (scan_in[1] to u_vault0/scan_in[1]); 17 pins over 320 ps slew at FF, worst 332.3 ps behind load_slew10405/10406 on the test enable; port skew 37.6 ps, clock slew 47.4 ps, IR 1.899%, 291.0 mW, 60,286 placed cells; build 10,192 s, sign-off 2,938 s; flat timing passed (+21.9 setup SS, +7.6 hold FF)"
rob_vault-final-5,04ea02d,rob_vault,12_final,29.0,0.0,7.9,0,0,9993.0,3651.4,"two clean builds side by side (rep1 and rep2, 8 threads each) with mirroring moved to the global route stage: every stage byte-identical between them, and from global route on identical to rob_vault-final-4 (GDS with its dates zeroed, SPEF without its date line); views written anew over clock slew and data slew; figures are final-4's, its layout being the same"
tanager_rob-grt-7,f2a55ec,tanager_rob,10_grt,20.0,0.0,14.2,0,,83316.9,10567.3,"two builds side by side (rep1, rep2) on rob_vault-final-5's views, identical from synthesis through global route; test enable tree built in the repair stage; port skew 61.0 ps at SS (response_port rsp_data[101]), over the 58.8 ps limit; hold repair 5,638 endpoints under 15 ps, 3 buffers (RSZ-0064), then 644 and 630; 2,558 s on 8 threads"
tanager_rob-route-7,f2a55ec,tanager_rob,11_route,21.7,0.0,6.4,,0,83316.9,,"detailed route of grt-7 (rep1) in 4,633 s on 8 threads, 0 violations; own extraction: setup +21.7 ps at SS, hold +6.4 ps at FF; the ECO stage found 2,037 slew pins over 304 ps, 2,035 behind test enable leaves overloaded by gate clones joined after the tree; not signed off"
tanager_rob-cts-8,7f5cbd6,tanager_rob,9_cts,,,,,,83316.9,,"exp_te: shared repair stage, test enable tree in the tree stage, stock chains: port skew 27.1 ps at SS; 943 scan inputs, 40 data and 95 macro pins missing hold at FF before repair; 3,073 endpoints, 3,763 hold buffers; test enable tree 1,173 buffers over 18,875 pins, 142.6 ps at SS before routing"
tanager_rob-cts-9,b73b868,tanager_rob,9_cts,,,,,,83316.9,,"exp_te: as cts-8 with the chains stitched again in clock order: 36 scan inputs, 40 data and 88 macro pins missing hold before repair; 387 endpoints, 562 hold buffers; 14 hops captured over 10 ps late (726 before), 538 over the 14 ps limit (3,792), 39,779 um of chain (30,104); port skew 27.1 ps at SS"
tanager_rob-grt-9,b73b868,tanager_rob,10_grt,17.4,0.0,14.6,0,,83316.9,10280.2,"exp_te: global route of cts-9: 4,827 endpoints under 15 ps, 4,909 and 236 hold buffers with no early stop; setup +17.4 ps at SS, hold +14.6 ps at FF; port skew 35.5 ps (FF), clock slew 48.3 ps at TT; no slew miss on the test enable tree; not routed"
tanager_rob-eco-trial-2,uncommitted,tanager_rob,13_eco,,,,,76,83316.9,,"an ECO that inserts HB delay cells, on a route of the release 1.0 flow kept from working runs, in 5,510 s and 37 GB on 4 threads: 10 flavour swaps, 28 HB1xp67 cells inserted (most in front of staging_fifo bank 2's SRAM inputs), 61 nets routed incrementally; DRT-1231 on an untouched scan flop's SE in the first attempt, 76 router violations left after the second (clock nets against the rails, shorts among the write data nets beside the new cells); not kept"
tanager_rob-eco-trial-3,b92ef62,tanager_rob,13_eco,,,,,,83316.9,,"the ECO's steps that move no wire, on the same route as eco-trial-2, in 175 s and 5 GB (SS and FF loaded): 10 flavour swaps and 19 BUFx2 to HB2xp67 in place, whose routed wires land on the new pins; 30 endpoints under 8 ps at FF before, 28 after the swaps, 9 after the delay cells (3 under 5 ps), their buffers' output wires off the HB2xp67 pin"
tanager_rob-route-9,b1f180a,tanager_rob,11_route,20.0,0.0,-3.3,,0,83316.9,10280.2,"detailed route of grt-9 (rep2, by make) in 3,299 s on 8 threads, 0 violations; own extraction: setup +20.0 ps at SS, hold -3.3 ps at FF; 169 endpoints under 8 ps at FF, 165 of them vault inputs into the partitions through one port buffer (124 at u_vault2, worst vault2_cpl_valid -3.3 ps), the others scan_in[48] (-2.2 ps), tag3_ready and rsp_ready; registers' mean clock at FF 236.9 ps against 255.0 at global route; u_vault0 to 3 clock pins at FF 156.6, 151.9, 158.4, 149.8 ps"
tanager_rob-eco-trial-4,b92ef62,tanager_rob,13_eco,,,,,,83316.9,,"the ECO on route-9 with changed nets alone routed again: 1 slew and 12 hold flavour swaps, 57 buffers to delay cells in place, 109 to delay cells with their nets routed again (218 nets); the router stopped on a pin without access (DRT-1231) at an untouched flop's D in the first attempt and at a swapped port buffer's Y in the second, with 112 violations after the second attempt's first pass; stopped"
tanager_rob-grt-10,9418de5,tanager_rob,10_grt,10.2,0.0,14.6,0,,83316.9,10338.8,"rep2: global route of cts-9's database with every data input of core_clk timed from 20 ps before the registers' mean (only the scan inputs before): 5,324 endpoints under 15 ps, 4,301 and 210 hold buffers (grt-9: 4,827 endpoints, 4,909 and 236); setup +10.2 ps at SS, hold +14.6 ps at FF; port skew 34.9 ps at FF; 57,328 cells; 2,129 s on 8 threads"
tanager_rob-route-10,9418de5,tanager_rob,11_route,16.4,0.0,-2.0,,0,83316.9,10338.8,"rep2: detailed route of grt-10 in 3,853 s on 8 threads, 0 violations; own extraction: setup +16.4 ps at SS, hold -2.0 ps at FF; the vault inputs keep at least 6.7 ps at FF; 7 endpoints under 8 ps, all scan inputs but one: scan_in[48] to staging_fifo written[121] SI -2.0 ps and scan_in[37] to [47] into u_vault3 at 0.7 to 9.1 ps"
tanager_rob-eco-10,e52fed2,tanager_rob,13_eco,16.4,0.0,7.3,,0,83316.9,10338.8,"rep2: ECO on route-10 in 3,950 s on 8 threads. First round: 2 slew and 1 hold flavour swaps, 1 BUFx3 to HB3xp67 in place (scan_in[48]'s path), 5 port buffers of scan inputs into u_vault3 to HB2xp67 whose wires missed the new pins, so 10 nets got new global routes and all 59,329 nets were routed again along their global routes: 0 violations. Second round on that route's extraction: no edit; hold +7.3 ps at FF (1 endpoint under 8 ps), setup +16.4 ps at SS; 17 pins over the 304 ps slew target, 16 of them on response_merge net6008 behind place6008 (BUFx10, swapped to SLVT in the first round) up to 361.3 ps, over the 320 ps limit; route-10 itself had 11 pins over 320 ps on that net, up to 363.3 ps (31 pins over 43 by 12 um)"
tanager_rob-grt-11,11a7246,tanager_rob,10_grt,17.8,0.0,13.6,0,,83316.9,10342.5,"optx: as grt-10 with the scan inputs timed from 40 ps before the registers' mean and the other core_clk inputs from 20 ps: 5,354 endpoints under 15 ps, 4,329 and 517 hold buffers; setup +17.8 ps at SS, hold +13.6 ps at FF; port skew 28.5 ps at FF; 57,419 cells; 2,281 s on 8 threads; its detailed route was stopped by the system for memory 8 minutes in, while the top's sign-off of eco-10 ran beside it, and was not run again"
tanager_rob-final-10,e52fed2,tanager_rob,12_final,16.4,0.0,7.3,0,0,83316.9,,"rep2, make signoff on eco-10 (flow of 9418de5 for the global route, e52fed2 for the ECO): SIGNOFF FAIL in electrical alone, slew 9 pins over 320 ps at SS and TT and 11 at FF in both modes, worst response_merge place6007/A 361.3 ps at FF (net6008); slack passed: setup +16.4 ps at SS, hold +7.3 ps at FF in func and scan_shift, as the ECO's second round read; port skew 30.0 ps, clock slew 44.8 ps, IR 1.900%, 291.3 mW, 57,330 placed cells, DRC 0; sign-off 2,059 s; flat timing passed every session (+16.4 ps setup SS, +7.3 ps hold FF); the build step took 4,425 s (ECO 3,950 s, final stage and views; the route was built before)"
tanager_rob-grt-12,66ded07,tanager_rob,10_grt,0.4,0.0,14.9,0,,83316.9,10372.9,"optx, the stage's script run by hand on grt-11's tree stage database: repair rounds until electrical repair finds nothing (148 slew and 1 load misses and 214 buffers on 118 nets in round 1, 25 and 27 on 18 in round 2, none in round 3), slew to 35% under 320 ps; 4,331 and 546 hold buffers; no electrical miss at 320 ps, no overflow; setup +0.4 ps at SS (reset_control partition[3] to a lane[2] clock gate clone's enable, the path of grt-10's +10.2 ps), hold +14.9 ps at FF; port skew 37.1 ps at SS; 57,625 cells; 1,809 s on 8 threads"
rob_vault-final-6,66ded07,rob_vault,12_final,29.0,0.0,7.9,0,0,9993.0,3651.4,"release 1.0.1 build (clean clone of 66ded07, make signoff on 8 threads): every stage file identical to rep1's and to rob_vault-final-4's from global route on (scripts/build_hash.py, GDS and SPEF without dates), views identical to rep1's; SIGNOFF PASS in 371 s and SIGNOFF PASS --release (29 passed); setup +29.0 ps at SS, hold +7.9 ps at FF in both modes, port skew 20.4 ps (FF), clock slew 42.6 ps, IR 0.756%, 62.2 mW, 26,128 placed cells; build step 2,022 s"
tanager_rob-grt-13,66ded07,tanager_rob,10_grt,0.4,0.0,14.9,0,,83316.9,10372.9,"release 1.0.1 build: 10_grt.odb identical to grt-12's (c4ccb36b166cb6ea), and every earlier stage to rep2's and optx's; 2,959 s on 8 threads"
tanager_rob-route-15,66ded07,tanager_rob,11_route,2.4,0.0,5.0,,0,83316.9,10372.9,"release 1.0.1 build: detailed route of grt-13 in 4,306 s on 8 threads, 0 violations, 0 antenna; own extraction: setup +2.4 ps at SS, hold +5.0 ps at FF (a shift hop in response_merge lane[2]); no pin over 320 ps of slew"
tanager_rob-eco-11,66ded07,tanager_rob,13_eco,9.1,0.0,5.0,,0,83316.9,10372.9,"release 1.0.1 build: ECO in 206 s, one flavour swap (wire10273, BUFx12f RVT to LVT, for setup), no delay cell and no routed step (no endpoint under 5 ps); setup +9.1 ps at SS, hold +5.0 ps at FF; 2 endpoints under its 8 ps target, 1 pin over its 304 ps slew target (lane[0] input_data[114] D, 312.9 ps, driven by u_vault0 out_data[114])"
tanager_rob-final-11,66ded07,tanager_rob,12_final,9.1,0.0,5.0,0,0,83316.9,10255.7,"release 1.0.1 build: SIGNOFF PASS (29 passed) in 1,982 s; setup +9.1 ps at SS (reset_control partition[3] reset stage to a lane[3] clock gate clone's ENA), hold +5.0 ps (5.033) at FF in func and scan_shift (lane[2] entries[814] to entries[2060] SI); worst slew 312.9 ps at SS; port skew 30.9 ps (SS), clock slew 45.4 ps, IR 1.8999%, 291.3 mW, 57,627 placed cells, DRC 0 (177 of 885 windows), mutants 28 of 30 and 17 of 20; flat timing passed (setup +9.1 ps SS, hold +32.2 ps SS and +5.0 ps FF in func); build step 8,867 s, make signoff 13,466 s"
tanager_rob-cts-13,99d7c59,tanager_rob,9_cts,21.2,0.0,6.0,,,83316.9,9864.3,"ptb: the tree stage with core_clk's port buffer, run on the release 1.0.1 build's 8_dpl (identical up to there): trunk of 11 BUFx16f with the port buffer, 1 delay cell ahead of the feed (2 before); core_clk mean 391.7 ps at SS (410.9 before); partition registers -0.7, +12.7 and +19.9 ps from the top's mean at SS, TT and FF (-12.6, +5.2, +15.9 before); port skew 27.1 ps; 50,951 cells; 447 s on 8 threads"
tanager_rob-grt-14,99d7c59,tanager_rob,10_grt,4.4,0.0,15.0,0,,83316.9,10471.1,"ptb: global route of cts-13: 5,565, 439 and 4 hold buffers in three repair rounds (4,331 and 546 on grt-13), electrical repair found 163, 45, 1 and then 0; setup +4.4 ps at SS, hold +15.0 ps at FF; port skew 33.0 ps at FF; 58,912 cells; 2,934 s on 8 threads beside the release build's partition and top stages"
tanager_rob-route-16,99d7c59,tanager_rob,11_route,21.1,0.0,3.4,,0,83316.9,,"candidate build at 99d7c59: detailed route of the port buffer's tree (its global route repeats grt-14); setup +21.1 ps at SS, hold +3.4 ps at FF, so the ECO took its routed step"
tanager_rob-eco-12,99d7c59,tanager_rob,13_eco,19.3,0.0,7.0,,,83316.9,,"candidate build at 99d7c59: first round 98 edits (4 flavour swaps, 25 delay cells in place, 69 routed again), 138 nets with new global routes, all wires routed again, 0 violations, hold +9.7 ps; second round 2 swaps and 5 delay cells in place with no route; setup +19.3 ps at SS, hold +7.0 ps at FF; 1 pin over its 304 ps slew target (313.4 ps) and 11 endpoints under 8 ps, all u_vault1 inputs"
tanager_rob-final-12,99d7c59,tanager_rob,12_final,19.3,0.0,7.5,,2,83316.9,,"candidate build at 99d7c59: SIGNOFF FAIL (28 passed, failed routing) in 2,351 s: two M1 markers on the output nets of two second-round delay cells put in place (net8592, net8631); setup +19.3 ps at SS, hold +7.5 ps at FF, 291.66 mW, 553,028 um of wire"
rob_vault-grt-11,9074820,rob_vault,10_grt,34.7,0.0,6.2,0,,9993.0,3728.0,"clean build at 9074820 (sixteen tag credits): own clock check failed, clock slew 91.7 ps at TT and port skew 31.7 to 32.9 ps at slot_allocator alloc_header[58]; its clock leaf 15 routed 20 um round under two macros on M4 (37.5 ps slew and 12.9 ps port skew at the tree stage)"
rob_vault-grt-12,3c0d98f,rob_vault,10_grt,15.3,0.0,8.0,0,,9993.0,3714.0,"clean build at 3c0d98f: clock on M5 and M6; leaf 15 straight over the macros; port skew 19.9 to 21.3 ps, clock slew 40.0 ps at TT; setup +15.3 ps at SS, hold +8.0 ps at FF; the same as a probe of this stage on 9074820's tree stage with the clock layers changed"
rob_vault-route-8,3c0d98f,rob_vault,11_route,10.2,0.0,1.6,,0,9993.0,3714.0,"clean build at 3c0d98f: detailed route in 1,050 s, 0 violations, 0 antenna; setup +10.2 ps at SS, hold +1.6 ps at FF"
rob_vault-eco-6,3c0d98f,rob_vault,13_eco,11.1,0.0,7.2,,0,9993.0,,"clean build at 3c0d98f: ECO in 701 s, 140 nets routed again with 0 violations and 0 antenna"
rob_vault-final-7,3c0d98f,rob_vault,12_final,11.1,0.0,7.2,0,0,9993.0,3648.9,"clean build at 3c0d98f: SIGNOFF PASS (28 passed) in 496 s; setup +11.1 ps at SS, hold +7.2 ps at FF in func and scan_shift; port skew 22.7 ps, clock skew 44.0 ps; 62.2 mW; IR 0.80%; 25,969 placed cells; 201,379 um of wire; DRC 0; mutants 28 of 30 and 19 of 20; build step 2,406 s; release 1.1: --release run at e85b057 SIGNOFF PASS (29 passed) in 676 s on 6 threads"
tanager_rob-cts-14,3c0d98f,tanager_rob,9_cts,6.4,0.0,0.7,,,83316.9,,"clean build at 3c0d98f: tree stage in 484 s; core_clk port skew 35.8 ps at SS (warning over the flow's 30 ps), at reset_control core_synchronizer stages[1]; clock slew 47.0 ps at TT"
tanager_rob-grt-15,3c0d98f,tanager_rob,10_grt,1.5,0.0,15.0,0,,83316.9,,"clean build at 3c0d98f: global route in 3,494 s, four repair rounds; core_clk port skew 70.6, 59.1 and 52.2 ps at SS, TT and FF at reset_control partition[1].reset_stages[0] (leaf 64 at x 192 to 214 um fed from the east half through a max_length buffer); clock slew 50.5 ps at TT; setup +1.5 ps at SS, hold +15.0 ps at FF"
tanager_rob-route-17,3c0d98f,tanager_rob,11_route,-34.7,-72.8,3.9,,0,83316.9,,"clean build at 3c0d98f: detailed route in 3,465 s, 0 violations, 0 antenna; setup -34.7 ps at SS (lane[3] read pointer clocked at 548.7 ps to write_data[104] at 380.2 ps), hold +3.9 ps at FF; core_clk skew 172.1 ps and port skew 51.7 ps at SS"
tanager_rob-eco-13,3c0d98f,tanager_rob,13_eco,8.9,0.0,5.5,,0,83316.9,11546.4,"clean build at 3c0d98f: ECO in 286 s, 12 flavour swaps (8 for setup, 2 for hold, 2 for slew), no delay cell, no routed step; 3 lane[0] scan inputs at 5.5 to 7.8 ps of hold under its 8 ps target; its summary file's setup -1,185.9 ps at SS disagrees with its own query and with the final stage, not traced"
tanager_rob-final-13,3c0d98f,tanager_rob,12_final,8.9,0.0,5.5,0,0,83316.9,11429.2,"clean build at 3c0d98f: SIGNOFF PASS (29 passed) in 2,452 s; setup +8.9 ps at SS, hold +5.458 ps at FF in func and scan_shift; core_clk port skew 51.7 ps, clock skew 172.1 ps, clock slew 49.4 ps at TT; 292.8 mW; IR 1.9009%; 63,164 placed cells; 602,567 um of wire; DRC 0; mutants 26 of 30 and 17 of 20 on the bench at 3c0d98f; build step 8,972 s; release 1.1: --release run at e85b057 SIGNOFF PASS (30 passed) in 2,537 s on 8 threads, mutants 28 of 30 and 17 of 20 on the bench at e85b057; make handoff at e85b057: Liberty within 8 ps at both levels"
