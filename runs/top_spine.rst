Top global placement in a 40 um spine
=====================================

The first global placement of ``ste`` used the planned spine of 40 um
(40.176 um on the site grid) and 12 um I/O strips, a die of 324 x 311 um with
ways of 140 x 138 um. The top's own logic synthesized to 7,951 um2 and 61,113
cells, far above the plan's 17,000, and the placer found it could barely fit::

  [INFO GPL-1002] Placed Cell Area            11638.5897
  [INFO GPL-1003] Available Free Area         16695.3539
  [INFO GPL-1004] Minimum Feasible Density        0.6700 (cell_area / free_area)
  worst slack max -669.39

Scan flops, taps and the placer's timing repair had grown the cells by 46%
over synthesis, and the rows of the spine and the strips held only 16,700 um2.
At 67% even before repair, the spine has no room for buffering and the cells
of one unit get spread along the whole strip.

The top floorplan now derives the spine from the measured cell area: the top's
cells, times a growth of 1.5 (measured here), over a target of 55% of the
spine and strip rows, plus the NAT SRAM. The planned 40 um is kept as the least
width. With the same RTL this gives a spine of 51.4 um and a die of
335 x 311 um. The channels between the ways and the strips are unchanged.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
Spine width                        40.2 um     51.4 um
Free row area                      16,695 um2  see the top's placed run
Minimum feasible density           0.67        see the top's placed run
Worst setup slack, global place    -669.4 ps   see the top's placed run
=================================  ==========  ==========

The 61,000 cells at the top stand against the plan's estimate of 17,000 and
are the RTL's, which the flow leaves as it is.
