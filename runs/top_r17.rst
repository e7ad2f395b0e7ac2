The top with the bands across the spine, second attempt (run top_r17)
====================================================================

The second layout of the top with the M6 bands carried across the spine.
The first (run ``rebuild_0456cd9``) left five route faults and missed the
top's static drop. This run keeps the RTL, the floorplan and every setting of
that run and changes two things:

- the NAT SRAM's power grid halo, 2 um to 0.5 um (commit ``4feada5``),
  since the drop miss came from the rails of the rows beside the SRAM,
  which the halo left without vias (runs/rebuild_0456cd9.rst, The static
  drop read again);
- a fault stage after the top's detailed route, ``flow/route_faults.tcl``
  (commit ``b5f9871``), which routes the nets around each fault again with
  every other wire held (runs/route_faults.rst).

The way was not run again: its keys are unchanged, and its final layout and
views are those of ``rebuild_0456cd9``. Every stage of the top from the grid
on ran in the working checkout at 8 threads, on the build folder of
``rebuild_0456cd9``. Stage ends::

  power grid        20:44
  global placement  20:58
  tree stage        21:25
  global route      21:58
  detailed route    01:12 (started 22:06)
  route faults      01:21
  ECO               01:31

The route stage's key was written when the stage started, with the fault
script of an earlier edit; the script changed while the detailed route ran
(it does not read the script), and the stage ran the committed
``b5f9871`` version. The key was then written again from the committed
files (``make build/flow/ste/keys/route.key``) and the route's outputs
touched, so that later stages and a fresh checkout on this build see the
route stage as made from its inputs.

The power grid
--------------

On the new grid (``2_2_pdn.odb``) every M2 rail of the rows beside the
SRAM has its V2 vias at all five M5 straps that cross the SRAM's width: up
to y = 206.28 um below it and from y = 250.56 um above it, where the grid
of ``rebuild_0456cd9`` had them only at x = 224.04 and 245.64 um on the
rails from y = 205.47 um up (runs/rebuild_0456cd9.rst).

Global route
------------

No overflow on any layer (M6 at 7.7% of its capacity, the bands taken out).
Before repair 984 endpoints missed the repair's 20 ps margin, the worst by
71.8 ps; after 1,476 resizes (1,237 of them Vt), 181 buffers and 149 pin
swaps the stage's report reads::

  wns_ps -21.3
  tns_ps -161.1
  hold_ps 7.5

against -1.9 / +10.0 ps in ``rebuild_0456cd9``, whose grid alone differed
up to placement. The worst path is ``u_displace.step[0]`` into
``u_displace.path_bank[4]``.

Detailed route
--------------

The router ran all 20 passes in 3 h 6 min (22:06 to 01:12) and ended with
2 faults. Its passes read 18,363, 3,485, 2,703, 284, 182, 145, 121, 113,
94, 19, 19, 13, 11, 11, 4, 4, 2, 5, 2, 2 and 2 faults; the tenth pass took
44 minutes on 1 h 12 min of processor time, one worker alone most of it, at
a peak of 30.5 GB. Both faults are M6 shorts with band blockages over the
spine (``runs/excerpts/top_r17_route.txt``)::

  net7874    (231.973, 253.824) to (232.043, 253.856), north band 3
  net13953   (249.061, 139.584) to (249.153, 139.616), south band 4

the M6 pads of via stacks from M5 to M7 again, as in ``rebuild_0456cd9``.
The routed report read -51.4 ps setup (``u_collect.col_echo[41]`` into
``u_response.head_data[19]``) and +7.7 ps hold.

Route faults
------------

``flow/route_faults.tcl`` chose 217 nets in its first round, held the
other 57,305 (37,543 as shapes), and the router's passes read 2,079, 255,
150, 8, 3, 3 and 0 in 8 minutes. The checker read the rerouted wires in
the box from (210.1, 61.5) to (260.5, 300.3) um, found no fault on a
rerouted net and 18 markers on its tiles' edges, and the stage wrote::

  route stage: 2 faults
  round 1: 217 nets routed again, 0 faults left

The stage's report then read -60.8 ps setup and +6.5 ps hold: the rerouted
nets cost 9.4 ps on the worst path.

ECO
---

The ECO stage (Vt swaps on the routed wires) swapped 267 cells and left
-27.5 ps against the flow's output budgets, which are 40 ps tighter than
sign-off's, on three outputs of ``u_way2``: ``test_scan_out[25]``
-27.5 ps, ``test_scan_out[24]`` -22.9 ps and ``test_scan_out[30]``
-6.2 ps. The worst register path reads +5.1 ps
(``u_collect.walk_read_return`` into ``u_hash.rows[23]``), and hold
+6.5 ps.

