Way clock tree
==============

The placed six-bank way (+1.2 ps with ideal clocks) got its clock tree from
``flow/cts.tcl``. The twelve SRAM clock pins were taken off ``clk`` before the
tree was built and each was then joined to the register leaf with the nearest
flop, so the SRAMs are clocked with the flops instead of on a macro tree of
their own. Clock wires were estimated on M5. The constraints were read again
with the tree built, so the port budgets count from the mean arrival at the
registers, and then setup and hold were repaired at both corners with a hold
margin of 10 ps.

The tree has eight buffer levels from the port, BUFx12f down to BUFx8 leaves,
373 buffers on the register tree and 263 dummy loads. The two clock gates sit
on a short branch of their own and are clocked about 165 ps before the flops,
which is where a gate wants its clock::

  Clock clk
   310.01 source latency e4_bank[1]_reg/CLK ^
  -143.23 target latency u_value_gate.u_icg/CLK ^

Hold repair put in 1,225 buffers, most of them ahead of SRAM inputs, where
fakeram asks 50 ps of hold (55 ps with its 10% derate). The HB delay cells
are allowed for hold repair alone. The arrivals at the 282 registers behind
the spine ports (``cts_port_insertion.txt``) include the 43 ps of the port's
driving cell:

==============  ======  ======  ======  ======
Arrival         Min     Max     Mean    Spread
==============  ======  ======  ======  ======
Late (slow)     291.5   323.2   307.7   31.7
Early (fast)    143.4   159.3   151.8   16.0
==============  ======  ======  ======  ======

Every port register is within 17 ps of the mean at the slow corner.

A second run tried to lower the insertion delay with larger leaf clusters (30
sinks within 60 um in place of the builder's own choice of 20 within 50). It
saved only 7 ps of insertion, and cost setup and half as many hold buffers
again, so the builder's own clustering stays:

=======================  ===========  ===============
Figure                   Default      30 sinks, 60 um
=======================  ===========  ===============
Clusters                 318          91
Mean port arrival, slow  307.7 ps     300.4 ps
Worst setup slack        +6.9 ps      -41.9 ps
Hold slack               +7.7 ps      +6.3 ps
Hold buffers             1,225        1,866
=======================  ===========  ===============

The key SRAMs' clock pins are at the top of their columns, 34 to 51 um from
the nearest flop, so their leaf nets carry that much more wire than the
others. Their arrivals were not compared with the flops' here. Slacks are on
placement parasitics.
