run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
way_scan_enable,2026-12-23,ste_way,global_place,-1064.8,,,0.099,,1783,53,test_scan_en timed in one cycle; flow allows it a shift period
way_supply_pins,2026-12-23,ste_way,global_place,-34.7,,,0.099,,1710,53,ci-flow found 2110 supply pins of placement buffers unconnected; global_connect added
way_placed,2026-12-23,ste_way,place,20.3,0.0,-9.5,0.099,,1729,53,spine budgets 450 ps; floorplan check passes
top_spine,2026-12-23,ste,global_place,-669.4,,,0.099,,9264,86,planned 40 um spine: minimum feasible density 0.67; spine now derived from cell area
top_placed,2026-12-23,ste,place,-375.2,-261322.1,-9.0,0.099,,9376,86,51.4 um spine; worst paths in the RTL (evt_ready to u_config counters; u_hash to hazard and ingress)
top_repair,2026-12-23,ste,place,-285.8,-331303.5,-2.0,0.099,,9403,86,repair with Vt swap and cloning and load splitting; evt_ready counter path stays
way_six_banks,2026-12-23,ste_way,place,1.2,0.0,-9.6,0.099,,2246,53,BANKS = 6 and the BIST engine in the RTL; outline 203.9 x 138.2 um; floorplan check passes
top_six_bank_ways,2026-12-23,ste,place,-441.5,-756233.2,-2.6,0.099,,9947,89,ways of 6 banks (204 x 138 um) and a 43.2 um spine; same RTL paths on top; chains of 1159 flops
top_rtl_cut,2026-12-23,ste,place,-251.7,-564822.3,-4.5,,,,,top RTL cut to 7450 flops and 48629 cells at synthesis; worst path u_scan.head to u_config.mask through the issue decision
way_clock_tree,2026-12-23,ste_way,cts,6.9,0.0,7.7,,,2266,54,SRAM clocks on register leaves; 1225 hold buffers; port registers 307.7 ps mean and 31.7 ps spread at the slow corner
way_cts_clusters,2026-12-23,ste_way,cts,-41.9,-41.9,6.3,,,2232,54,leaf clusters of 30 within 60 um: 7 ps less insertion for 1866 hold buffers; the builder's clustering kept
way_route_reserve,2026-12-23,ste_way,global_route,,,,4823,,,,25% reserve on M6: overflow over banks 3 to 5 after 3 iterations; stopped at iteration 15
way_route_m6,2026-12-23,ste_way,global_route,-366.9,-23266.9,-59.6,0,,,54,full M6 over the columns: no overflow in 9 iterations; timing far off on routed clock nets and long capture-flop nets; repair stopped
way_route_m6_repaired,2026-12-23,ste_way,global_route,-141.9,-648.7,-4.9,0,,,54,repair finished: setup -27.7 before hold repair and -141.9 after; e5_key broadcast to six columns and 108 ps clock port net
way_global_route,2026-12-23,ste_way,global_route,-0.6,-0.6,5.8,0,,,54,per-bank probe key copies and a clock input buffer at the port; 7 hold buffers at global route
way_first_route,2026-12-24,ste_way,final,-30.6,-182.6,-0.4,0,6,2796,54,first detailed route and GDS; 6 M4 spacing faults at the key SRAM's rd_out[0] over the result SRAM; e5_bank read decode into the key return mux
way_eco_route,2026-12-24,ste_way,eco,-108.3,-236.9,-8.3,0,0,2772,54,route -37.4 ps with 3 shorts at bank 4 key SRAM pins; ECO repair and reroute of 644 nets cleared the shorts but lost 71 ps on the mask broadcast
top_rtl_timing,2026-12-24,ste,place,-7.6,-15.3,-8.3,,,,87,5994 flops and 40142 cells at synthesis; slot details on the echoed result word; walk uses the request hash; 10 response and 7 event places; scan lock check registered
way_scan_side,2026-12-24,ste_way,global_route,-48.1,,4.5,0,,,54,chain 2 ended in bank 0 after the RTL change; chains now end on their scan-out side
way_r4_route,2026-12-24,ste_way,eco,6.0,0.0,5.9,0,1,2925,54,bank-local mask compare and read select; ECO by Vt swap and sizing; 1 M4 spacing fault left
way_r4_signoff,2026-12-24,ste_way,signoff,6.0,0.0,5.9,0,1,2925,54,whole sign-off: 22 passed; failed gatesim (assertions before reset) routing (1) ir (0.93%) clocks (TT slew) electrical (70 slew pins)
way_gatesim,2026-12-24,ste_way,signoff,,,,,,,,gatesim alone after the assertion fix: 24 of 24 items pass on the synthesized and routed netlists from random starts and all ones
top_cts_builder,2026-12-24,ste,cts,-407.7,,,,,,,tree builder alone: registers at 682 ps behind delay chains; clock gates up to 370 ps ahead of their registers
top_cts_split,2026-12-24,ste,cts,-228.8,-63599.7,7.9,,,,,gates split to 24 registers and ways hung on the trunk; -470.5 before repair of the worst 5%; ingress gate enables from the lock compare
top_route_m6,2026-12-24,ste,global_route,,,,not cleared,,,,M2 to M6 only: overflow not cleared after 23 extra iterations; stopped
top_route_m7,2026-12-24,ste,global_route,,,,not cleared,,,,M2 to M7 on a tree at -229.4 ps: overflow not cleared after 21 extra iterations; stopped
top_gate_enables_step1,2026-12-24,ste,cts,-131.5,-18883.8,8.9,,,7006,,head E1 hash and lock rows on data enables; response FIFO gates still held rsp_ready; 40 um spine
top_gate_enables_step2,2026-12-24,ste,cts,-38.9,-149.2,4.4,,,6793,,FIFO gate enables without the ready terms; spine 48 um; placement +1.9 ps; south-east way's clock hung 97 ps late
top_route_spine48,2026-12-24,ste,global_route,-16.8,-493.8,6.8,0,,6882,,48 um spine: overflow cleared after 3 extra iterations; worst path the south-east way's scan output (clock hung late)
top_cts_hang_root,2026-12-24,ste,cts,-54.8,-9002.5,-190.1,,,,,ways on the clock input buffer: 5450 hold endpoints before repair (2624 with one trunk buffer a way); stopped during hold repair; change taken back
way_r5,2026-12-24,ste_way,eco,-36.2,-166.9,1.9,0,11,2916,53,M5 straps every 2.7 um; gates split to 24; ECO slew repair; drop 0.51% by probe (0.87% for r4); ECO route stuck at 11 to 14 faults after 15 passes; stopped
top_route,2026-12-24,ste,route,-46.9,-17062.3,1.6,0,2,6882,,detailed route 1 h 27 min at 8 threads; faults by pass 15889 2647 1721 80 16 ... 2; two M6 shorts at u_way0's cmd_key[71] pin
flat_timing_route,2026-12-24,engine,route,-89.6,,-6.7,,,,,flat timing on the top's route stage with the routed way in four instances; ways 20 to 99 ps later than the spine (slow)
top_eco,2026-12-24,ste,eco,-44.7,-837.7,,0,952,,,ECO rerouted 2814 nets; faults by pass 10390 952; stopped by DRT-1231 (no access point on u_config.mask_low[11]_reg/SI) in pass 3
top_cts_way_chains,2026-12-24,ste,cts,-2.4,-12.5,8.2,,,6793,,way clock pins on chains of BUFx12f from the clock input buffer: 36 to 117 ps after their target against 16 to 97 on the trunk; not routed; cts.tcl unchanged
top_eco_held,2026-12-24,ste,eco,-44.7,-573.7,,0,0,,,Vt swap 825 + 19 sized up + 31 pin swaps + 12 hold buffers with routed cells held; 68 nets rerouted clean in 9 passes (50 min); test_scan_out[29] left without a wire; fill then failed on 5 overlaps of held resized cells
top_eco_vt,2026-12-24,ste,final,-44.8,-1604.6,-11.3,0,2,6882,,ECO_REROUTE=0: 793 Vt swaps under an incremental global route; 2066 nets lost their wires (found by flat timing's annotation check); its sign-off run stopped
top_eco_swaps,2026-12-24,ste,final,-44.7,-6278.0,1.0,0,2,6882,,793 Vt swaps chosen in one session and made in another without the global router; no wire lost; route stage's 2 M6 shorts stay; the top's first GDS
top_checks_final,2026-12-24,engine,final,-89.6,,-6.7,,,,,"own checks on the final netlists pass (scan 40 chains, four-state, memory paths, MBIST 49/49, M6 bands, floorplan); flat timing fails as on the route stage; ways 20.3 to 98.8 ps after the spine (slow)"
way_r6,2026-12-24,ste_way,eco,6.0,0.0,5.9,0,2,2925,53,way rebuilt from its tree stage by make at the scripts of 7bfff14 (keys had changed); route 36 min ending at 4 faults; ECO 3 Vt swaps + 4 hold buffers; M4 spacing and a new M3 short to VDD left
top_signoff,2026-12-24,ste,signoff,-36.4,-6425,,0,2,6882,,"whole sign-off run of the top on top_eco_swaps: FAIL on slack (hash to hazard compare; way scan out to port), routing and lvs (1 M6 short), ir 2.0149%, slew, levels; drc passes; 40 min"
way_r6_signoff,2026-12-24,ste_way,signoff,6.0,,5.9,0,2,2925,53,"whole sign-off run of the rebuilt way: FAIL on lvs (M3 short to VDD); open: routing, ir 0.93%, clock slew, slew"
way_eco_script,2026-12-24,ste_way,eco,6.0,0.0,5.9,0,2,2925,53,ECO stage at b2ebb73 on r6's routed way: same as r6's ECO (3 Vt swaps + 4 hold buffers; 2 faults by bank 3's key SRAM)
way_eco_fault_round,2026-12-24,ste_way,eco,,,,0,0,,,fault round alone on way_eco_script's database at 4 threads: 254 nets near the 2 faults routed again; clean after 13 passes (46 min); timing not read
flat_timing_reference,2026-12-24,engine,final,-47.0,,-6.7,,,,,flat timing in func mode with port budgets from the top's own reference register (checks/port_reference.tcl); test_scan_in[9] into u_way0 -89.6 -> -41.7 ps
way_ir_grid,2026-12-24,ste_way,signoff,,,,,,,,grid variants by analyze_power_grid on copies of way_r6_signoff's layout (reproduces 0.932/0.902%); wider M5 and a pair at each halo edge 0.439/0.383%; not routed
clean_way_eco,2026-12-24,ste_way,eco,8.2,0.0,5.9,0,3,2925,53,clean-checkout make signoff: ECO with two fault rounds at 8 threads left 3 router markers (2 M4 spacing at bank 3's key SRAM and the M3 marker to VDD)
clean_way_signoff,2026-12-24,ste_way,signoff,8.2,,5.9,0,1,2925,53,"SIGNOFF OPEN: routing (1 M4 spacing), ir 0.932/0.900%, clock slew 194 ps, slew 0.381 ns; LVS and DRC pass; setup and hold 54/54"
clean_top_global_route,2026-12-24,ste,global_route,-23.6,-1260.6,10.0,0,,7052,,clean-checkout make signoff at the lock-table change: no overflow; worst are config secret clock-gate enables from the ingress head
clean_top_route,2026-12-24,ste,route,-56.7,-5761.9,3.3,0,0,7052,,clean-checkout make signoff: detailed route clean after 7 passes (64 min); worst are config secret clock-gate enables
clean_top_final,2026-12-24,ste,final,-52.5,-1112.2,3.3,0,0,7052,,531 Vt swaps in place; GDS; SLVT 16.7%
clean_top_signoff,2026-12-24,ste,signoff,-52.5,-1112.2,3.3,0,0,7052,,"SIGNOFF FAIL: gatesim (mbist_fault seed1 on synth netlists), record (stale figures), routing and lvs (stale pending rows only); open ir 5.91% with the ways' power, slack, electrical 1 pin, levels; DRC passes"
top_ir_grid,2026-12-25,ste,analysis,,,,,,,,drop study on the clean build's layout: way pins split 5.91% -> 2.67% VDD; chosen grid (M5 0.216 um; M8 2.0 um every 10 um; M9 2.0 um) 1.67% VDD 1.33% VSS
config_gate_enables,2026-12-25,ste,rtl,,,,,,,,secret and mask gate enables reduced per address; sequential equivalence proven with Yosys; bench and unit pass
top_grid_ways_place,2026-12-25,ste,place,0.3,0.0,-2.6,,,,,top from synthesis on the clean build's way with split pins
top_grid_ways_cts,2026-12-25,ste,cts,-87.0,-1130.6,8.4,,,6932,,outputs carry 40 ps of flow margin; u_way2 clock hung 88.5 ps late; worst its scan outputs
top_grid_ways_global_route,2026-12-25,ste,global_route,-45.1,-3360.8,10.0,0,,6995,,head entry to hash and lock rows; 77 ps of launch/capture spread with derate
top_grid_ways_route,2026-12-25,ste,route,-66.1,-10084.3,4.3,0,0,6995,,detailed route clean in 7 passes (95 min)
top_grid_ways_final,2026-12-25,ste,final,-66.1,-850.8,4.3,0,0,6995,,1101 Vt swaps; SLVT 15.3%; worst u_way2 scan outputs with the 40 ps output margin
clean_way_signoff2,2026-12-25,ste_way,signoff,8.2,,5.9,0,1,,,SIGNOFF OPEN on the unchanged way: routing ir clocks electrical
top_grid_ways_signoff,2026-12-25,ste,signoff,-33.6,,1.9,0,0,6995,,"SIGNOFF FAIL: ir passes at 1.56%/1.57% but its stale pending row fails; clocks (port skew 52.3 ps and clock slew 64.3 ps on secret registers); open slack -33.6 ps, electrical 3 pins, levels; gatesim 24/24; DRC and LVS pass"
top_grid_ways_signoff2,2026-12-25,ste,signoff,-33.6,,1.9,0,0,6995,,SIGNOFF OPEN with the corrected pending rows: 25 passed; open slack clocks electrical levels; ir 1.57% passes; record N/A (figures written by --record)
config_load_enables,2026-12-25,ste,rtl,,,,,,,,config load enables reduced per address; sequential equivalence proven with Yosys; bench and unit pass
way_input_slew,2026-12-25,ste,analysis,,,,,,,,way model arcs scalar at an ideal edge: 33.7 ps kinder than flat on a scan input; 628 of 884 way pins over 80 ps (490 ps worst) in top_grid_ways
top_pin_slew_cts,2026-12-25,ste,cts,-66.8,-480.6,7.1,,,7018,,study at 6 threads on the clean way with slew-limited views; config registers +14.3 ps; worst u_way0 scan outputs
top_pin_slew_global_route,2026-12-25,ste,global_route,-15.1,-66.6,-12.2,0,,7061,,study: way pins within 80 ps; config +15.6 ps; hold -12.2 ps on secret scan paths after the second repair_design
way_r7_global_route,2026-12-25,ste_way,global_route,15.1,0.0,-25.8,0,,2910,,grid per column; SRAM pin-edge keep-outs; second repair_design after hold repair undid scan-path hold buffers
way_r7_route,2026-12-25,ste_way,route,-23.6,-82.8,-22.5,0,6,2910,,20 passes 30 min; 6 shorts where a net came down from M6 and M5 inside bank 3's result SRAM; 24 slew pins; ECO stopped (RSZ-0074 then 19 faults)
way_r8_global_route,2026-12-25,ste_way,global_route,-12.5,-28.1,9.2,0,,2908,,slew before hold; M5 closed 0.3 um inside the pin edge too; no slew pin over
way_r8_route,2026-12-25,ste_way,route,-17.2,-38.1,1.7,0,2,2908,,21 passes 31 min; 2 faults none at a pin edge; no slew pin over
way_r8_eco,2026-12-25,ste_way,eco,-2.5,-3.6,5.3,0,2,2908,,14 resized 3 hold buffers; 2 M2 spacing markers left after two rounds
way_r8_signoff,2026-12-25,ste_way,signoff,-2.5,,5.3,0,0,2908,,SIGNOFF FAIL on stale pending rows (routing ir electrical pass: drop 0.438%/0.409% slew 0.311 ns); setup -2.5 ps on 2 endpoints; clock slew 172 ps on 60 pins of the mask and value gates
way_r9_global_route,2026-12-25,ste_way,global_route,20.7,0.0,2.1,0,,,,gates split at the gaps between bank strips (5 copies)
way_r9_route,2026-12-25,ste_way,route,-2.4,-3.6,-1.8,0,4,,,18 passes; one pin-edge short at bank 3's result SRAM (M4 0.39 um inside) and one M6 short at a band edge
way_r9_eco,2026-12-25,ste_way,eco,5.9,0.0,5.3,0,6,2973,,"two rounds for faults: 3 then 6 left, all at bank 3's result SRAM pins"
way_r9_signoff,2026-12-25,ste_way,signoff,5.9,,5.3,0,1,2973,,SIGNOFF FAIL: one M4 short to bank 3's result SRAM VDD row (routing and lvs) and the stale clocks row; clock slew 22.9 ps; drop 0.437%/0.411%; 24 passed
way_r10_eco,2026-12-25,ste_way,eco,,,,,3,,,ECO again with M5 closed around the pin-edge fault: round 1 left 3 faults at the same place; stopped in round 2
way_v4_keepout_route,2026-12-25,ste_way,route,-38.5,-191.2,5.2,0,6,,,study from way_r9's tree: V4 closed over each SRAM and its strip in place of the M5 strip; 21 passes; 6 faults at the same pin edges (4 V4 cut shorts against the keep-out); not taken
way_band_adjust,2026-12-25,ste_way,global_route,,,,,,,,study: less global-route capacity on M3 to M5 beside the SRAM pin edges in the M6 bands; stopped in its global route once way_r11 came out clean; no result
way_r11_eco,2026-12-25,ste_way,eco,5.7,0.0,5.3,0,6,,,ECO only on way_r9's route: fault rounds free every net spanning a fault (265 nets); the router's report lists one short six times but the written database has no wire inside any SRAM
way_r11_signoff,2026-12-25,ste_way,signoff,5.7,,5.3,0,0,2973,,SIGNOFF FAIL only on the stale pending rows ste_way:routing and ste_way:lvs (both checks find no fault); 26 passed
top_clock_delay_cts,2026-12-25,ste,cts,-28.0,,7.1,,,,,study on top_pin_slew's placement: a clock chain for each way and the register tree delayed; ways -7.2 to +4.3 ps against the registers
way_r11_signoff2,2026-12-25,ste_way,signoff,5.7,,5.3,0,0,2973,,SIGNOFF PASS: 28 passed (the way's first pass); drc lvs routing ir clocks gatesim mutants pass
top_r11_cts,2026-12-25,ste,cts,-13.4,-68.1,5.1,,,,,way clocks on chains of their own and the register tree behind a BUFx16f and one delay buffer; ways -4.4 to -16.1 ps against the registers' mean
top_r11_global_route,2026-12-25,ste,global_route,-33.2,,9.5,0,,,,test_scan_in[9] into u_way0 worst
top_r11_route,2026-12-25,ste,route,-53.9,-3876.7,-3.3,0,0,,,clean after 8 passes in 70 min
top_r11_final,2026-12-25,ste,final,-25.0,-360.4,-3.3,0,0,7046,,599 Vt swaps in the ECO; ECO and final read way_r11's views and the stream merged way_r11's GDS; SLVT 14.8%
top_r11_signoff,2026-12-25,ste,signoff,-34.5,-175.7,1.2,0,0,7046,,SIGNOFF FAIL: ir 2.38%/2.22% at four register-tree buffers; slack open (scan inputs of u_way0 and hash rows into the ingress head); clocks electrical levels pass but for stale pending rows; 25 passed
top_r11_flat,2026-12-25,ste,flat_timing,-21.9,,-1.9,,,,,clock balance passes (ways 6.5 to 22.3 ps after the spine); shift passes; func and mbist miss on test-pin paths into the ways' scan inputs
top_gr_critical_nets,2026-12-25,ste,global_route,-67.4,,9.8,0,,,,study on top_r11's tree: global_route -critical_nets_percentage 5; worst path test_scan_in[9] to u_way0 worse (-67.4 from -33.2); not taken
top_r12_final,2026-12-25,ste,final,-25.0,-360.4,-3.3,0,0,7046,,top_r11's inputs on way_r11's views at every stage; floorplan to placement byte-identical; flow figures equal top_r11's; sign-off not run
top_r12_signoff,2026-12-25,ste,signoff,-34.5,-175.7,1.2,0,0,7046,,"SIGNOFF OPEN: 28 passed; open ir (2.38%/2.22%) and slack (u_way0 scan inputs; hash rows into the ingress head), both in signoff/pending"
top_r12_scan_false_path,2026-12-25,ste,signoff_timing,-19.8,-114.2,1.2,,,,,scan inputs false in func and mbist with a proof in flat timing; only the hash rows into the ingress head miss (11 endpoints); exceptions pass
top_r12_flat,2026-12-25,ste,flat_timing,-19.8,,1.2,,,,,hold passes everywhere; shift passes; scan-input proof passes; func and mbist miss setup on the hash rows into the ingress head; clock balance 6.5 to 22.3 ps
top_ir_spread_study,2026-12-25,ste,placement_study,,,,,,,,drop study on top_r12's ECO database with buffers moved and no routing: 29 clock buffers off crowded rail crossings gave 1.64% VDD and 1.66% VSS (from 2.45% and 2.05%)
top_r13_spread,2026-12-25,ste,eco,,,,,669,,,spread step of the ECO stage: 29 clock buffers moved; first detailed route stopped with DRT-1231; the second rerouted the whole top and left 669 router faults after 20 passes; not taken
clean_fc7ef51_way,2026-12-25,ste_way,signoff,5.7,,5.3,0,0,2973,53,clean checkout of fc7ef51: way byte-identical to way_r11 (netlist views SPEF body); SIGNOFF PASS 26 passed (lock and record N/A)
clean_fc7ef51_top,2026-12-25,ste,final,-52.8,-293.0,1.3,0,0,7040,,clean checkout of fc7ef51: placement differs from top_r12 (DPL-0020 mirrored 17167 against 17166); GR -45.3; route clean in 70 min; 826 Vt swaps
clean_fc7ef51_signoff,2026-12-25,ste,signoff,-8.7,-39.9,-2.8,0,0,7040,,SIGNOFF FAIL 24 passed: crossings (32 scan inputs made asynchronous by the false path) and electrical (one slew pin 0.326 ns) failed; ir 2.39/2.20% and slack open
clean_fc7ef51_flat,2026-12-25,ste,flat_timing,-8.8,,-0.0,,,,,setup evt_ready into u_event.head_data[7] func and mbist slow; hold shift slow by under 0.1 ps on test_scan_in[5]; balance -0.6 to 18.5 ps; scan-input proof passes
clean_a867d00,2026-12-25,ste,signoff,-8.7,-39.9,-2.8,0,0,7040,,clean build's top at a867d00: SIGNOFF OPEN 26 passed; open ir slack electrical under their pending rows; crossings pass
top_repeat_place,2026-12-25,ste,place,,,,,,,,three placements of one commit at 8 threads byte-identical once mirroring runs in its own session (DPL-0020 17159 each); in-session mirroring had given 17166/17166/17167
top_r14,2026-12-26,ste,final,-4.2,-4.2,-12.2,0,0,7014,,flow of 9dd7d17 on the RTL before 11 response places: capture skew 140 registers; 25 clock buffers spread; GR -10.0/+10.0; route clean 65 min; 407 Vt swaps; no slew pin over 300 ps
top_r14_preview,2026-12-26,ste,signoff,4.4,,-8.8,,,7014,,signoff --only slack electrical clocks ir on top_r14: setup +4.4 ps; hold -8.8 ps fast every mode (26 endpoints; scan paths out of the skewed event head); no slew pin over; clocks pass; drop 2.05/2.14%
top_r15,2026-12-26,ste,final,-24.5,-471.6,-15.0,0,4,7136,,RTL with 11 response places (b97fc6c) and ECO of 709b7ba: capture skew 124 registers; 30 clock buffers spread; GR -26.4/+9.6; route 84 min ending with 4 markers (two M6 shorts at the ways' east edge); 386 setup 1 slew 67 hold Vt swaps
r15_way_signoff,2026-12-26,ste_way,signoff,5.7,,5.3,0,0,2973,53,SIGNOFF PASS 28 passed with the lock check run beside the limits (b97fc6c); layout of way_r11
top_r15_signoff,2026-12-26,ste,signoff,-24.5,-471.0,-7.6,0,4,7136,,SIGNOFF FAIL 24 passed: slack (setup -24.5 hold -7.6/-5.4) clocks (port skew 50.9 ps) routing and lvs (2 M6 shorts) failed; ir row stale (drop 1.48/1.59% passes); DRC passes; peak 1000 sustained 814
r15_flat,2026-12-26,ste,flat_timing,-24.5,,-7.6,,,,,func and mbist miss the sign-off paths; shift passes (hold +17.5/+4.2); scan-input proof passes; balance -1.7 to 38.5 ps
top_place_alone,2026-12-26,ste,place,-127.6,,,,,,,ingress head registers over 50 um from their word's median moved alone after global placement (aad87ef): their input mux stayed behind; stopped
top_place_incremental,2026-12-26,ste,place,-125.0,,,,,,,moved registers held and incremental global placement (6bfe974): skipped by the tool as every cell was placed; stopped
top_r16,2026-12-26,ste,global_route,1.5,0.0,6.4,0,,7306,,d79d5ab from global placement: head kept together with its sole drivers; 652 registers clocked later (110 port registers refused); 3182 scan delay cells; M7 closed at the ways' edges; stopped in detailed route for the clean run
clean_d79d5ab_way,2026-12-26,ste_way,signoff,5.7,,5.3,0,0,2973,55,fresh clone of d79d5ab: SIGNOFF PASS 28 passed with the lock check; layout byte-identical to way_r11 (DEF netlist LEF Liberty)
clean_d79d5ab,2026-12-26,ste,final,-2.9,-12.1,3.7,0,0,7306,,fresh clone of d79d5ab: placement tree and global route identical to top_r16; detailed route clean after 7 passes (83 min); 566 setup 1 slew 1 hold Vt swaps
clean_d79d5ab_top,2026-12-26,ste,signoff,-2.7,-9.2,1.4,0,0,7306,,SIGNOFF FAIL 28 passed: slack only (setup -2.66 ps on 5 ingress head registers from u_hash.rows[11]); hold port skew 25.0 ps drop 1.53/1.62% routing LVS DRC pass
clean_d79d5ab_flat,2026-12-26,ste,flat_timing,-6.7,,1.1,,,,,func and mbist slow miss 6.7 ps on u_way3/ret_valid into u_collect.col_bank[0] (sign-off against the way's model +4.5 ps); shift passes; balance -7.1 to 24.9 ps
release_d79d5ab_way,2026-12-26,ste_way,release,5.7,,5.3,0,0,2973,55,signoff run --release on the clean build: SIGNOFF PASS 29 passed
release_d79d5ab_top,2026-12-26,ste,release,-2.7,-9.2,1.4,0,0,7306,,signoff run --release on the clean build: SIGNOFF FAIL 29 passed; failed slack (the same 5 endpoints)
top_eco_flop_vt,2026-12-26,ste,signoff,4.5,,1.4,0,0,7306,,trial on a copy of clean_d79d5ab: 32 u_hash.rows registers swapped to SLVT by the ECO swap list; signoff --only slack clocks electrical: every timing item passes (only the stale pending row fails); port skew 24.4 ps
top_eco_flop_stage,2026-12-26,ste,signoff,4.5,,1.5,0,0,7306,,flow/eco.tcl with scan flops freed for the setup Vt swap run by hand on a copy of clean_d79d5ab: 249 swaps (87 flops); signoff --only slack clocks electrical: every timing item passes (only the stale pending row fails); port skew 24.4 ps
way_model_clock_slew_read,2026-12-26,ste,final,-7.6,-28.5,1.1,,,,,clean_d79d5ab's final top netlist read against the way's model written at a 50 ps clk edge (func slow/fast): 12 setup endpoints below 0 where the ideal-edge model gives 5 at -2.7 ps
way_model_clock_slew_eco,2026-12-26,ste,eco,5.0,,1.5,,,,,trial: ECO stage of 07c28aa by hand at 4 threads on a copy of clean_d79d5ab's route with the 50 ps-edge way model; 290 setup swaps; sign-off constraints read by own STA; flat check func slow/fast and mbist slow pass (u_way3/ret_valid +20.7 ps)
ci_5e6e73b,2026-12-26,both,ci,,,,,,,,.ci/run (make ci) in a fresh clone of 5e6e73b with an empty HOME: 6 passed 0 failed in 12 minutes
clean_07c28aa_way,2026-12-26,ste_way,signoff,5.7,,5.3,0,0,2973,55,fresh clone of 07c28aa: SIGNOFF PASS 28 passed with the lock check; layout and views byte-identical to clean_d79d5ab
clean_07c28aa,2026-12-26,ste,final,-2.9,-2.9,3.7,0,0,7306,,fresh clone of 07c28aa: placement and tree byte-identical to clean_d79d5ab and detailed route log identical but for times (84 min); ECO 249 setup Vt swaps (scan flops among them) 1 slew; SLVT 12.8%
clean_07c28aa_top,2026-12-26,ste,signoff,4.5,,1.5,0,0,7306,,SIGNOFF PASS 29 passed: setup +4.52 ps (u_way3/ret_valid into u_collect.col_bank[0]) hold +1.53 ps fast port skew 25.0 ps clock slew 40.8 ps drop 1.62%
clean_07c28aa_flat,2026-12-26,ste,flat_timing,-6.7,,1.1,,,,,func and mbist slow miss 6.7 ps on u_way3/ret_valid into u_collect.col_bank[0]; the way's model is written at an ideal clk edge (runs/way_model_clock_slew.rst); shift passes; balance -7.1 to 24.9 ps
release_07c28aa_way,2026-12-26,ste_way,release,5.7,,5.3,0,0,2973,55,signoff run --release on clean_07c28aa's build: SIGNOFF PASS 29 passed
release_07c28aa_top,2026-12-26,ste,release,4.5,,1.5,0,0,7306,,signoff run --release on clean_07c28aa's build (started while the record run was going): SIGNOFF PASS 30 passed
ci_3dfa5a4,2026-12-26,both,ci,,,,,,,,.ci/run (make ci) in a fresh clone of 3dfa5a4 with an empty HOME and SIGNOFF_CORES=4 beside the running clean_07c28aa build: 6 passed 0 failed in 18 minutes
way_model_clock_slew_gr,2026-12-26,ste,global_route,-33.1,-150.5,,,,,,the top from global placement against the 50 ps-edge way model at 8 threads: placement +0.5 ps; tree -35.4 ps; global route repair ends at -33.1 ps on evt_ready into u_event.body_count[1] (544 endpoints); stopped before its reports
clk50_eco_preview,2026-12-26,ste,signoff,5.0,,1.5,0,0,,,copies of clean_07c28aa's way and routed top; way views written again by d7a4217's flow/views.tcl; ECO/final/stream by hand at 8 threads on the 50 ps-edge model (290 setup swaps); signoff run without --record: SIGNOFF PASS 30 passed; check-flat-timing 6 runs PASS (setup +5.0 ps; ret_valid +20.7 ps; hold +1.1 ps)
clean_d7a4217_way,2026-12-26,ste_way,signoff,5.7,,5.3,0,0,2973,55,"fresh clone of d7a4217: SIGNOFF PASS 28 passed with the lock check; final DEF, netlist and ideal-edge views byte-identical to clean_07c28aa"
clean_d7a4217,2026-12-26,ste,final,-15.9,-20.9,-3.9,0,0,7306,,"fresh clone of d7a4217: placement and tree byte-identical to clean_07c28aa; detailed route log identical but for times (81 min); ECO on the 50 ps way model: 290 setup Vt swaps, 1 slew, 4 hold; flow figures are the merged flow constraints; SLVT 12.9%"
clean_d7a4217_top,2026-12-26,ste,signoff,5.0,,1.5,0,0,7306,,"SIGNOFF PASS 29 passed: setup +5.04 ps (u_ingress.head_entry[142] into u_hash.rows[28]), hold +1.53 ps fast, outputs +22.1 ps, way clk pin slew 46.2 ps (limit 50), port skew 25.0 ps, drop 1.62%"
clean_d7a4217_flat,2026-12-26,ste,flat_timing,5.0,,1.1,,,,,"all six runs pass: ret_valid +20.7 ps (was -6.7 ps), shift hold +7.4 ps, balance -7.1 to 24.9 ps; make signoff: 0 steps failed"
release_d7a4217_way,2026-12-26,ste_way,release,5.7,,5.3,0,0,2973,55,signoff run --release on clean_d7a4217's build: SIGNOFF PASS 29 passed
release_d7a4217_top,2026-12-26,ste,release,5.0,,1.5,0,0,7306,,signoff run --release on clean_d7a4217's build (started while the record run was going): SIGNOFF PASS 30 passed
ci_395704c,2026-12-26,both,ci,,,,,,,,.ci/run (make ci) in a fresh clone of 395704c (flow and sources of d7a4217) with an empty HOME and SIGNOFF_CORES=4 beside the running clean_d7a4217 build: 6 passed 0 failed in 18 minutes
ci_6beb2f0,2026-12-26,both,ci,,,,,,,,.ci/run (make ci) in a fresh clone of 6beb2f0 (the records of clean_d7a4217 on d7a4217's flow and sources; signoff/pending empty) with an empty HOME and SIGNOFF_CORES=4: 6 passed 0 failed in 17 minutes
ci_41ab63f,2026-12-26,both,ci,,,,,,,,".ci/run (make ci) in a fresh clone of 41ab63f (the way ECO's escaped-name lookup) with an empty HOME and SIGNOFF_CORES=4, beside the running clean_41ab63f build: 6 passed, 0 failed in 17 minutes"
clean_41ab63f_way,2026-12-26,ste_way,signoff,5.7,,5.3,0,0,2973,55,"fresh clone of 41ab63f: ECO fault nets looked up with escapes; the same 265 nets routed again in each fault round, ECO log the same but for times; final DEF, netlist, LEF and all six models byte-identical to clean_d7a4217; SIGNOFF PASS 28 passed with the lock check"
clean_41ab63f_top,2026-12-26,ste,signoff,5.0,,1.5,0,0,7306,,"placement and tree byte-identical to clean_d7a4217, router logs the same but for times, same 290 Vt swaps, final DEF and netlist byte-identical; SIGNOFF PASS 29 passed, every report figure equal to clean_d7a4217's; own checks and flat timing (6 runs) pass; make signoff: 0 steps failed in 4 h 22 min"
release_41ab63f_way,2026-12-26,ste_way,release,5.7,,5.3,0,0,2973,55,signoff run --release on clean_41ab63f's build: SIGNOFF PASS 29 passed (record 20 of 20)
release_41ab63f_top,2026-12-26,ste,release,5.0,,1.5,0,0,7306,,signoff run --release on clean_41ab63f's build (started while the record run was going): SIGNOFF PASS 30 passed (record 20 of 20)
ci_c6288b0,2026-12-27,both,ci,,,,,,,,".ci/run (make ci) in a fresh clone of c6288b0 (the records of clean_41ab63f on 41ab63f's flow and sources) with an empty HOME and SIGNOFF_CORES=4: 6 passed, 0 failed in 19 minutes"
scan_delete_sharing,2026-12-27,ste,bench,,,,,,,,"RTL of e161499: scan steps due on a fixed schedule, deletes held while a step is due but for the first after each step; bench aging and bulk runs gain delete-stream checks (fail on v1.1: 2035 of 5000 aged sessions left after a pass, sweep over 33299 cycles); probe: 312 steps in 10000 cycles at most 10 late; sustained 805 (814); 807 to 811 at 4096 sessions, below 750 from about 5400"
m6_bands_v11,2026-12-27,ste,pdn,,,,,,,,"check-m6-bands-ste on the power grid of tag v1.1 rebuilt on this session's way: FAIL, 560 supply shapes in the 10 bands and 30 stretches without blockage; on 0456cd9's grid 0 and 0 of 5292 supply M6 shapes"
rebuild_0456cd9_way,2026-12-27,ste_way,signoff,5.7,,5.3,0,0,2973,55,"way rebuilt from an empty build folder at 3a85a0f's way inputs (same as 0456cd9's); SIGNOFF PASS 28 passed with --record; every layout figure equal to release 1.1's; bench figures of the new checks recorded, power 60.80 mW"
release_3dfa76b_way,2026-12-27,ste_way,release,5.7,,5.3,0,0,2973,55,"signoff run --release from a fresh clone of 3dfa76b (the way's recorded figures) on rebuild_0456cd9's build: SIGNOFF PASS 29 passed (record 24 of 24)"
rebuild_0456cd9_top_gr,2026-12-27,ste,global_route,-1.9,-2.2,10.0,0,,7404,,"top at 0456cd9 (sharing RTL, M6 bands across the die): first global route without overflow, 1079 endpoints under the 20 ps margin at -71.7 ps before repair; after repair -1.9 / +10.0 ps (top_r16: +1.5 / +6.4)"
ci_3dfa76b,2026-12-27,both,ci,,,,,,,,".ci/run (make ci) in a fresh clone of 3dfa76b with an empty HOME and SIGNOFF_CORES=4: 6 passed, 0 failed in 18 minutes"
rebuild_0456cd9_top_route,2026-12-27,ste,route,-41.4,-2237.1,-2.0,0,5,7404,,"detailed route took all 20 passes (2 h 0 min) and left 5 faults: two M6 shorts of M5-M7 via stacks with the band blockages over the spine, three M3 faults against the supply at the height of north band 0; routed wires detour far beyond the global route's estimate (worst u_collect.col_echo into u_response.head_data)"
rebuild_0456cd9_top,2026-12-27,ste,final,-36.5,-36.5,-5.6,0,5,7404,,"ECO: 186 setup and 5 hold Vt swaps; flow reads test_scan_out[9] -36.5 ps against its 40 ps tighter budget; sign-off's slack check 54 of 54 passed (run not finished); flat timing 6 runs pass (setup +5.0, hold +5.3); check-m6-bands-ste FAIL 7 signal shapes of 2 nets in bands; not signed off"
route_faults_ripup,2026-12-27,ste,route_faults,,,,,,,,"on rebuild_0456cd9's routed top: the nets around the 5 faults rerouted with every other wire left in place; the router's first pass swept every net again (6,501 faults at 80% after 31 min at 4 threads), stopped (runs/route_faults.rst)"
route_faults_held,2026-12-27,ste,route_faults,,,,,0,,,"408 nets around the 5 faults rerouted with 57,203 nets held (41,434 as shapes): 0 faults after 8 passes in 26 min at 4 threads, then SIGSEGV in the router's writer (dbITerm::setAccessPoint)"
route_faults_mini,2026-12-27,ste,route_faults,,,,,0,,,"21 nets rerouted with the pins' access points cleared first: 0 faults after 6 passes, result written without a crash; its check stopped for memory beside the top's route"
route_faults_way,2026-12-27,ste_way,route_faults,,,,,0,,,"flow/route_faults.tcl of b5f9871 on the way's routed database with one fault planted: 68 nets rerouted, 0 faults, 19,739 wired nets as before"
top_r17_gr,2026-12-27,ste,global_route,-21.3,-161.1,7.5,0,,7389,,"top from its grid on at 4feada5 (NAT SRAM grid halo 0.5 um, inside the row cut): no overflow, 984 endpoints under the 20 ps margin at -71.8 ps before repair; worst u_displace.step[0] into path_bank[4] (rebuild_0456cd9: -1.9 / +10.0)"
top_r17_route,2026-12-28,ste,route,-60.8,-4850.8,6.5,0,0,7389,,"detailed route: 20 passes in 3 h 6 min, 2 faults (M6 pads of M5-M7 via stacks in south band 4 and north band 3 over the spine); flow/route_faults.tcl round 1 rerouted 217 nets with the rest held: 0 faults; the round cost 9.4 ps on the worst path (-51.4 before it)"
top_r17,2026-12-28,ste,final,-27.5,-56.6,6.5,0,0,7389,,"ECO: 267 Vt swaps; flow reads three outputs of u_way2 short of its 40 ps tighter budget (test_scan_out[25] -27.5 ps), register paths +5.1 ps; check-m6-bands-ste PASS (0 signal, 0 supply shapes in the 10 bands); flat timing 6 runs pass (+5.1 / +5.3 ps)"
top_r17_signoff,2026-12-28,ste,signoff,5.1,,6.5,,144,7389,,"signoff run --record on top_r17: SIGNOFF FAIL, 27 passed (slack 54 of 54, LVS, ir VDD 1.08% / VSS 1.00%, electrical, clocks, power, gatesim, mutants); routing fails on 144 spacing faults and drc on 111 (corner spacing M2-M4, end-of-line and spacing M4-M5), all where the fault round rerouted; not signed off"
walk_event_place,2026-12-28,ste,bench,,,,,,,,"RTL of 3dc2729: the walk's own event place; bench walks meeting sweep victims 0 of 48 FULL (c28323b: 8 of 48), walks while events are held 0 of 6 rounds failing (3 of 6), walks behind a sweep 0 of 6 FULL (5 of 6); sustained 805, latency 12 edges, deletes at least 24 / 13 in 300 cycles; debug build, all 12 runs pass"
top_r18_gr,2026-12-28,ste,global_route,-30.3,-2139.7,7.9,0,,7261,,"top at 6e711ca (the walk's own event place) from synthesis: no overflow; every failing endpoint on evt_ready into u_event.head_data through three gates after the select tree, all SLVT already; head register restructured in 3dc2729 and the top laid out again as top_r19"
ci_d26d32c,2026-12-28,both,ci,,,,,,,,".ci/run (make ci) in a fresh clone of d26d32c (the walk's event place, its bench and records) with an empty HOME and SIGNOFF_CORES=4, beside the top's global route: 6 passed, 0 failed in 24 minutes"
top_r19_gr,2026-12-28,ste,global_route,1.7,0.0,7.5,0,,7260,,"top at 3dc2729 (the walk's own event place, the FIFO head loaded without evt_ready) from synthesis: no overflow, 859 endpoints under the 20 ps margin at -64.7 ps before repair; band guides replaced 313 M6 guides inside the bands on 275 nets (top_r17: -21.3 / -161.1)"
top_r19_route,2026-12-28,ste,route,-46.9,-5253.9,-11.3,0,0,7260,,"detailed route from the band guides: 0 faults after 9 passes (18417 3180 2055 130 23 3 3 10 0) in 2 h 10 min, peak 25.2 GB; no fault round (top_r17: 2 band faults after 20 passes)"
top_r19,2026-12-28,ste,final,-35.5,-75.4,-16.3,0,0,7260,,"ECO: 398 Vt swaps; flow reads test_scan_out[25] -35.5 ps against its 40 ps tighter output budget and hold -16.3 ps on test_scan_in[39] into u_way3; check-m6-bands-ste PASS (0 signal, 0 supply shapes in the 10 bands)"
top_r19_signoff,2026-12-28,ste,signoff,-2.1,,3.4,,0,7260,,"signoff run without --record: SIGNOFF FAIL, 25 passed; routing and DRC find no fault (fail only on top_r17's pending rows), LVS, ir 1.12%, clocks, port skew 40.1 ps pass; slack fails by 2.1 ps on rsp_ready into u_response.read_pointer[1] (SS, func and mbist); levels (way's release report older than the top's RTL) and record (no --record) fail"
top_r20_way,2027-01-01,ste_way,signoff,5.7,0.0,5.3,0,0,2973,,"way rebuilt from synthesis on an empty build folder at 682ddcb: 13171 cells after synthesis, global route +20.7 / +2.1 ps, 4 faults after the route, 3 then 6 then 6 in the ECO's two rounds with 0 confirmed on the database, final +5.7 / +5.3 ps, SLVT 6.4%, as in rebuild_0456cd9; signoff --record SIGNOFF PASS, 28 passed, layout figures unchanged and the bench's moved (sweep beside deletes 16406 cycles, 48 walks OK and 0 FULL)"
top_r20_gr,2027-01-01,ste,global_route,1.7,0.0,7.5,0,,7260,,"top rebuilt from synthesis on the way of top_r20 (RTL of 3dc2729, flow as top_r19 up to the route): 859 endpoints under the 20 ps margin at -64.7 ps before repair and the same end figures and 313 band guides on 275 nets as top_r19_gr; first detailed-route pass 18417 faults as in top_r19"
