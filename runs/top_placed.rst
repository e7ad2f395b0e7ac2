Top placed with four ways and a 51 um spine
===========================================

This run placed ``ste`` with four copies of the placed way (4 banks, then
140.0 x 138.2 um) and the spine widened to 51.4 um. Placement itself was
clean, but setup is far from the goal of -45 ps::

  [INFO RSZ-0094] Found 3110 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  worst slack max -375.22
  worst slack min -8.96
  tns max -261322.12

We sorted the endpoints below -45 ps by the units at their two ends. Nearly
all are paths inside the spine's RTL, not wires:

======================================  =========  ==========
Start to end                            Endpoints  Worst
======================================  =========  ==========
``evt_ready`` to ``u_config`` counters  28         -375.2 ps
``rsp_ready`` to ``u_response``         78         -143.5 ps
``u_hash`` to ``u_issue``               152        -141.7 ps
``u_scan`` to ``u_issue``               71         -135.0 ps
``u_hash`` to ``u_ingress``             523        -131.5 ps
``u_hash`` to ``u_hazard``              516        -123.4 ps
``u_hash`` to ``u_config``              708        -121.8 ps
``u_displace`` to ``u_nat``             211        -119.6 ps
======================================  =========  ==========

The worst is an event counter: ``evt_ready`` arrives 480 ps into the cycle and
runs through 17 cells (a ripple of OR3 cells) into
``u_config.counter[159]_reg``. The hash register (E1) feeds the hazard compare
and the ingress stall in the same cycle, 10 to 14 cells deep. These need RTL
changes, which the flow does not make.

Repair was then given Vt swapping, cloning and load splitting
(``repair_timing -sequence unbuffer,vt_swap,sizeup,swap,buffer,clone,split``).
That took the worst slack to -285.8 ps and the SLVT share to 9.6%, with the
same paths on top.

======================  ============  ============
Figure                  First repair  Wider repair
======================  ============  ============
Worst setup slack       -375.2 ps     -285.8 ps
Hold slack (ideal)      -9.0 ps       -2.0 ps
Cells                   65,419        65,969
SLVT share              9.3%          9.6%
======================  ============  ============

The floorplan check passes at the top except the scan chains: the top has
9,192 flops, so its eight chains hold 1,149 flops each against the limit of
800. The TNS figures of the two runs differ in RTL too, since the spine RTL
changed between them.

With the ways at six banks (204 x 138 um) the top grew to 455 x 311 um, and
its spine came out at 43.2 um, since the longer I/O strips now hold more of
the cells. The same RTL paths lead::

  Startpoint: evt_ready (input port clocked by clk)
  Endpoint: u_config.counter[158]_reg
                              -441.5   slack (VIOLATED)
  worst slack min -2.63
  tns max -756233.19

The top then had 70,115 cells after placement, 9,274 flops (chains of 1,159)
and 8.3% SLVT. The top was placed on the way's placement-stage views, so its
figures are estimates until the way has a clock tree.
