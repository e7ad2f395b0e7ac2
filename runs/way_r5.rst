Way run with M5 straps every 2.7 um (stopped in the ECO stage)
==============================================================

Run ``way_r5`` tried three fixes of the misses of ``way_r4_signoff`` at once,
on the frozen way RTL and the placement flow of run ``way_r4_route``:

* M5 straps every 2.7 um instead of 5.4 um, against the static drop (0.93%
  against 0.5%), which sat in the M2 rails between the straps.
* Clock gates split to 24 registers in the way too, against the
  typical-corner clock slew (194 ps on the probe-key registers of one gate).
* The ECO stage repairs slew first (``repair_design``, with SDFHx2 to SDFHx4
  allowed), since SDFHx1 scan flops drove up to 28 fF of routed wire at
  0.38 ns, and routes nets that still carry a fault again, up to twice.

Figures, slow corner:

=============================  ==============  ==============
Stage                          way_r4          way_r5
=============================  ==============  ==============
Global route WNS               -0.6 ps         -18.5 ps
Global route overflow          0               0
Detailed route WNS             0.0 ps          -36.2 ps
Router faults after route      3               8
ECO router faults              1 (converged)   11 after 15 of 20 iterations
Static drop, VSS (probe)       0.87%           0.51%
=============================  ==============  ==============

The drop figures come from OpenROAD's ``analyze_power_grid`` on each run's
``5_route.odb`` with the flow's own power (slow corner, default activity),
fed over the M6 straps, read the same way for both runs; the sign-off run
read 0.90% on VSS for ``way_r4``. Halving the strap pitch took the drop from
0.87% to 0.51%, still above the way's 0.5% share.

The ECO stage's detailed route did not converge: the 397 rerouted nets left
2,214 faults at its first pass, 59 after four passes, and 11 to 14 from the
eleventh pass on, with "stubborn tiles" passes of about 25 minutes each. It was
stopped after 70 minutes, at pass 15. The denser M5 straps add a via stack
from M2 to M5 at every rail crossing every 2.7 um, which leaves less room on
M3 and M4 for pin access; the timing loss at global route (-18.5 ps against
-0.6 ps) points the same way. The top therefore uses the views of
``way_r4_route``, and the way's misses stay as ``way_r4_signoff`` found them.

Next fix to judge at global route: keep the straps every 5.4 um and feed the
M2 rails from M3 straps over the logic strips only, or widen the M5 straps,
rather than doubling every via stack.
