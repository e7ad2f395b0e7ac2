Top run r11: ways on clock chains of their own, on the signed-off way
====================================================================

Run ``top_r11`` rebuilt the top at 8 threads with ``make final-ste`` at
commit ``0573e9a``: the tree stage of ``runs/top_clock_delay.rst`` (a chain
for each way's clock, the register tree delayed behind a BUFx16f and BUFx2
delay buffers), the config registers' load enables reduced per address, the
walk's scan-return fix, one reset register per way, and the way's views
written at an 80 ps input edge. Synthesis came from the build (its key
unchanged); floorplan to route read the views of ``way_r9``, whose layout
the build held then. While the top routed, ``way_r11`` was put into the
build (``runs/way_r11.rst``), so the top's ECO and final stages read
``way_r11``'s views and its stream merged ``way_r11``'s GDS, the layout that
sign-off passed. The two ways' views differ by about 0.003 ps on the clock
arcs and have the same abstract.

Layout
------

Flow figures, slow corner for setup and fast corner for hold. The outputs
carry the flow's 40 ps margin.

==============  ======================================  =====================================
Stage           top_grid_ways                           top_r11
==============  ======================================  =====================================
tree            -87.0 / +8.4 ps                         -13.4 / +5.1 ps; ways -4.4 to -16.1 ps
                                                        against the registers' mean
global route    -45.1 / +10.0 ps, no overflow           -33.2 / +9.5 ps, no overflow
detailed route  clean in 7 passes, 95 min               clean after 8 passes, 70 min
ECO             1,101 Vt swaps                          599 Vt swaps
final           -66.1 / +4.3 ps, SLVT 15.3%             -25.0 / -3.3 ps, SLVT 14.8%, 52,385
                                                        cells
==============  ======================================  =====================================

Tree stage (``cts_block_clocks.txt``)::

  registers' mean arrival 405.7 ps before the delay, latest block's registers 448.1 ps
  register tree behind a BUFx16f and 1 delay buffers: mean arrival 453.4 ps
  after placement: registers' mean arrival 452.2 ps
  u_way0: registers at 443.1 ps, off by -9.1 ps
  u_way1: registers at 436.0 ps, off by -16.1 ps
  u_way2: registers at 447.8 ps, off by -4.4 ps
  u_way3: registers at 437.7 ps, off by -14.4 ps

The worst path at the final stage is a scan input: ``test_scan_in[9]`` on
the north edge into ``u_way0``, the south-west way, over about 250 um of
spine (-25.0 ps). The hold miss is the opposite case, ``test_scan_in[37]``
into ``u_way3`` next to the north edge (-3.3 ps): the top's ECO swaps Vt
only (``ECO_REROUTE`` = 0) and repairs no hold.

Sign-off
--------

``signoff run signoff/ste.toml -j 7`` (plain run, no ``--record``) on this
layout with the pending rows of the time
(``runs/excerpts/top_r11_signoff.txt``)::

  SIGNOFF FAIL ste (not signed off): 25 passed; failed: ir, clocks,
    electrical, levels; open: slack

* clocks, electrical and levels failed only on their pending rows, written
  for ``top_grid_ways`` ("nothing fails under the pending row"): the port
  skew and clock slew of the secret registers, the slew limit and the way's
  own sign-off on the merged GDS all pass now. Those rows are removed.
* ir fails: 2.38% on VDD and 2.22% on VSS against 2.0% (``top_grid_ways``:
  1.56% and 1.57%). The worst point is (234.8, 206.0) um in the spine, in
  one row where four buffers of the register tree (``delaybuf_13_clk``,
  ``clkbuf_2_3_0_clk_input``, ``clkbuf_2_2_0_clk_input``,
  ``clkbuf_leaf_10_clk_input``) draw 68 of the 99 uW in a 12 x 2 um window
  (``power/instances.tsv`` and ``ir/VDD.voltage.csv`` of the run). Total
  power is 273.7 mW.
* slack is open on setup at the slow corner in func and mbist: -34.5 ps and
  -27.0 ps from ``test_scan_in[9]`` and ``test_scan_in[8]`` into ``u_way0``
  (the way's model counts 58.8 ps of setup at its scan input), and -19.8 ps
  from ``u_hash.rows[25]`` into ``u_ingress.head_entry``; 13 endpoints,
  175.7 ps in all. Hold passes at +1.2 ps.
* DRC, LVS, routing, gatesim, equivalence, crossings, mutants and coverage
  pass.

Own checks on the final netlists
--------------------------------

Flat timing (``make check-flat-timing``, both netlists, each way's SPEF on
its instance, ``runs/excerpts/top_r11_flat_timing.txt``): the clock balance
passes at both corners, the ways 6.5 to 22.3 ps after the spine registers
they talk to (at most 100; ``top_grid_ways``: 105.3 to 113.3 ps). Shift mode
passes at both corners. Func and mbist fail: setup -21.9 ps at the slow
corner from ``test_scan_in[9]`` to ``u_way0/e3_row[2]_reg/SI`` and hold
-1.9 ps at the fast corner from ``test_scan_in[37]`` to
``u_way3/e3_key[62]_reg/SI``. Every path into and out of the ways' function
ports passes (setup +30.9 ps the least, from ``u_way3/ret_valid_reg``).

The other own checks ran on this run's final netlists and layout and pass:
the scan flush of all 40 chains (447 to 750 flops), the four-state reset
runs, MBIST at speed on all five engines, with an injected fault found at
its macro and address, and on all 49 macros one by one, both memory-path
rules at both levels, the floorplan rules at both levels, the macros' power
against their full-load estimates, and the M6 bands (0 shapes of the top's
routing in 20 bands).

What is left
------------

The misses are the test pins' paths into the ways' scan inputs, in func and
mbist, where the lock holds the test pins to 445 ps at 0.889 ns, and the
drop at a cluster of the register tree's buffers. Neither was worked in this
run.

Run top_r12: the same top on ``way_r11``'s views
-----------------------------------------------

Run ``top_r12`` rebuilt the top at 8 threads with ``make final-ste`` at
commit ``3901101`` in a build folder of its own that held ``way_r11`` and the
top's synthesis, so every stage read ``way_r11``'s views. Floorplan to
placement came out byte for byte the same as ``top_r11``'s. From the tree
stage on the databases differ, but the figures do not: tree -13.4 / +5.1 ps
and the same way offsets (-4.4 to -16.1 ps), global route -33.2 / +9.5 ps
with no overflow, the detailed route clean after the same 8 passes (65 min),
599 Vt swaps, and final -25.0 / -3.3 ps (TNS -360.4 ps), 52,385 cells, SLVT
14.8%. Its stages were then put into the build, where ``make final-ste`` finds
nothing to do at the commit that records it.

Its sign-off run (``signoff run signoff/ste.toml -j 14``, plain, with the
pending rows of ``top_r11``; ``runs/excerpts/top_r12_signoff.txt``)::

  SIGNOFF OPEN ste (not signed off): 28 passed; open: ir, slack

with the same figures as ``top_r11``'s: the drop 2.3756% VDD and 2.2206% VSS
at the same cells, setup -34.5 ps on ``test_scan_in[9]`` to ``u_way0`` (13
endpoints, 175.7 ps in all), hold +1.2 ps, total power 273.7 mW. DRC, LVS,
routing, clocks, electrical and levels pass. The own checks were not run
on ``top_r12``; those above are ``top_r11``'s.
