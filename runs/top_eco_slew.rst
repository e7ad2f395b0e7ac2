Top slew: Vt swaps on the routed database
=========================================

Sign-off of ``clean_fc7ef51`` failed its slew check on one pin::

  _42108_/B (OR5x1)   320.00 limit   326.10 slew

The pin is the far end of a 140 um net from ``_42101_`` (INVx2, RVT) at
(244.7, 262.2) um to (238.2, 121.2) um, which global route had estimated
below 320 ps after repairing slew with a 30% margin; the flow's own reports
show the pin first at the route stage, at 326.1 ps, as sign-off read it.
The top's ECO makes Vt swaps only, since it keeps every wire, and it had no
slew repair.

The ECO stage of the top now swaps the driver of every pin whose routed
slew exceeds 300 ps to the fastest Vt of its footprint, after the setup
swaps and in the same list (``flow/eco_slew.tcl``). On ``clean_fc7ef51``'s
routed database, with its 826 setup swaps made first::

  eco_slew: 2 pins over 300 ps
  eco_slew: _42108_/B: driver _42101_ from INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_SL
  eco_slew: place10305/A: driver place10306 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL
  eco_slew: 2 drivers swapped; 0 pins still over 300 ps

A pin whose driver is already SLVT, or is a port, stays over and is
reported by the stage and by sign-off. Buffering such a net needs new
wires, which the top's ECO does not route.
