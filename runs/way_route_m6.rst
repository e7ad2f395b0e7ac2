Way global route over the SRAM columns
======================================

The first global route of the way, with the platform's 25% capacity
reserve on every layer from M2 to M6, had not cleared its overflow after 15 of
its 50 extra iterations (about 30 s each), so it was stopped. A short run of
three iterations with congestion allowed gave the picture::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              421984        100925           23.92%             3 /  0 / 1638
  M4              409909         74393           18.15%             4 /  0 / 2215
  M6              290852        134095           46.10%             3 /  0 / 964
  Total          2184177        652697           29.88%            12 /  1 / 4823

Every overflow was horizontal, and all of it lay between x = 90 and 170 um,
over and beside the columns of banks 3 to 5, mostly in the 6 um margins above
and below the columns. The SRAMs block M1 to M4 and M5 runs north and south,
so over a column M6 is the only horizontal layer, and a third of it is the
chip bus bands. The command and return buses of the western banks cross the
eastern columns on it, and what did not fit there was pushed through the
margins on M2 and M4.

M6 over the columns reaches no cell pin, so the reserve that the platform
keeps for pin access is not needed there. The flow now keeps 25% on M2 to M5
and offers every M6 track (``ROUTE_ADJUSTMENT_M6`` in ``flow/flow.mk``).

===========================  ===========  ===========
Figure                       M6 at 25%    M6 at 0%
===========================  ===========  ===========
Overflow after 3 iterations  4,823        407
Overflow at the end          not reached  0 (9 iterations)
Wire length                  420,279 um   379,108 um
===========================  ===========  ===========

The bands stay free, since they are obstructions on M6 and not a capacity
setting.

Timing at global route
----------------------

With routed parasitics the way was far from met, so the run was stopped
during setup repair, and detailed routing was not started::

  worst slack max -379.57
  worst slack min -59.58
  0* | ... | -366.927 | -23266.9 | -14880.4 | 172 | g_bank\[5\].u_bank.result_we_q_reg/D

The paths show two causes. First, the register tree is much slower on its
routed wires than on the M5 estimate that built it, while the short branch
to the clock gates is not. The port net alone takes 105 ps (26 fF, 210 ps
slew) where placement gave it 43 ps, and one trunk buffer takes 117 ps. At
the fast corner a gated register (``match_mask[39]_reg``, 132 ps) now launches
200 ps ahead of the flop it feeds (``e4_key[39]_reg``, 334 ps), which gives
the worst hold path of -137 ps before repair. Second, some capture flops drive
long nets unbuffered. ``e5_key[0]_reg`` drives 55 fF at 728 ps slew on the
key compare path (E5 to E6), which misses by 457 ps.

The next runs will put a root buffer next to the clock pin, keep the trunk's
routes on the layer that the tree was estimated on, and read the routed
length of the capture-flop nets before repair. None of this was tried yet.
