Way timing at global route
==========================

The first complete global route of the six-bank way (``way_route_m6``) ended
at -141.9 ps after repair. Setup repair on the routed parasitics had reached
-27.7 ps, and the hold repair that followed (956 buffers) lost the rest
again. The worst paths all ended in the compare stage (E5 to E6)::

  e5_key[19]_reg/QN (SDFHx1_ASAP7_75t_L)        445.8
  place4204/Y (BUFx3_ASAP7_75t_L)               496.4
  place4203/Y (BUFx6f_ASAP7_75t_SL)             587.6
  _11426_/Y (XOR2x2_ASAP7_75t_R)                810.5
  ...
  e6_flags[0]_reg/D (SDFHx1_ASAP7_75t_L)       1321.1   slack -141.9

The single ``e5_key`` register sat in the control strip and drove all 112
bits across six bank columns to each bank's compare, so about 360 ps of the
path was buffers and wire before the first XOR. The clock port also drove
92 um of wire to the root of the register tree (108 ps with a 215 ps slew),
which the 5% derate turned into extra skew on every path.

Two changes went into the next run. Each bank now keeps its own copy of the
probe key, loaded from ``e4_key`` when its key SRAM is read, so the broadcast
has a whole cycle (E4 to E5) and the compare is local to the column. The
enable keeps synthesis from merging the six copies. The clock tree script
puts a BUFx16f clock input buffer at the port before the tree is built.

=============================  ===================  ===================
Figure                         way_route_m6         way_global_route
=============================  ===================  ===================
Way flops                      2,897                3,569
Cells at synthesis             11,396               13,597
Port net delay (slow)          108.1 ps             12.1 ps
Mean port-register arrival     307.7 ps (CTS)       285.4 ps (CTS)
Hold buffers (CTS / GR)        1,225 / 956          1,281 / 7
WNS at global route            -141.9 ps            -0.6 ps
Worst hold at global route     -4.9 ps              +5.8 ps
Overflow                       0                    0
=============================  ===================  ===================

The worst path is now the command decode of ``e5_op`` into the flags of the
hit bank, with one 43 fF broadcast net (``wire6013``). The port-register
arrivals spread by 65.5 ps at global route against 35.5 ps after the tree
(``global_route_port_insertion.txt``); that has not been judged against the
sign-off check yet. Both figures are on global-route parasitics.
