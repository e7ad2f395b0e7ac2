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

Run ``top_eco_vt`` (ECO_REROUTE = 0), the top's first GDS
-----------------------------------------------------------

A detailed route of the whole top takes 50 minutes or more, even for a few
nets, since its first passes sweep the whole die. To get a GDS and a whole
sign-off run of the top in this pass, the stage has a setting,
``ECO_REROUTE`` (flow/flow.mk), which is 0 at the top for now: setup repair
by Vt swap only, with ``-skip_last_gasp -match_cell_footprint``, hold repair
with no margin, and the stage fails if any cell changes footprint, place or
nets. The route stage's wires, and its two M6 shorts at ``u_way0``'s
``cmd_key[71]`` pin, stay. From the stage's log::

  worst slack max -46.93
  worst slack min 1.59
  [INFO RSZ-0051] Resized 793 instances: 0 up, 0 up match, 0 down, 793 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  eco: 0 cells new, moved or connected anew
  eco: no net routed again; the route stage's faults stay
  worst slack max -44.69
  worst slack min 1.02

The fill stage re-extracts the wires and reports -44.8 ps setup (TNS
-1,604.6 ps) and -11.3 ps hold at the fast corner, 51,871 cells, SLVT 15.5%
(``final_metrics.txt``). The hold miss is a scan path,
``u_ingress.stage_key[69]_reg`` to ``u_config.mask_low[59]_reg/SI``, whose
capture clock passes the gate tree; the flow's own SDC leaves the scan
enable free, so it times shift paths in every mode. The route stage's own
extraction had read +1.6 ps on the same wires; the difference was not read
further.

Next: the top's ECO with new wires (``ECO_REROUTE`` = 1) with the fixes
above, which would also clear the two M6 shorts, as ``top_eco_held`` did.
