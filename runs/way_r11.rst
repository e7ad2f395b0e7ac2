Way run r11: the ECO's fault rounds free every net that spans the fault
=======================================================================

Run ``way_r9`` left one short in sign-off: the write-data net
``macro_wdata[45]`` came down on M5 0.39 um inside bank 3's result SRAM and
ran on M4 through its supply row to the pin edge (``way_r7.rst``). Run
``way_r10`` closed M5 2 um into the macro around that fault in the ECO's
fault rounds, and its first round left the fault where it was: the router
pays for a keep-out as it pays for a short. Study ``way_v4_keepout`` found
the same at global route (``way_v4_keepout.rst``). Reading ``way_r9``'s
routed DEF showed why the router had no better track there: in an M6 band
no horizontal layer crosses an SRAM column, so the write-data nets of the
pins in the band leave it on M5 beside the pins, and those nets' wires held
every M5 track by the pin edge. In the ECO's rounds only the nets of cells
within 3 um of the fault were free to move, and the write-data nets have
their drivers far away.

Change (``flow/eco.tcl``): in each fault round, every signal net whose pins
span a box within 4 um of a fault loses its wires too (265 nets for the one
fault at bank 3), besides the nets of the cells within 3 um. Clock nets are
left alone. The M5 closure of ``way_r10`` is gone.

Run ``way_r11``: the ECO stage only, at 8 threads, on ``way_r9``'s routed
database (``5_route.odb``, unchanged inputs), then the final stage, the
stream and the four views, in a build folder of its own.

=============================  ===================  ===================
Figure                         ``way_r9``           ``way_r11``
=============================  ===================  ===================
ECO cells changed              log not kept         2 (8 nets routed)
router report after routing    3 markers            3 markers
router report after round 1    6 markers            6 markers
router report after round 2    6 markers            6 markers
flow setup / hold after ECO    +5.9 / +5.3 ps       +5.7 / +5.3 ps
M4 or V4 wires inside an SRAM  2 (the short)        0
=============================  ===================  ===================

The router's last report lists one short six times over, ``macro_wdata[47]``
on M4 from x = 110.053 to 110.440 um at bank 3's result SRAM, with the same
coordinates as the marker in ``way_r9``'s route report. The written database
has no such wire: that net reaches its pin on M4 from the east
(x = 110.452 to 111.084 um, then M5), and a scan of the routed DEF for M4
wires and V4 vias inside any SRAM, beyond its 0.048 um pin strip, finds none
(it finds ``way_r9``'s two). The ECO's fault count therefore is not a measure
of the layout: sign-off's routing and LVS checks are.

Run ``way_r11_signoff`` (``signoff run signoff/ste_way.toml -j 6`` on this
layout, with the pending rows of the time, ``runs/excerpts/way_r11_signoff.txt``):
routing and LVS find no fault; each failed only on its stale pending row
("nothing fails under the pending row ste_way:routing: remove the row", the
same for ``ste_way:lvs``). With those rows removed, run ``way_r11_signoff2``
on the same layout (``runs/excerpts/way_r11_signoff2.txt``)::

  SIGNOFF PASS ste_way: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults

with setup +5.7 ps, hold +5.3 ps, 54 of 54 timing items, DRC, LVS,
routing, the static drop, clocks, gatesim and mutants all passing. It is
the way's first sign-off pass.

The views of ``way_r11`` differ from ``way_r9``'s by about 0.003 ps in the
arcs that carry the clock path (the extracted coupling of the clock nets
beside the rerouted nets); the abstract LEF is the same file. The top run
``top_r11`` of this session was placed and routed on ``way_r9``'s views; the
way's ECO, final and view stages of ``way_r11`` were then put into the
build (the same files, their stage keys written by ``flow/stamp.py`` as make
writes them), so that the top's ECO and final stages read ``way_r11``'s
views and its stream merges ``way_r11``'s GDS. ``make`` therefore rebuilds
the top from its global placement on, on ``way_r11``.
