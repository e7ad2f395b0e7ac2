Way with the halo-edge grid (trial, 4 threads)
==============================================

Run ``way_grid_halo`` built the way from its RTL with the grid that the
analysis of runs/way_ir_grid_study.rst chose: every M5 strap 0.216 um wide
instead of 0.12 um, and one more M5 pair at each of the seven SRAM halo
edges where the rails ran unfed. It ran in a checkout of its own at commit
``136abc2`` with that change to ``flow/pdn_ste_way.tcl`` alone, at 4 threads
(``make THREADS=4 final-ste_way``), beside the clean build. Its placement
and tree therefore differ from the 8-thread builds, and the change has not
been committed.

==============  =================  ======================
Stage           clean build        halo-edge grid trial
                (8 threads)        (4 threads)
==============  =================  ======================
tree            +7.9 / +8.8 ps     +7.9 / +8.8 ps
global route    +1.1 / +8.6 ps     +20.3 / -1.8 ps
M3, M5 offered  556k, 547k         520k, 511k
detailed route  0.0 ps, 4 faults   -26.7 ps, 11 faults
==============  =================  ======================

Setup and hold are given as worst setup / worst hold slack at the slow and
fast corners. The global route had no overflow, and the layers it offered
lost about 6% on M3 and M5 to the wider straps and the added via stacks. The
detailed route lost 47 ps of setup against its global route (the SRAM read
paths of the port registers, ``e8_bank[1]_reg`` to ``ret_result[17]_reg``),
where the clean build lost 1 ps, and ended with 11 faults, all on M4 at the
east pin edge of bank 3's key SRAM (x = 110.1 to 110.5 um), the same place as
the clean build's faults::

  violation type: Short
    bbox = (110.2930, 68.0640) - (110.4640, 68.0880) on Layer M4

Its ECO stage routed 29 nets again and stood at 7 faults after 14 passes at
4 threads when it was stopped to free the cores for the clean build's own
checks. The grid was not adopted: the drop it reads by analysis would have to
be bought with the route's faults and 47 ps of setup. The halo-edge pairs
alone on 0.12 um straps read 0.599%, which is not enough, so the next try
must feed those rails another way (from M3 beside the halos, for one) and be
judged at detailed route, where this one failed.
