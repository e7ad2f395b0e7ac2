Routing the top's route faults again on its routed database (runs route_faults_*)
================================================================================

The top's ECO stage keeps its routed wires (``ECO_REROUTE_ste = 0``), so
the five faults that the detailed route of run ``rebuild_0456cd9`` left
(runs/rebuild_0456cd9.rst) reached sign-off. These trials, on copies of that
run's routed database (``5_route.odb`` and ``reports/route_drc.rpt``, 19:32),
led to ``flow/route_faults.tcl`` (commit ``b5f9871``), the top's fault
rounds after its detailed route. Each ran ``flow/route_faults.tcl`` as it
stood then, by hand, in a scratch stage folder, beside the top's other runs.

``route_faults_ripup``: the other wires left as they were (4 threads)
----------------------------------------------------------------------

The first version chose the faults' nets, the nets of cells within 3 um and
every net whose pins span a box within 4 um of a fault (the rule of the
way's ECO rounds in ``flow/eco.tcl``), destroyed their wires, routed them
globally with ``global_route -start_incremental`` / ``-end_incremental``,
and ran ``detailed_route``. The router's first pass swept every net again:
after 31 minutes it was 80% through that pass with 6,501 faults, where the
whole route's first pass had ended at 18,746. A round so would cost about
as much as the route stage itself (2 hours at 8 threads), so the run was
stopped.

``route_faults_held``: every other wire held (4 threads)
---------------------------------------------------------

The rule for choosing was then narrowed to the faults' nets, the nets of
cells within 1 um and the nets with a wire within 1 um of a fault (the same
pin-span rule had chosen 2,255 nets). Every other net's wire was detached
and the net made special for the round; the 41,434 nets whose wires come
within 10 um of a chosen net's pins got their segments and vias as special
shapes, and their guides were kept aside (a first try left them on and the
router stopped on DRT-0218, a guide of a special net). The round held 57,203
nets and routed 408. The router's passes read 6,008, 1,160, 709, 58, 20, 15,
15 and 0 faults, in 26 minutes at a peak of 21.0 GB. Its writer then crashed
(SIGSEGV in ``dbITerm::setAccessPoint``, from
``drt::io::Writer::updateDbAccessPoints``) before the database was written.

``route_faults_mini``: access points cleared (2 threads)
---------------------------------------------------------

With every pin's preferred access points cleared before the round, and only
the faults' nets and the nets of the cells on them chosen (21 nets, 11,481
nets held as shapes), the router's passes read 411, 67, 58, 3, 3 and 0, and
it wrote its result without a crash (14 minutes, 9.6 GB). The check that
follows was stopped, since with the top's detailed route running beside it
42 of the machine's 47 GB were in use.

The router's checker on the routed top
---------------------------------------

``drt::check_drc -box`` over the spine from x = 220 to 256 um and y = 130
to 230 um of ``rebuild_0456cd9``'s routed top gave 193 markers (193 again
with the box moved 2 um up and to the right): 119 EOL keep-outs, 32 metal spacings, 16
corner spacings, 16 end-of-line spacings, 6 minimum widths and 4 shorts.
188 of them lie within 0.06 um of a line every 3.99 um in x or y, the edges
of the checker's tiles of 7 global-route cells (570 nm each) counted from
the die's origin, and none of those is a short. The other five are the
route's five faults, which sign-off's routing check found alone on that
layout. ``flow/route_faults.tcl`` therefore sets aside markers on a tile
edge.

``route_faults_way``: the whole stage on the way (2 threads)
-------------------------------------------------------------

The committed script ran on a copy of the way's routed database with one
fault written into its report by hand (a short of ``net4089`` with ``VSS``
on M2 at (57.852, 47.664) um). The round held 19,671 nets (8,688 as shapes)
and routed 68; the router's passes read 234, 43, 29, 22, 14, 14 and 0 (10
minutes), the checker found no fault on a rerouted net and 7 markers on tile
edges, and the stage wrote its database and parasitics::

  route stage: 1 faults
  round 1: 68 nets routed again, 0 faults left

The database has 19,739 wired nets, as before the round, and 4.2 um more
wire (2,266,892 against 2,262,671 database units of length).

The stage's own failures
------------------------

On the way's routed database, with one thread, the stage stopped before
reading the database on a report with a line it does not know::

  route_faults: cannot read the line '	comment: an extra line' of .../reports/route_drc.rpt

and on a fault that names a net the database lacks::

  route_faults: the report names the net no_such_net, which the database lacks

Checks of their own and rounds of the faulting nets alone (on top_r17)
----------------------------------------------------------------------

Run ``top_r17`` showed that the round's check in its own session misses what
sign-off finds (runs/top_r17.rst). These trials ran on a copy of that run's
routed database after its fault round (144 faults at sign-off), in a scratch
stage folder beside the top's other runs.

The router's checker in a fresh process, over the round's box (x = 210.1 to
260.5 um, y = 61.5 to 300.3 um, 4 threads, 3 min 17 s), gave 619 markers, 139
of them off its tiles' edges. Checked again with the cell grid moved by two
cells, which moves every tile edge 1.14 um, it gave 1,151 markers, 119 off
that check's tile edges. Together the two give 143 faults (110 corner
spacings, 27 end-of-line keep-outs, 5 end-of-line spacings, 1 metal
spacing), against sign-off's 144: a fault on a tile edge of one check is
found by the other.

The fault stage was then split so that the detailed route is kept
(``5_route_detail.odb``) and each round runs in an OpenROAD process of its
own, followed by the check in another (``flow/route_faults_rounds.tcl``), and
its first round routes only the faults' own nets. One round on the 143
faults routed 521 nets with 57,001 held (43,073 as shapes). The router's own
passes ended at 1 fault, but the check found 417 faults on rerouted nets
(294 corner spacings, 96 end-of-line keep-outs, 22 end-of-line spacings, 4
metal spacings, 2 shorts), 418 in all, against the held wires:

==============================  =======  ==================================
Input                           Faults   After one round
==============================  =======  ==================================
``top_r17`` after its route     2        144 (217 nets rerouted, sign-off)
``top_r17`` after its round     143      418 (521 nets rerouted, own check)
==============================  =======  ==================================

The router keeps the corner-spacing and end-of-line rules against held
special shapes no better when the round is small, so rounds do not converge,
and they are switched off for the top (``ROUTE_FAULT_ROUNDS_ste = 0``). The
scripts stay in the tree for a level that sets a number of rounds.

The check's memory grows with the area it reads: over that box it went past
45 GB and was stopped by the kernel twice, where a 10 um square took 2 GB and
5 s. It therefore reads squares of five checker tiles (19.95 um) that a
rerouted wire comes within 1 um of: 50 and 46 squares in the two checks, 14
minutes and 5.3 GB in all. The driver's error on the first, killed check::

  route_faults: the check of round 1 failed (child killed: kill signal), log in .../route_faults_1_check.log

Guides around the bands
-----------------------

The two band faults of ``top_r17`` (and of ``rebuild_0456cd9``) are M6 pads of
via stacks that the global router placed inside a band: its guides for
``net7874`` hold an M6 box at (231.99, 253.08) to (232.56, 253.65) um, inside
the band from 249.408 to 259.008 um, for the change from M4 to M7. Global
route gave 424 such M6 guides on 355 nets, and the detailed route moved all
but two of them out within its guides. ``flow/band_guides.tcl`` now follows the
top's global route: each M6 guide wholly inside a band gives way to M5 and M7
guides over the band's height in its column and M6 guides in the cell rows
just below and above the band. On ``top_r17``'s global route it replaced all
424 (20 s), and none is left inside a band.
