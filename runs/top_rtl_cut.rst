Top RTL cut for flops and depth
===============================

The top placed on six-bank ways (``top_six_bank_ways``) held 9,274 flops, so
its 8 scan chains were 1,159 flops long against the limit of 800, and it missed
setup by 441.5 ps. The worst paths ran from ``evt_ready`` into the config
counters and from the hash register through the lock compare into the issue
decision, whose selects fanned out to several hundred loads.

We cut storage and logic depth in the RTL: 12-place response and event FIFOs
(credits follow the response FIFO), a 24-place NAT return FIFO, a walk that
holds one insert while waiting inserts probe their rows again, a walk hash that
works one way per cycle, count strobes registered ahead of the counters, and
clock gates in place of the late issue decision's load-enable muxes. The run
used the project's flow in a separate build folder at four threads.

=============================  ==============  ==============
Figure                         Before          After
=============================  ==============  ==============
Top flops                      9,274           7,450
Top cells at synthesis         63,583          48,629
Cells after placement          70,115          53,163
WNS at the slow corner         -441.5 ps       -251.7 ps
TNS                            -756 ns         -565 ns
Bench sustained rate           826 to 830      810 to 815
=============================  ==============  ==============

The worst path is now the scan step's lock and event check into the issue
decision and on into the bulk-delete mask registers::

  u_scan.head[0]_reg/QN (SDFHx1_ASAP7_75t_L)     81.7
  ...
  _49742_/Y (AND2x6_ASAP7_75t_SL)               770.1

Both the flop budget (7,450 against 6,400) and the placement goal (-45 ps)
are still missed. A smaller event FIFO would break the promise that scan steps
start on time at ``SCAN_INTERVAL`` 16, so the next cut has to come from the
lock table and the decision stage. The last RTL change (the config write strobe)
was run on the bench on seeds 1 to 5 but not placed again.
