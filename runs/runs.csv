level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area,note
mud_tile,sizing L=2,f687d0b,placed (3_6),-0.5,-0.5,+0.04,not run,not run,core 129.60 x 129.06 um; 21523 cells; 46.2%,SS WNS after repair; FF hold; ideal clocks
mud_tile,sizing L=3,f687d0b,placed (3_6),+0.1,0.0,not read,not run,not run,core 135.54 x 135.00 um; 26841 cells; 46.1%,L=3 places 4841 cells over 22000
mud_head,first placement,f687d0b,placed (3_6),-1.2,-2.9,+0.06,not run,not run,core 54.54 x 120.42 um; 21053 cells; 52.5%,
mud_top,scan_en at 40% everywhere,f687d0b,placed (3_6),-112.0,-121000,+17.3,0 (earlier run),not run,die 648.54 x 324.27 um; about 26000 cells,scan_en paths; sequencer -82.7
mud_tile,scan_en held in func,6dc86ae,placed (3_6),+10.7,0.0,+0.2,not run,not run,core 129.60 x 129.06 um; 21357 cells; 46.1%,
mud_head,scan_en held in func,6dc86ae,placed (3_6),-2.5,-9.8,+0.03,not run,not run,core 54.54 x 120.42 um; 20931 cells; 52.3%,
mud_top,scan_en held in func; old sequencer,6dc86ae,placed (3_6),+0.7,0.0,+17.0,not run,not run,die 648.54 x 324.27 um,
mud_top,registered sequencer decisions; 24 um LLR region,51dc6f5,placed (3_6),+4.6,0.0,+13.9,not run,not run,die 629.10 x 314.55 um; 25647 cells; 41.1%,12 um region diverged (GPL-0307) twice
mud_head,first back end,6dc86ae,routed (6_final),-43.9,-109.8,+6.1 (FF),0,0 (router),57.2%; 25621 instances,llr_data outputs; not judged by signoff
mud_tile,first back end,6dc86ae,global route (5_1),-10.3,-96,-54.7,0,6475 (stopped),48.2%; 26857 instances,detailed route stopped
mud_head,second back end; repair setup margin 0,dda887e,routed (6_final),-0.7,-0.7,+7.4 (FF),0,0 (router),placed 52.4%; routed 60.1%; 4340 hold buffers,signoff subset: only setup/func/SS failed
mud_head,second back end; repair setup margin 5 ps,ba4f4f2,routed (6_final),+8.7,0.0,+6.7,0,0 (router); DRC and LVS pass,cell area 3553.1 um2; 20883 synthesized cells,whole signoff run: SIGNOFF PASS
mud_tile,second back end; density 0.50; clock-gate copies,dda887e,global route (5_1),+1.1,0.0,+10.0 (flow mode),0 (1 extra iteration),"10726, 2064, 1627, 61, 9, 9 after iterations 0 to 5",placed 46.0%; 51.0% at global route; 1684 hold buffers,detailed route unfinished; placed before the SRAM straps
mud_top,back end on head views and an interim tile abstract,fd31d03,global route (5_1),-121.1,-5628,+9.0,0,12158 after iteration 0 (stopped),about 26000 own cells,rst_n and llr_ready paths; both changed since
mud_tile,third back end; SRAM straps; eight threads,82cbd7d,routed (6_final),+14.0,0.0,+3.0,0 (global route),"10571, 2214, 1749, 56, 3, 3, 0 after iterations 0 to 6",routed 50.9%; cell area 4088.4 um2,whole signoff run: all checks but clocks (port skew 52.0 ps at SS)
mud_top,routed against the interim tile abstract,0b14756,routed (6_final),-23.9,-210.2,-39.6,0,0 (router),about 31000 cells,before the timing ECO; final tile views; register arrivals -55.8 to +34.9 ps around the partitions' mean
mud_top,timing ECO on the routed database,bc38520,routed (6_final),-96.7,-4780,+3.4,0,0 (router); 27889 signoff router markers,23378 synthesized cells,whole signoff run: patches lost and hold cells on scan_in nets (both fixed in the script since)
mud_tile,fourth back end; port registers padded after the tree; eight threads,3eb7b19,routed (6_final),+11.0,0.0,+1.2,0 (global route),"10522, 2285, 1725, 83, 10, 9, 9, 0 after iterations 0 to 7",21436 synthesized cells; cell area 4095.9 um2,whole signoff run: SIGNOFF PASS (port registers within 18.9 ps of the mean at SS)
mud_top,against the final tile views; register port change; one timing ECO pass,4ed0ec0,routed (6_final),+26.3,0.0,+4.0,0,"9027, 1138, 568, 2, 0 (route); 9386, 1167, 673, 2, 0 (ECO route)",23120 cells (size check),whole signoff run of 62fadb8: all checks but electrical (70 slew pins at SS) and levels (head run stale)
mud_top,second timing ECO pass with a 20% slew margin (trial; not taken),4ed0ec0,routed (5_2_route),-0.1,-0.2,-8.5,0,"9191, 1188, 711, 16, 0",,own ECO summary only: 6 slew misses at SS; hold missed
mud_top,electrical ECO after the timing ECO (dead clk repeaters removed; 236 drivers upsized; 305 slew buffers; 34 hold buffers),ec9b2e4,routed (6_final),+23.7,0.0,+10.7,0,"9442, 1134, 657, 6, 3, 0 (first round); 1136, 14, 11, 0 (second round)",23120 cells (size check); cell area 4685.0 um2,whole signoff run: SIGNOFF PASS (0 slew pins over at SS; worst 282.5 ps)
mud_top,electrical ECO second version (points searched off the partitions; partition-driven nets at 180 ps; 14 dead repeaters removed; 233 drivers upsized; 462 slew buffers; 33 hold buffers),19db2a0,routed (6_final),+21.8,0.0,+10.7,0,"6070, 905, 542, 1, 0 (first round); 1365, 31, 14, 0 (second round)",23120 cells (size check); cell area 4712.3 um2,whole signoff run: SIGNOFF PASS (0 slew pins over at SS; worst 287.8 ps)
mud_tile,make signoff from a clean checkout (eight threads; layout byte for byte that of 3eb7b19),60f8ab8,routed (6_final),+11.0,0.0,+1.2,0,"detailed route 2 h 30 min",19774 cells (size check); cell area 4095.9 um2,whole signoff run: SIGNOFF PASS (27 checks)
mud_head,make signoff from a clean checkout (four threads; beside the tile),60f8ab8,routed (6_final),+9.0,0.0,+10.8,0,"detailed route 31 min",19410 cells (size check); cell area 3558.6 um2,whole signoff run: SIGNOFF PASS (27 checks)
mud_top,make signoff from a clean checkout (four threads; stopped once in the electrical ECO and resumed from its stamps; 15 dead repeaters removed; 244 drivers upsized; 450 slew buffers; 23 hold buffers),19db2a0,routed (6_final),+13.8,0.0,+10.6,0,"9200, 953, 598, 13, 0 (route); 9370, 1066, 655, 10, 2, 1, 1, 0 (timing ECO); 9417, 988, 587, 5, 0 and 1338, 61, 25, 0 (electrical ECO)",23120 cells (size check); cell area 4688.4 um2,whole signoff run: SIGNOFF PASS (30 checks; worst slew 313.7 ps at SS); make check-signoff: clock_tree misses (window 33.8 ps SS and 31.3 ps FF; 6 trunk pins over 60 ps at TT)
mud_head,SRAM clock buffer sized and fed to the register mean,3a035f8,sign-off run,+9.2,0.0,+12.9,0,0,cell area 3550.4 um2,"SRAM clock pin +4.3 ps from the register mean with placement wires (+35.8 before); gatesim failed on the bench's power-on assumptions, fixed in dac01b5 and later; runs/base_closure.rst"
mud_tile,clock-gate copies per 40 um,3a035f8,sign-off run,+8.7,0.0,+3.1,0,0,cell area 3803.7 um2,FAIL electrical (358.8 ps at SS on gate enables) and clocks (332.8 ps at TT); detailed route 2 h 39 min; span back to 16 um in 7fd2ea4; runs/base_closure.rst
mud_top,trunk every 50 um and sink sizing,122ea7a,global route (5_1),-3.0,not read,+10.0,0,not run,not read,tree sinks 611.8 to 623.4 ps at SS (607.8 to 633.0 with whole pads); first detailed route 32 min on ten threads; runs/base_closure.rst
mud_top,rebuilt with the head of 3a035f8 and the 40 um tile; ten threads,122ea7a,routed (6_final),-42.1,not read,+7.1,0,not run,not read,"partial sign-off run: clocks pass (port skew 31.9 ps; clock slew 51.2 ps at TT), slack fails (scan_in[6] into u_tile1), electrical fails (6 slew pins at SS); own window 75.2 ps at SS from a tile view whose latest register is an outlier; runs/base_closure.rst"
mud_tile,make signoff from a clean checkout (eleven threads),b8cda74,sign-off run,+14.2,0.0,+0.8,0,"10543, 2204, 1807, 35, 1, 1, 0 (route)",cell area 4109.3 um2; 26624 placed cells; 51.0%,"SIGNOFF FAIL: ir (VSS 0.543% at clkbuf_sram_1, a BUFx16f) and electrical (5 enable pins at 322.9 ps at SS); detailed route 2 h 19 min; fixes in 56c6864 and adf9848 not yet run; runs/clean_signoff_b8cda74.rst"
mud_head,make signoff from a clean checkout (four threads),b8cda74,sign-off run,+9.2,0.0,+12.9,0,"5410, 648, 399, 11, 0 (route)",cell area 3550.4 um2; 26581 placed cells; 60.1%,SIGNOFF PASS (34 checks); detailed route 48.6 min beside the tile; runs/clean_signoff_b8cda74.rst
mud_tile,ECO revision on the tile of b8cda74 (route of the changed nets only),4fd8a83,sign-off run (ECO),+12.1,not read,+0.8,not run,"0 in the ECO route (347 nets, 452 s); sign-off: 61 routing violations and 3 shorts at the new flip-flops",141 cells added; 0 moved,"SIGNOFF FAIL: routing, drc, lvs (shorts at u_step.context_active_q), ir and electrical as the base, record; frozen and goals pass; runs/eco_physical.rst"
mud_head,ECO revision on the head of b8cda74 (route of the changed nets only),4fd8a83,sign-off run (ECO),-0.5,-0.5,+13.1,not run,"0 in the ECO route (275 nets, 392 s); sign-off: 40 corner-spacing violations on M2 and M3",126 cells added; 0 moved,"SIGNOFF FAIL: routing and drc (corner spacing beside the rerouted nets), slack (-0.5 ps into u_finalize.bc_data[17]), record; frozen and goals pass; runs/eco_physical.rst"
mud_top,make signoff from a clean checkout (twelve threads; partition views of the same run),b8cda74,sign-off run,-31.8,-90.5,+7.2,0,"9260, 1243, 605, 25, 3, 0 (route); 9434, 1179, 752, 6, 0 (timing ECO); 9490, 1193, 760, 16, 1, 1, 0 and 2691, 94, 54, 0 (electrical ECO)",23138 cells of its own; cell area 4757.1 um2,"SIGNOFF FAIL: slack (u_seq, after the electrical ECO's buffers; +1.3 ps after the timing ECO), electrical (3 pins, 500.2 ps at a link counter across u_tile3), levels (the tile), record; clocks pass (port skew 32.7 ps, clock slew 57.1 ps at TT); tree sinks 609.4 to 621.7 ps at CTS, 609.7 to 634.9 ps routed; runs/clean_signoff_b8cda74.rst"
mud_tile,ECO revision on the tile of b8cda74 (held wires as drawn; new cells clear of staying wires),ad8e599,sign-off items routing/drc/lvs (ECO),not read,not read,not read,not run,"ECO route 346 nets in 2 rounds, 1128 s; sign-off routing 0, drc pass (40 of 196 windows, second draw too), lvs pass",141 cells added; 0 base cells moved,"routing, drc, lvs, frozen and goals pass; whole sign-off not run on these layouts; make eco-tile 24 min 50 s on four threads; runs/eco_physical.rst"
mud_head,ECO revision on the head of b8cda74 (held wires as drawn; new cells clear of staying wires),ad8e599,sign-off items routing/drc/lvs (ECO),-4.1,not read,not read,not run,"ECO route 281 nets in 2 rounds, 864 s; sign-off routing 0, drc pass (36 of 78 windows, second draw too), lvs pass",126 cells added; 0 moved,"routing, drc, lvs, frozen and goals pass; setup -4.1 ps after route in the ECO session (u_finalize.final_order[0] to bc_data[17]); make eco-head 20 min; runs/eco_physical.rst"
mud_tile,from synthesis with the fixes of 9820f65 (slew margin 20%; SRAM clock buffers to BUFx12; hold to 20 ps),9820f65,detailed route (ended),+1.0 (global route),0.0,+19.3 (global route),0,"10630, 2651, 2124, 207, 17, 17 (route), ended for memory in the 7th iteration after 3 h 36 min",4028 hold buffers; 52% utilization at global route,"no sign-off run; SRAM clock buffers BUFx12, BUFx4, BUFx4; hold back to 10 ps in 47b73c7; runs/trials_after_b8cda74.rst"
mud_head,tree stage with the scan chains' ends as port registers,ce20e1d,tree (4_1_cts),not read,not read,not read,not run,not run,545 port registers (539 before),"one pad, u_llr.offset_weighted[22] at -26.8 ps; not routed; runs/trials_after_b8cda74.rst"
mud_top,"one session for route, timing ECO and electrical ECO (not in the flow)",9820f65 and a trial script,full route and first ECO round,-12.4 (full route),-644.5,-26.4,0,"9260 (full route, iteration 0); 0 after the full route",969 cells added and 2676 nets changed in round 1,"four starts: three stopped for memory, one segmentation fault at the end of the incremental global route; runs/trials_after_b8cda74.rst"
mud_tile,ECO revision on the tile of b8cda74 (whole sign-off run),efd050c,sign-off run (ECO),+14.1,0.0,+0.8,0,"0 (routing item); drc and lvs pass",141 cells added; 0 moved,"SIGNOFF FAIL: ir (VSS 0.543% at clkbuf_sram_1) and electrical (5 pins at 322.9 ps) as on the base, record (no ECO row in signoff.csv); 26 checks pass; sign-off 23 min; runs/eco_physical.rst"
mud_head,ECO revision on the head of b8cda74 (whole sign-off run; repair after route),efd050c,sign-off run (ECO),+7.0,0.0,+13.0,0,"0 (routing item); drc and lvs pass",126 cells added; 0 moved; 12 removed,"SIGNOFF FAIL on record alone (no ECO row in signoff.csv); 28 checks pass; eco_cell_383 to SLVT after route (clip path -4.1 to +8.8 ps); make eco-head 19 min 53 s; runs/eco_physical.rst"
mud_top,ECO revision on the top of b8cda74 (the base's routed top with the ECO partitions' views),efd050c,sign-off run (ECO; not finished),-31.8,not read,+7.2,not read,"routing and lvs pass; drc not finished",no cell changed,"slack and electrical fail as on the base; frozen cannot run (its start is the final layout itself); power and ir read the base partitions' runs (fixed in 5e1a7d0); make eco-top 2 min 54 s; runs/eco_physical.rst"
mud_top,electrical ECO with channel chains and setup repair in round two (top of b8cda74 from its timing ECO),9820f65,sign-off items slack/electrical/clocks,-30.6,-61.1,+9.7,0,"9873, 1120, 682, 7, 1, 1, 0 (first route); 1684, 28, 11, 0 (second round)",511 and 535 buffers in two rounds,"slack FAIL (u_seq/do_pass to head_cmd_slot[1]: AND2x2 at 247 ps of slew into a chain buffer); electrical PASS (worst 319.6 ps, 500.2 before); clocks PASS; stage 67 min with fill and views; first start ended for memory; runs/trials_after_b8cda74.rst"
mud_top,threshold-voltage setup repair on the routed top above,7a1044a,vt_setup stage,+5.0,0.0,+9.8,0,no wire changed,one cell swapped (u_seq/_2495_ AND2x2 R to L),"stage's own figures at SS and FF; sign-off run in the next row if it ended; runs/trials_after_b8cda74.rst"
mud_top,sign-off items slack and electrical after the threshold-voltage repair (top of b8cda74 with its partition views),7a1044a,sign-off items slack/electrical,+5.0,0.0,+9.7,0,not run,one cell swapped,"slack PASS (30 of 30), electrical PASS (13 of 13); clocks PASS on the same wires before the swap; the other items not run; runs/trials_after_b8cda74.rst"
mud_tile,PLACE_DENSITY 0.40 trial from the floorplan of 485e922 (four shared threads),485e922,whole sign-off run,+19.9,0.0,+3.8,0 at global route,"8044, 1344, 1042, 17, 3, 3, 0","26,657 placed cells; 51.3%; wire 205,290 um","ir FAIL (VDD 0.586% at hold5430, 108.3/129.9 um, the north edge); record FAIL (power, wire length); every other item PASS; route 9 h 49 min CPU against 15 h 35 min at 0.50; not adopted; runs/trials_after_485e922.rst"
mud_top,tree stage timed command by command (top of b8cda74),485e922,CTS stage,not read,not read,not read,not run,not run,"162 pads, 0 fine pads","post_cts.tcl 893 s on four threads, of which the fine sizing 768 s (217 whole-design estimates, 452 s); unchanged; runs/trials_after_485e922.rst"
mud_top,"merged timing and electrical ECO, first round up to its route (top of b8cda74)",570e3bd,ECO first round before its route,+10.0,0.0,+10.0,not run,not run,"13 removed, 375 upsized, 509 buffers",estimated wires on changed nets; 6.5 min on four threads; runs/trials_after_485e922.rst
mud_tile,clean-checkout make signoff of 485e922 (partitions of 485e922),485e922,whole sign-off run,+12.9,0.0,+0.1,0,"10418, 2163, 1654, 86, 22, 5, 4, 4, 0","26,727 placed cells; 51.1%; IR 0.392%",SIGNOFF PASS (28); route 2 h 18 min on 11 threads; runs/clean_signoff_485e922.rst
mud_head,clean-checkout make signoff of 485e922,485e922,whole sign-off run,+8.5,0.0,+13.1,0,not read,"26,582 placed cells; 60.1%; IR 0.268%",SIGNOFF PASS (28); route 37.5 min on 4 threads; runs/clean_signoff_485e922.rst
mud_tile,ECO revision of the run above,485e922,whole sign-off run,+14.2,0.0,+0.4,0,0 (sign-off routing),"141 cells added, none moved",FAIL record alone (no ECO row); --record run on the same results: SIGNOFF PASS; runs/clean_signoff_485e922.rst
mud_head,ECO revision of the run above,485e922,whole sign-off run,+6.0,0.0,+13.3,0,0 (sign-off routing),"126 cells added, none moved",FAIL record alone (no ECO row); --record run on the same results: SIGNOFF PASS; runs/clean_signoff_485e922.rst
mud_top,"merged ECO stage, first round route (run above, top moved to 0402478)",0402478,ECO first round after its route,-955.8,-27004.5,-5.3,not read,0 after the round,"545 buffers, 422 upsized; 3,423 nets changed","chain nets in the channel between tile rows routed up to 22.8 kohm; wire 447,844 um; runs/clean_signoff_485e922.rst"
mud_top,"merged ECO stage, second round and threshold-voltage repair",0402478,5_2_route (before fill),-32.9,-2500.9,+9.6,not read,0 after the round,649 more buffers; 1 VT swap,ECO stage 42.3 min against 104.3 min for the two stages of b8cda74; worst u_tile3/lnk_ready to u_link3 skid enables; runs/clean_signoff_485e922.rst
mud_top,ECO top sign-off of the run above,0402478,whole sign-off run,-33.1,not read,+9.0,0,not read,database equal to the base top,"FAIL slack, clocks (port skew 53.1 ps at u_rst_head), levels, goals (no frozen figure), record; frozen open (tool); runs/clean_signoff_485e922.rst"
mud_top,"base top sign-off of the run above, run again alone",0402478,whole sign-off run,-32.9,-2487,+9.0,0,0 (sign-off routing),"33,056 cells; wire 425,005 um","FAIL slack (u_tile3/lnk_ready to u_link3 skid enables, 142 endpoints), clocks (port skew 53.1 ps at u_rst_head), record; IR 1.855%; 37 min; runs/clean_signoff_485e922.rst"
mud_top,"merged ECO stage without the partition-input target, on the first route of the clean-checkout run",0402478,5_2_route after the VT repair,-0.4,not read,+9.9,not read,0 after each round,539 + second-round buffers; 4 VT swaps,"first route -574.5 ps; after round two -35.7 ps (TNS -71.8), worst slew 288.5 ps; 50.6 min on 8 shared threads; runs/trials_after_485e922.rst"
mud_top,"tree stage with far clock pins moved to a nearer leaf, on the placement of the clean-checkout run of 485e922",489f3f5,4_cts,not read,not read,not read,not run,not run,"10 register clock pins moved (u_rst_head 80.1 to 26.3 um); sinks 600.6 to 612.6 ps","14.7 min on 4 shared threads; runs/trials_after_00530c1.rst"
mud_top,"global route of the trial above",489f3f5,5_1_grt,-5.3,not read,+10.0,0,not run,"460,172 um",runs/trials_after_00530c1.rst
mud_top,"detailed route and merged ECO stage of the trial above",489f3f5,5_2_route after the VT repair,-1.6,not read,+10.0,not read,0 after each round,"632 + second-round buffers; 3 VT swaps","no clock pin split; first route -56.2 ps, round two -86.6 ps; 58 min on 6 shared threads; runs/trials_after_00530c1.rst"
mud_top,"sign-off clocks and timing of the trial above",489f3f5,--only clocks and timing,-1.6,not read,+10.3,not run,not run,"views of the partitions of 485e922","clocks PASS, port skew 31.5 ps (53.1 ps before); slack fails on u_tile2/lnk_ready (300 ps budget in those views); runs/trials_after_00530c1.rst"
mud_tile,"fourth clean-checkout make signoff (runs/clean_signoff_00530c1.rst)",00530c1,5_1_grt,-0.4,-0.4,+10.0,0,not run,"core 129.60 x 129.06 um; 46.1% placed","lnk_ready at 350 ps outside is the worst endpoint at global route"
mud_tile,"the same run, sign-off",00530c1,whole sign-off run,+8.9,not read,+3.7,0,0,"26,671 cells; 51.1%; wire 195,761 um","FAIL ir: VDD 0.584% at clkbuf_sram_1 (BUFx12); detailed route 1 h 50 min on 11 threads"
mud_tile,"the same routed tile with clkbuf_sram_1 swapped to a BUFx4",00530c1,--only ir,not run,not run,not run,not run,not run,one cell changed,"IR 0.442% VDD, 0.350% VSS: pass; runs/clean_signoff_00530c1.rst"
mud_tile,"tree rule of 9b067c3 (smallest SRAM clock buffer within 20 ps) on the placement of that run",9b067c3,5_1_grt,+2.0,0.0,+10.0,not read,not run,"SRAM buffers BUFx8, BUFx4, BUFx4","detailed route ended twice by the kernel for memory beside the top sign-off runs; runs/clean_signoff_00530c1.rst"
mud_head,"fourth clean-checkout make signoff",00530c1,whole sign-off run,+8.5,not read,+13.1,0,0,"26,582 cells; 60.1%","SIGNOFF PASS, the same figures as the run of 485e922; --release PASS"
mud_top,"fourth clean-checkout make signoff, top of aefa101",aefa101,5_1_grt,+0.4,not read,+10.0,0,not run,"7 far clock pins moved at the tree stage",runs/clean_signoff_00530c1.rst
mud_top,"the same run, merged ECO stage and VT repair",aefa101,5_2_route after the VT repair,+10.5,0.0,+10.0,not read,0 after each round,"565 + second-round buffers; 3 VT swaps","first route -95.0 ps, round two -95.6 ps (u_seq do_pass); no clock pin split; 41.4 min"
mud_top,"the same run, base top sign-off",aefa101,whole sign-off run,+10.5,not read,+8.4,0,0,"33,047 cells; wire 425,113 um","FAIL levels (tile ir), record; port skew 20.7 ps, IR 1.858%; runs/clean_signoff_00530c1.rst"
mud_top,"the same run, ECO top sign-off",aefa101,whole sign-off run,+10.5,not read,+8.4,0,0,database equal to the base top,"FAIL levels, record (no row); frozen and goals open as tool rows"
all,"fourth clean-checkout make signoff, views",aefa101,make views,not run,not run,not run,not run,not run,9 files per level and revision,"FAIL: stand-alone SDC reference 0.59 ps (base tile) and 1.57 ps (top) from the committed picks against 0.5 ps; make signoff 5 h 33 min 22 s, status 2"
mud_tile,"trial of the SRAM clock buffer rule, routed",9b067c3,whole sign-off run,+9.7,not read,+0.5,0,0,"cell area 4127.4 um2; wire 195,655 um","SIGNOFF PASS; IR 0.448% VDD, 0.350% VSS; detailed route 1 h 32 min on 11 threads; runs/trials_after_f76ccf0.rst"
mud_tile,"ECO tile on that trial",9b067c3,whole sign-off run,+9.6,not read,+0.5,0,0,"141 cells added, 0 moved","SIGNOFF PASS; IR 0.448% VDD; lane operand path +122.4 ps"
mud_top,"faithful top trial, tree stage",5fc2435,4_cts,not read,not read,not read,not run,not run,"5 branch-net and 6 far clock pins moved","sinks 610.6 to 624.0 ps; runs/trials_after_f76ccf0.rst"
mud_top,"faithful top trial, ECO stage and VT repair",5fc2435,5_2_route after the VT repair,+12.1,0.0,+10.0,not read,0 after each round,"587 + second-round buffers; 0 VT swaps","clock ECO sinks 603.4 to 615.2 ps after sizes; first route -1591.9 ps (a detour of 129.9 fF between two chain buffers), second round +12.1 ps; 37.5 min"
mud_top,"faithful top trial, base sign-off",5fc2435,whole sign-off run,+12.1,not read,+3.5,0,0,"cell area 4762.3 um2; wire 425,845 um","every item passes but levels, which failed only on its stale pending row (removed); recorded; own checks all pass (window 23.6/16.8/23.3 ps, flat setup +14.6 ps)"
mud_top,"faithful top trial, ECO sign-off",5fc2435,whole sign-off run,+11.7,not read,+3.5,0,0,database equal to the base top,"levels as the base; frozen and goals open as tool rows; recorded; own checks all pass"
all,"views with per-corner SDCs on the fourth run's results",c787266,make views,not run,not run,not run,not run,not run,13 files per level and revision,"pass, no slack moved by 0.01 ps; 25 min"
mud_top,"faithful top trial, release run",5fc2435,whole sign-off run --release,+12.1,not read,+3.5,0,0,"cell area 4762.3 um2; wire 425,845 um","SIGNOFF PASS, 30 passed, levels and record pass; 38 min"
mud_tile,"trial tile and ECO tile, release runs",9b067c3,whole sign-off run --release,+9.7,not read,+0.5,0,0,"base and ECO","SIGNOFF PASS at both; tree and global route byte-identical on 11 threads"
mud_head,"link mends layout, base",0d6c4ce,whole sign-off run --record,+8.5,not read,+13.1,0,0,cell area 3550.5 um2,"SIGNOFF PASS, 28 passed; shift mode times scan_en (17058 endpoints)"
mud_head,"link mends layout, ECO",0d6c4ce,whole sign-off run --record,+6.1,not read,+13.4,0,0,cell area 3561.7 um2,"SIGNOFF PASS, 29 passed; scan_en loads of the patch moved behind the port buffer"
mud_tile,"link mends layout, base",3e23ebb,detailed route (4th iteration),+3.1 at global route,not read,+10.0 at global route,0,131 after 4th iteration,"23,791 synthesized cells; core 133.38 x 132.84 um","not finished within the session; no sign-off run"
mud_head,"link mends layout, second build, base",4a4eb27,whole sign-off run --release,+8.5,not read,+13.1,0,0,cell area 3550.5 um2,"SIGNOFF PASS, 29 passed, record included"
mud_head,"link mends layout, second build, ECO",4a4eb27,whole sign-off run --release,+6.1,not read,+13.4,0,0,cell area 3561.7 um2,"SIGNOFF PASS, 30 passed (123 cells added, 0 moved); first run failed on an ECO tree patched before the new tests"
mud_tile,"link mends layout, second build, base",0c21750,detailed route (4th iteration),+3.1 at global route,not read,+10.0 at global route,0,"1,756 after 3rd iteration","core 133.38 x 132.84 um; die 134.46 x 133.92 um","not finished; no sign-off run"
mud_top,"trial top on the tile's global-route views",f48d9b4,clock tree (4_cts),-575.2 (scan_en to reg_clk); -301.7 in clk,not read,+9.8,not run,not run,"36,293 synthesized cells, 33,099 logic cells","trial outside build/; record write enable and scan_en bound to reg_clk miss"
mud_tile,"link mends layout, third build, flow's route",0c21750,whole sign-off run --record,+11.5,not read,-3.2,0,0,"die 134.46 x 133.92 um","SIGNOFF FAIL: electrical (scan_en port meets a clock-gate copy's SE) and slack (hold -3.2 and -0.5 ps at FF into g_bank[0] Gram SRAM write data); route ended after 7 iterations with 0 violations"
mud_tile,"link mends layout, third build, after make tile-fix",7643f81,whole sign-off run --record,+11.5,not read,+1.1,0,0,"cell area 4477.3 um2; wire 205,717 um; IR 0.268%","SIGNOFF PASS, 28 passed; 2 cells added, 7 nets routed on the routed tile"
mud_tile,"link mends layout, third build, ECO",715de8b,whole sign-off run --record,+13.2,not read,+1.3,0,0,"cell area 4490.7 um2; wire 208,536 um","SIGNOFF PASS, 29 passed (141 cells added, 0 moved)"
mud_head,"link mends layout, third build, base",2cda1b4,whole sign-off run --release,+8.5,not read,+13.1,0,0,cell area 3550.5 um2,"SIGNOFF PASS, 29 passed; head layout of the second build, bench of 2cda1b4"
mud_head,"link mends layout, third build, ECO",2cda1b4,whole sign-off run --release,+6.1,not read,+13.4,0,0,cell area 3561.7 um2,"SIGNOFF PASS, 30 passed (123 cells added, 0 moved)"
mud_top,"link mends layout, third build",2cda1b4,global route (5_1_grt) after repair,-192.8,-114315.1,+10.0,not read,not run,"36,629 synthesized cells; 43% utilization","clk miss from cur_bank through the drop decision into the held bits; after the tree -55.1 ps; detailed route running (16,594 violations after the first iteration)"
mud_tile,"link mends layout, fourth build, after make tile-fix",511f960,whole sign-off run,+11.5,not read,+1.1,0,0,"cell area 4477.3 um2; wire 205,720 um","SIGNOFF PASS, 29 passed; the third build's layout again (same route iteration for iteration, same fixes)"
mud_tile,"link mends layout, fourth build, ECO",511f960,whole sign-off run,+13.2,not read,+1.3,0,0,"cell area 4490.7 um2; wire 208,540 um","SIGNOFF PASS, 30 passed (141 cells added, 0 moved)"
mud_head,"link mends layout, fourth build, base",511f960,whole sign-off run,+8.5,not read,+13.1,0,0,"cell area 3550.5 um2; wire 86,826 um","SIGNOFF PASS, 29 passed; bench of 511f960"
mud_head,"link mends layout, fourth build, ECO",511f960,whole sign-off run,+6.1,not read,+13.4,0,0,"cell area 3561.7 um2; wire 88,568 um","SIGNOFF PASS, 30 passed (123 cells added, 0 moved)"
mud_top,"link mends layout, fourth build, first trial on global-route views",511f960,global route (5_1_grt) after repair,-468.3,not read,+9.3,not read,not run,"36,675 cells (size item); 42% utilization","trial outside build/: clk miss into scan_out[22] (550 um unbuffered wire behind the chain's output buffer); next worst +0.8 ps"
mud_top,"link mends layout, fourth build, second trial on global-route views",408c294,global route (5_1_grt) after repair,-29.3,not read,+10.0,not read,not run,same netlist,"trial outside build/: u_seq/cur_bank_n into the free bits and take registers; -29.2 ps from u_tile3 into u_link3"
mud_top,"link mends layout, fourth build",21e5854,global route (5_1_grt) after repair,-28.2,not read,+10.0,not read,not run,"36,675 cells (size item); 42% utilization","clk miss into scan_out[22] through eight repeaters; next worst +0.5 ps (u_seq/arrive_tag_q into the arrival records); after the tree -8.2 ps"
