Top ECO stage: held placement, and Vt swaps alone for the first GDS
===================================================================

The first ECO run (``top_eco``, runs/top_route.rst) resized 453 cells, routed
2,814 nets again and stopped on DRT-1231. Three changes followed in
``flow/eco.tcl``: setup repair by Vt swap alone (ASAP7's Vt flavours share
one layout, so a swap needs no new wire); every routed cell held in place
(LOCKED) around the detailed placement, so that only new cells move; and on
DRT-1231, the nets of the named pin's cell destroyed and the route run again.

Run ``top_eco_held`` (8 threads, on the route stage of ``top_route``)
------------------------------------------------------------------------

Repair swapped the Vt of 825 cells, still sized up 19 (the last phase of
setup repair), swapped pins on 31 cells and added 12 hold buffers. Setup went
from -46.9 to -44.7 ps (293 endpoints left, TNS from -17,062 to -574 ps).
The stage found 31 cells new or moved, and routed 68 nets again: the router
went from 7,678 faults to none in 9 passes, 50 minutes, and also cleared the
route stage's two M6 shorts. Then the stage's own check found a net without
a wire (``runs/excerpts/top_eco_held.txt``)::

  [WARNING ODB-0232] Net test_scan_out[29] is not routed.
  Error: eco.tcl, 140 eco: nets left unrouted

The first run of that script wrote no database before its check, so the
script was changed to write it first and to name the nets; the second run
gave the same figures. Fill on its database then stopped::

  [WARNING DPL-0005] Overlap check failed (5).
   output12707 (BUFx12f_ASAP7_75t_SL) overlaps output12705 (BUFx16f_ASAP7_75t_SL)
  [ERROR DPL-0033] detailed placement checks failed.

Diagnosis: the hold on placement also held the 19 cells that repair had
sized up, so each grew over its neighbour. One of them, ``output12707``,
drives ``test_scan_out[29]``; over its neighbour it had no pin access, and
the router left its net without a wire and without a fault. A second gap:
the stage compared each cell's master and place, but not its nets, so the 31
pin swaps were not counted as changes.

Fixes in ``flow/eco.tcl``: only cells whose footprint is unchanged are held;
each cell's record now holds the net on each of its pins, so a pin swap
counts as a change; setup repair runs with ``-skip_pin_swap``; and after the
route, nets with two or more pins and no wire are routed again. This version
has not run with new wires yet (a run was started and stopped to free the
cores for the top's sign-off run).

Run ``top_eco_vt`` (ECO_REROUTE = 0): wires lost
-------------------------------------------------

A detailed route of the whole top takes 50 minutes or more, even for a few
nets, since its first passes sweep the whole die. To get a GDS and a whole
sign-off run of the top in this pass, the stage got a setting,
``ECO_REROUTE`` (flow/flow.mk), which is 0 at the top for now: setup repair
by Vt swap only, with ``-skip_last_gasp -match_cell_footprint``, hold repair
with no margin, and the stage fails if any cell changes footprint, place or
nets. The route stage's wires, and its two M6 shorts at ``u_way0``'s
``cmd_key[71]`` pin, are meant to stay. From the stage's log::

  worst slack max -46.93
  worst slack min 1.59
  [INFO RSZ-0051] Resized 793 instances: 0 up, 0 up match, 0 down, 793 VT
  eco: 0 cells new, moved or connected anew
  worst slack max -44.69
  worst slack min 1.02

The fill stage then read -11.3 ps of hold, and flat timing on its netlist
failed its annotation check::

  FAIL annotation: 2066 drivers with loads have no parasitics (_40864_/Y _40866_/Y _40879_/Y _40880_/Y _40881_/Y), 1 partly annotated

The final SPEF held 50,558 nets against the route stage's 52,624, and a probe
of ``6_final.odb`` found 2,066 signal nets without a wire: the stage had
started an incremental global route before repair, and every net on a
swapped cell lost its wires. (So in ``top_eco_held`` too the router had
routed about 2,000 nets, not 68; that is why its first pass took 16 minutes.)
The sign-off run started on that layout was stopped. Without the incremental
route, the first Vt swap of repair crashed the tool::

  2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
  3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
  4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

A probe that read the routed database and swapped a cell's master by odb,
with no repair and no global router, kept every wire.

Run ``top_eco_swaps``: the top's first GDS
------------------------------------------

With ``ECO_REROUTE`` = 0, ``flow/eco.tcl`` now only chooses the swaps and
writes them to ``eco_swaps.txt``; ``flow/eco_swaps.tcl`` reads the routed
database in a session of its own, makes the swaps, and fails if any net
loses its wire::

  eco: 0 cells new, moved or connected anew
  eco: 793 Vt swaps written to build/flow/ste/eco_swaps.txt; no net routed again
  eco_swaps: 793 cells swapped, 0 nets without a wire before and after

The fill stage re-extracts 52,624 nets and reports -44.7 ps setup (TNS
-6,278 ps) and +1.0 ps hold, 51,871 cells, SLVT 15.5% (``final_metrics.txt``).
This is the database of the top's GDS and of its sign-off run.

Next: the top's ECO with new wires (``ECO_REROUTE`` = 1) with the fixes
above, which would also clear the two M6 shorts, as ``top_eco_held`` did.
