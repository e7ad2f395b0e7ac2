Top detailed route
==================

Run ``top_route``: the top's detailed route from the global route of run
``top_route_spine48`` (48 um spine, frozen RTL, the routed way's views of run
``way_r4_route``), signals on M2 to M7, eight threads. It took 1 h 27 min of
elapsed time (9 h 46 min of processor time, 20.7 GB peak). The router's fault
count after each pass::

  15889 2647 1721 80 16 16 9 2 2 2 2 2 2 2 2 2 2 2

The two faults left are shorts on M6 at the edge of ``u_way0``, between a
wire of ``net624`` and the way's pin ``cmd_key[71]`` and obstruction
(``route_drc.rpt``)::

  violation type: Short
    srcs: inst:u_way0 net:net624
    bbox = (211.0610, 87.9360) - (211.1400, 87.9680) on Layer M6

On extracted parasitics the route ends at -46.9 ps setup (TNS -17,062 ps)
and +1.6 ps hold at the slow corner. The worst paths run from the walk's step
register to its path rows, from the collect register to the hash rows, and
from the south-east way's scan output to ``test_scan_out[24]``; setup was
-16.8 ps at global route. The ECO stage then repairs setup by Vt swap and
sizing, repairs hold, and routes the touched nets and the two faulty nets
again.

ECO stage (stopped by the router)
---------------------------------

The ECO stage (run ``top_eco``) repaired setup by Vt swap and sizing from
-46.9 ps to -44.7 ps in its own report (312 endpoints left), added 11 hold
buffers, and destroyed and routed again the wires of 2,814 nets that touch a
changed cell or a router fault. The detailed route of those nets left 10,390
faults after its first pass and 952 after its second, and stopped in its third
pass, 35 minutes in (``runs/excerpts/top_eco_drt1231.txt``)::

  [ERROR DRT-1231] Pin u_config.mask_low\[11\]_reg/SI does not have access point
  Error: eco.tcl, 73 DRT-1231

This is the failure that ``signoff help closing`` describes for an ECO's
detailed route on a routed block: a pin left without an access point on a
net that was not touched. Its fix there is to destroy that net's wires too
and route again. The ECO script does not yet do that, so the top has no
``5_2_eco.odb``, no fill, no GDS and no whole sign-off run. Next step:
catch DRT-1231 in ``flow/eco.tcl``, destroy the wires of every net on the
named pin's instance, and run the detailed route again; or route the ECO
with fewer nets, since 2,814 nets is a tenth of the design.

The next ECO runs are in runs/top_eco.rst.
