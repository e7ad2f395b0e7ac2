Study way_v4_keepout: V4 closed over the SRAMs in place of the M5 strip (not taken)
===================================================================================

Question: run ``way_r9`` left one short, where a write-data net came down on
M5 0.39 um inside bank 3's result SRAM and ran on M4 through the macro's
supply row to the edge (``way_r7.rst``). Would closing the cut layer V4 over
each SRAM and its 0.24 um strip outside the pin edge, in place of the M5
keep-out from 0.3 um inside to 0.24 um outside, stop such drops and give the
pins' nets the M5 tracks of the strip back?

Run: ``global_route.tcl`` with that one change, then ``route.tcl``
unchanged, at 8 threads from ``way_r9``'s tree database (same netlist,
placement and tree), in a build folder of its own. Only the global route and
the detailed route ran; no ECO, no sign-off.

Why the drop happened, read from ``way_r9``'s routed DEF around bank 3's
result SRAM (pins ``wd_in[38..51]`` at x = 110.440 to 110.464 um, 0.288 um
apart, all inside the M6 band from y = 33.6 to 43.2 um): every SRAM takes
the same write-data bit at the same height, and in a band no horizontal
layer crosses an SRAM column (M1 to M4 are the macro's, M6 is the band's).
So the write-data nets leave the band on M5 beside the pins: those of
``wd_in[40]``, ``wd_in[41]`` and ``wd_in[44]`` and one other net ran south on
M5 at x = 110.89 to 111.13 um, from the pins' height down to y = 29.3 to
34.1 um. The net ``macro_wdata[45]`` took the M5 track over the macro at
x = 110.076 um instead, down to y = 33.1 um.

Result (``5_route.log``, ``route_drc.rpt`` of the study):

===============  =========  ========================================
Figure           way_r9     way_v4_keepout
===============  =========  ========================================
global overflow  0          0
route passes     18         21 (violations 7348, 1684, ... 213 after
                            10 passes, 95 after 13, 6 at the end)
faults left      4          6
setup after DR   -2.4 ps    -38.5 ps (TNS -191 ps)
hold after DR    -1.8 ps    +5.2 ps
===============  =========  ========================================

The six faults lay at the same pins: two M4 spacing markers between bank 3's
SRAMs and the nets of ``macro_wdata[45]`` and ``_08469_`` at the pin edge,
and four V4 cut shorts against the new keep-out, three of them in the strip
outside bank 3's SRAMs (x = 110.54 to 110.61 um) and one at bank 2's key
SRAM. The router put vias into a closed cut layer just as it had run M4
through a closed macro: it treats a keep-out as a cost, and pays it where it
finds no free track. The open M5 strip did not give it one.

Decision: not taken. ``global_route.tcl`` keeps the M5 strip of ``way_r8``
and ``way_r9``. The remaining fault is left to the ECO stage, whose rounds
now also free every signal net whose pins span the area near a fault
(``way_r11.rst``).
