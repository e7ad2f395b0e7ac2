Way placed with six banks
=========================

The RTL's ``BANKS`` went from 4 to 6 and the way's BIST engine arrived, so
the way now has 12 SRAMs, 2,897 flops and 11,396 cells at synthesis. The
floorplan script followed without a change: six columns at a pitch of
30.3 um and the control strip give an outline of 203.9 x 138.2 um, and the
placed cells grew by the assumed 1.32 times::

  way: 6 banks, cells 1688 um2 synthesized, 2228 um2 expected placed
  way: outline 203.904 x 138.240 um, column pitch 30.32 um
  Design area 14886 um^2 53% utilization.
  worst slack max 1.23
  worst slack min -9.57

The two worst paths end at ``test_scan_out``: a chain with an odd number of
lanes ends in bank 0 at the west edge, and its last flop needs about 260 ps to
reach the east pin, against the 262 ps that the 600 ps test budget leaves.

==================  ==========  =========
Figure              Four banks  Six banks
==================  ==========  =========
Outline width       140.0 um    203.9 um
Worst setup slack   +20.3 ps    +1.2 ps
Hold slack (ideal)  -9.5 ps     -9.6 ps
SLVT share          5.6%        9.3%
Longest chain       309         362
==================  ==========  =========

Ending every chain on the lane that runs back to the pin edge would give the
scan-out paths their margin back; it was not tried in this run.