Checks on the final layout
--------------------------

``check-m6-bands-ste`` on the final DEF::

  check-m6-bands-ste: PASS, 10 bands of 4 ways across the die (x 0.000 to 470.664 um): 0 signal and 0 supply shapes inside them, 0 stretches without blockage; 15776 signal and 5292 supply M6 wires, patches and vias of 57537 nets and 2 special nets read

The other own checks, run one after another beside the sign-off run, pass:
``check-floorplan-ste``, ``check-memory-paths-ste``, ``check-sim`` (40
chains of 447 to 762 flops flushed; no control output unknown at 318 of 318
edges), ``check-mbist``, ``check-mbist-fault`` and ``check-mbist-macros``
(49 of 49 macros). Flat timing across both levels passes all six runs
(``runs/excerpts/top_r17_checks.txt``): setup +5.1 ps at the slow corner in
func and mbist (``u_collect.walk_read_return`` into ``u_hash.rows[23]``),
hold +5.3 ps at the fast corner (inside ``u_way1``, as in
``rebuild_0456cd9``) and +6.5 ps in shift; the worst path across a way's
edge is ``u_way2/ret_valid`` into ``u_collect.col_echo[40]`` at +9.0 ps,
and the ways' registers stand -8.5 to +13.3 ps from the spine's (at most
100 ps).

The routed top after the ECO stage, drawn by ``make routed-image-ste``, is
kept as ``doc/images/ste_routed_top_r17.png``.

Sign-off
--------

Sign-off's run on this layout (``signoff run signoff/ste.toml -j 10
--record``, started at 01:32 beside the own checks) passed every check but
two: slack (54 of 54 items; setup +5.1 ps at the slow
corner in func and mbist, +100.8 ps typical, +149.0 ps fast; hold +6.5 ps
at the fast corner, ``u_displace.insert_word[44]`` into
``u_issue.cmd_result[44]``), LVS, the static drop (``ir``: VDD 1.08%,
7.55 mV; VSS 1.00%, 7.01 mV, against 2.0%), electrical, parasitics,
corners, clocks, power, gatesim, macros and the mutant check. It failed
routing and DRC::

  FAIL  routing      5 of 13 items passed, 1871 s

The routing check fails on 144 faults, every one of them inside the box that the fault round
rerouted (x = 210.1 to 260.5 um, y = 61.5 to 300.3 um): 89 corner spacings
on M3, 19 on M2 and 3 on M4, 21 end-of-line keep-outs on M5 and 6 on M4,
3 end-of-line spacings on M5 and 2 on M4, and one M5 spacing
(``runs/excerpts/top_r17_signoff.txt``). The route stage's own faults, the
two band shorts, are gone. The run ended at 02:16::

  FAIL  drc          3 of 7 items passed, 2606 s
  SIGNOFF FAIL ste (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record

The DRC check fails on the same faults in the kit's deck: 87 corner-to-corner
spacings on M3 (M3.S.6) and 14 on M2 (M2.S.6), 4 M4 spacings (M4.S.2) and 6
M5 spacings (M5.S.2), all 111 between x = 219.6 and 257.5 um and y = 87.1
and 294.1 um, inside the box that the fault round rerouted (the deck ran on
308 of the die's 1,536 windows). ``check-macro-power-ste`` then passed on the run's power (the NAT
SRAM at 3.192 mW, 1.60 times its estimate). The figures that the run wrote to
``runs/signoff.csv`` (setup 5.05 ps, hold 6.545 ps, 274.934 mW, 554,169 um
of wire) were not kept there, since the run did not sign off; the record
keeps release 1.1's top figures.

Why the fault round left them
-----------------------------

The router's checker, run in a fresh session on the written
``5_route.odb`` over x = 216 to 258 um and y = 160 to 250 um, gives 195
markers, of which 39 are off its tiles' edges: 29 corner spacings, 9
end-of-line keep-outs and one end-of-line spacing, against the 40 of
sign-off's 144 in that box. The check that the fault round ran in its own
session, after it had given the held nets their wires back, found none of
them, and the router ended the round at none. So neither the router nor
that check flagged these rules between a rerouted wire and a held one,
while sign-off and a fresh session, which read the held wires as ordinary
wires again, do. The reading is that the router keeps the corner-spacing
and end-of-line rules only partly against a special net's shapes, which is
what the held wires were during the round, and that the check of the same
session reused the router's view of the round; neither was tested on its
own.

So the round traded the route's two band faults for 144 spacing faults of
its own, and the layout is not signed off. The fault round needs its held
wires seen with every rule (or its rerouted nets checked and routed again
from a fresh session until none is left), and its closing check in a
session of its own.
