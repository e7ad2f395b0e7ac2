Flat timing on the routed top, before its ECO
=============================================

``make -j6 check-flat-timing`` ran OpenSTA on the top's netlist and SPEF of
its detailed route (run ``top_route``, written from ``5_route.odb``; the ECO
stage had not finished) with the routed way of run ``way_r4_route`` linked
into all four instances, the way's SPEF read onto each (``read_spef -path``),
in every mode at the slow and fast corners. Each run took about 2.5 minutes.
Every driver that reaches a load had parasitics. The verdict lines are in
``runs/excerpts/flat_timing_route/``.

==============  ===========  ==========  ===========================================
Mode / corner   Setup        Hold        Worst path
==============  ===========  ==========  ===========================================
func / slow     -89.6 ps     +21.3 ps    setup: ``test_scan_in[9]`` to ``u_way0/e3_row[2]_reg/SI``
func / fast     +59.8 ps     -6.7 ps     hold: ``u_issue.cmd_key_we[19]_reg`` to ``u_way3/e3_key_we[1]_reg/D``
shift / slow    +9,019 ps    +24.9 ps    (10 ns shift period)
shift / fast    +9,168 ps    -6.7 ps     hold as in func / fast
mbist / slow    -89.6 ps     +21.3 ps    as in func / slow
mbist / fast    +59.8 ps     -6.7 ps     as in func / fast
==============  ===========  ==========  ===========================================

Across each way's edge at the slow corner in the functional mode, setup is
-89.6 ps for ``u_way0`` (R0, the scan input above), +24.9 ps for ``u_way1``
(R0), -25.9 ps for ``u_way2`` (MY) and -1.3 ps for ``u_way3`` (MY), the last
two from the way's ``ret_valid`` register to the collect register. Hold
across the edge at the fast corner is +21.9, -0.7, -6.3 and -6.7 ps, all on
the command strobes from ``u_issue`` into the way's E3 registers.

Clock balance, the mean clock arrival at each way's command and return
registers less that at the spine registers on the other end of the same
paths (the run's ``balance`` lines; the port budgets allow 100 ps):

========  ===========  ===========
Way       Slow         Fast
========  ===========  ===========
u_way0    +20.3 ps     +28.7 ps
u_way1    +55.6 ps     +50.7 ps
u_way2    +98.8 ps     +75.2 ps
u_way3    +90.1 ps     +71.3 ps
========  ===========  ===========

Every way's registers are clocked later than the spine's, and the eastern
(MY) ways by nearly the whole allowance. This is the same miss as the tree
stage's ``cts_block_clocks.txt`` showed (trunk buffers later than the
target), and it explains the hold misses into the ways and the setup misses
out of the eastern ways. A dedicated buffer for each way's clock pin is the
open fix.

In the flat run the port budgets of the SDC count from the mean clock
arrival over both levels' registers (the reference register was
``u_way1/match_value[16]_reg`` at 461 ps at the slow corner), which is later
than the top's own registers' mean (about 409 ps), so input paths such as the
scan input above are judged against a later reference than at the top's own
sign-off. The scan input also passes four hold buffers inside the way.
These figures come from the route stage; the ECO's Vt swap, sizing and hold
repair had not been applied.
