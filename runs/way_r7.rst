Way runs r7 to r10: grid per column, SRAM edge keep-outs, split clock gates
==========================================================================

Both runs rebuilt the way at 8 threads on the clean build's synthesis,
floorplan and placement (unchanged inputs), with the M5 grid laid per column
and the other changes of runs/way_pin_edge_study.rst.

Run ``way_r7`` (commit ``4bdb144``)
----------------------------------

The tree stage gave each SRAM clock pin a ``BUFx8`` of its own, fed from the
net that feeds the leaf of its nearest flop (``cts_sram_clocks.txt``). The
global-route stage put 36 keep-outs at the SRAM pin edges (M4 over the
macro to 0.048 um from the pin edge, M3 and M5 in a 0.24 um strip outside
it) and ran ``repair_design`` a second time, after the hold repair.

==============  =================  ==========================================
Stage           Setup / hold (ps)  Note
==============  =================  ==========================================
tree            +4.1 / +8.1        16,857 cells
global route    +15.1 / -25.8      no overflow; 6 slew pins over 0.32 ns
detailed route  -23.6 / -22.5      20 passes, 30 min; 6 shorts; 24 slew pins
==============  =================  ==========================================

Two things went wrong. The hold misses were scan paths (``QN`` straight to
the next flop's ``SI``) that the hold repair had mended: the second
``repair_design`` undid them. And the route's 6 shorts were at bank 3's
result SRAM, where a net came down from M6 and M5 inside the macro, 0.1 um
from its pin edge, and ran on M4 into the pin, through the supply row::

  M4 ( 110.364 37.980 ) ( 110.452 37.980 )   VIA45, VIA56 at x = 110.364
  violation type: Short
    srcs: net:g_bank\[0\].u_bank.u_result_sram.macro_wdata\[43\] net:VSS
    bbox = (110.3410, 37.9680) - (110.4160, 37.9920) on Layer M4

The ECO stage first stopped with RSZ-0074 in a ``repair_design`` that had
been added after its hold repair; that call was taken out again. The ECO's
two rounds for faults took the shorts from 6 to 19, and the run was stopped.

Run ``way_r8`` (commit ``497e534``)
-----------------------------------

The global-route stage now repairs slew before hold, and closes M5 from
0.3 um inside each SRAM's pin edge to 0.24 um outside it, so that no via
lands on a pin from above. It started from r7's tree.

==============  =================  ==========================================
Stage           Setup / hold (ps)  Note
==============  =================  ==========================================
global route    -12.5 / +9.2       no overflow; no slew pin over 0.32 ns
detailed route  -17.2 / +1.7       21 passes, 31 min; 2 faults, none at a pin
                                   edge; no slew pin over
ECO             -2.5 / +5.3        14 cells resized, 3 hold buffers, 27 nets
                                   routed again; 2 M2 spacing markers left at
                                   bank 4's result SRAM after two rounds
==============  =================  ==========================================

Run ``way_r8_signoff``
----------------------

``make signoff-run-ste_way`` on r8's layout (``--record``, 6 cores, about
ten minutes). The verdict (``runs/excerpts/way_r8_signoff.txt``)::

  SIGNOFF FAIL ste_way (not signed off): 22 passed; failed: routing, ir,
    slack, electrical; open: clocks

Routing, ir and electrical failed only on their pending rows ("nothing fails
under the pending row"); their items all pass
(``runs/excerpts/way_r8_signoff_items.txt``):

==============================  =====================  =====================
Check                           ``clean_way_signoff``   ``way_r8_signoff``
==============================  =====================  =====================
static drop, VDD / VSS          0.932% / 0.900%        0.438% / 0.409%
                                                       (at most 0.5)
slew, slow corner               70 pins, 0.381 ns      0 pins, 0.311 ns worst 
router faults seen by sign-off  1 M4 spacing           none
clock slew, typical corner      59 pins, 194 ps        60 pins, 172 ps
setup, slow corner              +8.2 ps                -2.5 ps (2 endpoints) 
hold                            +5.9 ps                +5.3 ps
mutants, all and control        27/30, 20/20           28/30, 20/20
==============================  =====================  =====================

The grid per column reads 0.438%, as the study's 0.44% estimate said. The
two router markers on M2 that the ECO left are not faults in sign-off's
routing check. The setup miss is one path, ``g_bank[3].u_bank.key_word[49]``
to ``e6_flags[0]``. The clock slew misses are all on four leaves of the
gated mask and value trees (``clknet_3_2__leaf_u_value_gate.gclk`` has 21
sinks from x = 86.3 to 112.6 um), whose clusters span an SRAM column, so the
SRAM clock buffers did not touch them. The tree stage now limits a leaf
cluster to 18 um; that is run ``way_r9``.

Run ``way_r9`` (commit ``5b8979f``)
-----------------------------------

A first try limited the tree's leaf clusters to 18 um
(``-sink_clustering_max_diameter``). The tree builder then stopped searching
its cluster sizes and made clusters of up to 20 sinks (129 leaf buffers
against 392), and the gated mask and value trees, which it builds without
sink clustering, kept the same leaves. It was stopped in its global route.

The tree stage now splits a clock gate wherever its registers, in order along
their wider spread, leave a gap of more than ``CTS_GATE_GAP`` (8 um in the
way, off at the top). The mask gate became four copies (49, 57, 10 and 1
registers) and the value gate three (62, 51 and 5), each within one bank
strip. The run started from r8's placement.

==============  =================  ==========================================
Stage           Setup / hold (ps)  Note
==============  =================  ==========================================
tree            +8.4 / +7.4        16,274 cells
global route    +20.7 / +2.1       no overflow
detailed route  -2.4 / -1.8        18 passes; 4 faults
ECO             +5.9 / +5.3        6 faults left after two rounds, all at
                                   bank 3's result SRAM pins
==============  =================  ==========================================

Run ``way_r9_signoff`` (``runs/excerpts/way_r9_signoff.txt`` and
``_items.txt``)::

  SIGNOFF FAIL ste_way (not signed off): 24 passed; failed: routing, lvs,
    clocks

Setup (+5.9 ps), hold (+5.3 ps), slew, the drop and gatesim pass, and so do
the clocks: the worst clock slew at the typical corner is now 22.9 ps
(172 ps in r8), and the clocks check failed only on its pending row. What
is left is one net, ``g_bank[0].u_bank.u_result_sram.macro_wdata[45]``,
which reaches bank 3's result SRAM pin from a via on M5 0.41 um inside the
macro, past the 0.3 um keep-out, and shorts the VDD row::

  fail rules/Short/M4: VDD and ...macro_wdata[45] at 110.234 37.596 um
  fail shorts: VDD to ...macro_wdata[45] on V4 at 110.076 37.596 um

The pin lies in an M6 band (33.6 to 43.2 um), where the strip beside the
column has only M4 for horizontal wires. The ECO stage now closes M5 over
the macro, 2 um in from the pin edge and 2 um around a fault there, before
it routes the nets near that fault again (run ``way_r10``).

Run ``way_r10`` (commit ``9b31711``, stopped)
---------------------------------------------

Only the ECO stage ran again, on r9's route. Its first round for faults
closed M5 over bank 3's result SRAM from the pin edge to 2 um inside it and
2 um around the fault, and routed the 73 nets near it again. The router still
ended that round with 3 faults at the same place (``(110.053, 39.120)``),
so the net found its way in from inside once more. The second round was
stopped after a few minutes, to land the session, so r10 wrote no database
and has no sign-off run. The build keeps r9's layout; its ECO key now belongs
to the script of ``9b31711``, so the next ``make`` runs the ECO stage again.
