Own checks and flat timing on the final netlists
================================================

Run ``top_checks_final`` read the top's final database of run
``top_eco_swaps`` (``build/flow/ste/6_final.*``) with the way of run
``way_r6`` (``build/flow/ste_way/6_final.*``, runs/way_r6.rst) in all four instances.
Each line below is the check's own last line.

Simulation and netlist checks, all passing::

  PASS check-scan-ste: 40 chains of 447 to 750 flops as reported, polarity as reported, limit 800, 241.2 s
  PASS check-fourstate-ste: req_ready, rsp_valid, evt_valid known at 318 of 318 edges from release (edge 17), 9 of 9 answers and 1 of 1 events known and as expected, 34.3 s
  memory paths ste: PASS, 0 fakeram_256x128, 1 fakeram_256x64; addr_in 8 ok; ce_in 1 ok; clk 1 ok; rd_out 64 ok; wd_in 64 ok; we_in 1 ok; 0 violations
  check-mbist: PASS, all engines done within 2562 cycles of the start, verilator .228874495 s
  check-mbist-fault: PASS, all engines done within 2562 cycles of the start, verilator .221281742 s
  check-mbist-macros: PASS, 49 of 49 macros found at their address, 10.001479672 s, table in build/checks/mbist/check-mbist-macros_verilator.txt
  check-m6-bands-ste: PASS, 0 shapes of the top's signal routing inside 20 reserved M6 bands; 12056 M6 wires, patches and vias of 52639 nets read

In the fault run, the planted faults came back at their macro and address
(engine 2: macro 9, address 90; engine 4: macro 0, address 195).

The floorplan check (``flow/check_floorplan.tcl``) ran on the final database
as well as on the placed one that its make target reads (``CHECK_DB`` set to
``6_final.odb`` by hand): ``CHECK-FLOORPLAN PASS: ste``, with the ways R0 and
MY around a 48.38 um spine, the 5.76 um channel, every M6 band blocked, the
eight top chains of 749 to 750 flops and every scan flop on a chain.

Flat timing (``make -j3 -k check-flat-timing``; full lines in
``runs/excerpts/flat_timing_final/``) fails, with the same figures as on the
route stage (runs/flat_timing_route.rst), since the ECO swapped Vt only::

  FAIL setup/func/slow: -89.6 ps, test_scan_in[9] to u_way0/e3_row[2]_reg/SI
  FAIL setup/func/slow/u_way2 (MY) across the edge: -11.0 ps, u_way2/ret_valid_reg/QN to u_collect.col_word[59]_reg/D
  FAIL hold/func/fast: -6.7 ps, u_issue.cmd_key_we[19]_reg/QN to u_way3/e3_key_we[1]_reg/D
  FAIL hold/func/fast/u_way1 (R0) across the edge: -0.7 ps, u_issue.cmd_key_we[11]_reg/QN to u_way1/e3_key_we[5]_reg/D
  FAIL hold/func/fast/u_way2 (MY) across the edge: -6.3 ps, u_issue.cmd_key_we[17]_reg/QN to u_way2/e3_key_we[5]_reg/D
  PASS setup/shift/slow: 9019.4 ps, test_scan_in[9] to u_way0/e3_row[2]_reg/SI

The mbist mode reads as func; shift fails on the same hold paths at the fast
corner. The clock balance lines pass the 100 ps allowance: the ways' command
and return registers are clocked 20.3, 55.5, 98.8 and 90.1 ps after the spine
registers at the slow corner (u_way0 to u_way3), 28.7 to 75.2 ps at the fast.
Those late way clocks are behind the hold misses into the ways; a way clock
nearer its target was tried and not reached (runs/top_way_clock_chains.rst).
The setup miss is a test input in the functional mode, whose budget (445 ps
in every mode) leaves too little for the wire from the north edge to the
south-west way.
