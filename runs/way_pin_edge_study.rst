Way: router faults at the SRAM pin edges, and a grid per column
===============================================================

Study ``way_pin_edge`` worked on copies of the clean build's way databases
(its 8-thread placement and tree), running single stage scripts by hand at
3 or 4 threads. No layout of the study passed detailed route or went through
sign-off.

Cause of the faults
-------------------

The fakeram LEF covers the whole macro, pin column included, with one
obstruction on M1 to M4 (``RECT 0 0 16.720 84.000``), and the M4 spacing table
asks 0.072 um from any shape wider than 0.025 um, so no other net's M4 may
come within 0.072 um of a macro edge. Two kinds of wiring break that:

1. A net that crosses the columns on M6 just outside a chip-bus band comes
   down on the first M5 track past the macro edge and turns through a short
   M4 stub, which the router pads to minimum area towards the macro. This is
   sign-off's open fault on ``net4182``, 0.037 um from bank 3's key SRAM::

     NEW M5 ( 110556 60880 ) ( * 64524 )
     NEW M4 ( 110556 64524 ) RECT ( -55 -12 0 12 )
     violation type: Metal Spacing
       bbox = (110.4640, 64.5120) - (110.5010, 64.5360) on Layer M4

2. One signal pin in four lies inside the height of a supply row of the
   macro, 0.024 um from the row's end (67 of 267 pins on the 256 x 128 and 35
   of 139 on the 256 x 64). On those tracks the router can run M4 into the
   macro and short the row, as at bank 3's ``rd_out[64]`` (y = 68.064 um),
   where all 11 faults of ``way_grid_halo`` sat. That trial's faults
   therefore came from the pin edge and not from its grid.

A keep-out on M3 and M5 of 0.24 um beside each SRAM removed the first kind
but, routed on the reference's guides at 3 threads, ended with 9 markers at
4 places against the reference's 4 at 2, mostly of the second kind. It was
not kept. The next try is an M4 obstruction that the flow puts over each
SRAM, ending 0.048 um short of the pin edge, with that keep-out, judged at
detailed route and ECO.

Grid per column
---------------

With the analysis scaled to sign-off (the current grid reads 0.77% there
against sign-off's 0.93%), M5 straps laid per column from the macro
placement read as follows, VDD and VSS, with the stacks from M2 to M5 per net:

==================================================  =====  =====  ======
M5 over the logic strips                            VDD    VSS    Stacks
==================================================  =====  =====  ======
as built, 0.12 um every 5.4 um                      0.77   0.72   4,375
0.12 um, halo edge to halo edge, at most 5.4 um     0.53   0.49   6,159
0.216 um, the same                                  0.31   0.31   6,176
0.216 um, the same, two via columns a stack         0.36   0.34   6,176
==================================================  =====  =====  ======

The last line, about 0.44% on sign-off's scale, ran the whole global-route
stage on the clean build's tree: no overflow, setup +4.3 ps and hold -3.7 ps
(one path into bank 3's key SRAM) against +1.1 and +8.6 ps, 3% less M3 and
the same wire length. It is the grid for the next way run, and is not yet
committed because it has not been routed.

Slew and clock slew
-------------------

The slow-corner slew misses are loads of nets driven straight by the QN of
SDFHx1 scan flops (``match_value[69]_reg``, 8 loads), which repair can only
buffer, and they already read 349 ps after the global-route stage's timing
and hold repair. A second ``repair_design`` after hold repair is the next
step. The clock slew misses come from ``cts.tcl`` hanging each SRAM's clock
pin on the leaf of its nearest ungated flop: bank 1's and bank 2's key SRAMs
share ``clknet_leaf_57``, whose buffer sits in bank 1's strip, so that leaf
spans bank 2's column. One SRAM a leaf, or a buffer of its own from the
trunk, is the next step. Neither was tried.
