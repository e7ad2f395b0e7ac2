Top with the grid for the ways' current (run top_grid_ways)
===========================================================

Run ``top_grid_ways`` rebuilt the top from synthesis at commit ``18712d6``
on the way of the clean build (its layout unchanged, its views written
again). It carried four changes: the config clock-gate enables without the
NAT range compare (runs/config_gate_enables.rst), the way's supply pins as
10.8 um pieces in its abstract and the wider M5, M8 and M9 straps
(runs/top_ir_grid_study.rst), and the flow's output budgets 40 ps tighter
(runs/top_port_reference.rst). Sign-off ran from ``make -j2 signoff`` in the
same checkout at commit ``4bf4662``, which adds only records and the bench
SRAM models' fix (runs/gatesim_intermittent_fault.rst).

Layout
------

Figures are the flow's own, at the slow corner for setup and the fast corner
for hold. From the tree stage on, the outputs carry the 40 ps margin, so a
scan output that reads -66 ps here reads about -26 ps against its budget.

==============  ===============================  ===============================
Stage           clean build                      top_grid_ways
==============  ===============================  ===============================
placement       +1.5 / -2.9 ps                   +0.3 / -2.6 ps
tree            -30.4 / +8.3 ps                  -87.0 / +8.4 ps (outputs)
global route    -23.6 ps, no overflow            -45.1 / +10.0 ps, no overflow
detailed route  clean in 7 passes, 64 min        clean in 7 passes, 95 min
ECO             531 Vt swaps                     1,101 Vt swaps
final           -52.5 / +3.3 ps, SLVT 16.7%      -66.1 / +4.3 ps, SLVT 15.3%
==============  ===============================  ===============================

The global route's worst paths ran from the ingress head into the hash and
lock-table rows (``u_ingress.head_entry[66]`` to ``u_hash.rows[6]``, -45.1 ps),
where the launch is clocked at 428.8 ps and the capture at 351.2 ps with the
5% derate on the 330 ps of tree that the two do not share. The ECO's Vt swaps
took the total from -10.1 ns to -0.85 ns. The tree hung ``u_way2``'s clock
88.5 ps after its target (70.3 ps in the clean build), and its scan outputs
were the worst paths left.

Sign-off
--------

The way's run on the unchanged way (``clean_way_signoff2``) is OPEN with 23
checks passing, on the same items as before (routing, ir, clocks,
electrical). The top's run (``top_grid_ways_signoff``) is FAIL, with 24
checks passing::

  SIGNOFF FAIL ste (not signed off): 24 passed; failed: ir, clocks;
    open: slack, electrical, levels

=====================  =============================  ===========================
Check                  clean build                    top_grid_ways
=====================  =============================  ===========================
ir (VDD / VSS)         5.91% / 5.57%                  1.56% / 1.57% (at most 2.0)
slack, func setup      -52.5 ps (config gates)        -33.6 ps (config registers)
slack, output setup    -34.2 ps (u_way2 scan out)     -22.6 ps (the same)
slack, mbist setup     -30.3 ps (hash rows to head)   -20.1 ps (the same)
gatesim                fails from one start state     24 of 24
electrical             1 pin, 0.3301 ns               3 pins, worst 0.344 ns
clocks                 pass                           port skew 52.3 ps (2
                                                      registers), clock slew
                                                      64.3 ps (3 pins, typical)
=====================  =============================  ===========================

The drop now passes with 22% to spare. The ir check still failed, only
because its pending row was left from the clean build ("nothing fails under
the pending row ste:ir"); the row is removed. The clock misses are new, all
on the hash-secret registers behind their clock gates
(``u_config.g_secret[3].high[51]`` clocked at 0.4299 ns against the port
registers' mean of 0.3776 ns), and go into signoff/pending with the other
misses. The func setup miss moved from the gates to the config registers'
own load enables (``u_config.sweep_interval[11]``), which still take
``write_ok`` through the range compare. Reducing those enables per address,
as was done for the gates, is the next RTL step.

The top's run was then repeated on the same layout with the corrected
pending rows (``top_grid_ways_signoff2``, ``-j 14``)::

  SIGNOFF OPEN ste (not signed off): 25 passed; open: slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check that fails is now on the pending list, with the figures above.
Both runs wrote their 14 figures to runs/signoff.csv (``--record``). A run
with ``--record`` writes the figures instead of comparing them, so its
record check reads N/A. A run without it compares against that file.

Own checks
----------

``make -j2 signoff`` ended with ``signoff: 3 steps failed``: the way's run
(OPEN), the top's run (FAIL) and flat timing. Every other own check passed
on the final netlists and layouts: the memory paths at both levels, the
four-state runs, the scan flush through all 40 chains, MBIST at speed with
all 49 macros found at their planted fault's address, both floorplan checks,
each SRAM's power against its full-load estimate (1.06 times the least) and
the reserved M6 bands. Flat timing stopped at its first failing run, as it
had in the clean build; ``checks/timing.mk`` now runs all six under ``-k``
and fails after them, and a rerun so ended with ``FAIL check-flat-timing:
not every one of the 6 runs passed``, the mbist run at the fast corner
included (+119.5 ps setup, +1.8 ps hold).

Flat timing fails setup at the slow corner in func and mbist: -51.1 ps from
``test_scan_in[8]`` into ``u_way0`` (the way's scan input carries about
130 ps of its own hold buffers), -32.2 ps from ``u_way2`` to
``test_scan_out[24]``, and -12.6 ps and -10.9 ps from ``u_way1`` and
``u_way3``'s ``ret_valid`` into ``u_collect``. Hold passes in every run (1.8 ps
at the fast corner, the least). Three ways' registers now sit 105.3 to
113.3 ps after the spine's (at most 100). Scan flush through all 40 chains,
the four-state runs, the memory paths, the M6 bands and the floorplan check
pass on the final netlists and layout.
