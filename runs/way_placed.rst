Way placed with the spine budgets
=================================

This run placed ``ste_way`` with the budgets derived in the timing
constraints document (450 ps on the spine ports, 600 ps on the test pins) and
decided them: the way meets both with room at the slow corner, with scan
flops, clock gates, 5% derates and 27 ps of uncertainty, before the clock
tree::

  Design area 10156 um^2 53% utilization.
  worst slack max 20.29
  worst slack min -9.53
  tns max 0.00

The worst paths are the chains' last flops to ``test_scan_out`` (about
240 ps of the 262 ps that the test budget leaves), and the first internal
path is the key compare from the E5 capture flops to the E6 flags, twelve
cells deep::

  Startpoint: e5_key[68]_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: e6_flags[2]_reg (rising edge-triggered flip-flop clocked by clk)
                              32.7   slack (MET)

The outline came out at 140.0 x 138.2 um, not the plan's 154 x 138 um,
because the way's RTL synthesized to 1,314 um2 of cells (8,864 cells) against
the plan's 2,200 um2 (21,000 cells). The floorplan derives the width from
that area, and the placed cells grew by 1.32 times as the floorplan assumed,
so utilization landed on the 53% target.

========================  ====================  =====================
Figure                    Plan                  Placed
========================  ====================  =====================
Outline                   154 x 138 um          140.0 x 138.2 um
Column pitch              33 um                 29.4 um
Utilization               53%                   52.4 to 53%
Worst setup slack         -45 ps or better      +20.3 ps
Hold slack (ideal clock)                        -9.5 ps
SLVT share                at most 25%           5.6%
Scan chains               8, at most 800 flops  8 of 308 or 309 flops
========================  ====================  =====================

Hold was not repaired: that waits for the clock tree. Routing congestion was
not looked at.
