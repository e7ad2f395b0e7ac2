Both levels rebuilt from an empty build folder at 0456cd9 (run rebuild_0456cd9)
==============================================================================

Commit ``e161499`` changes the RTL of the issue stage and the scanner, so
that scan steps and deletes share the event places fairly
(runs/scan_delete_sharing.rst), and ``0456cd9`` carries the M6 chip bus
bands across the whole top: the floorplan blocks M6 over each band from die
edge to die edge, so the power grid leaves its M6 straps out of the bands
over the spine and the router keeps the top's signals out, and the hand-off
abstract's M6 obstruction is cut open over the bands. Neither touches an
input of the way.

The build folder started empty, on a machine with no earlier build, and
every stage of both levels ran in the working checkout at 8 threads. The way
started from the files of ``3a85a0f``, which are the same for every input of
the way; the top started after ``e161499``'s RTL had been synthesized, and
its floorplan and every later stage read the files of ``0456cd9``. Stage
ends::

  ste_way  global route         14:54
           detailed route       15:16
           ECO and final        16:01
           views written        16:02
  ste      synthesis            15:26
           floorplan, grid      16:05
           global placement     16:09
           tree stage           16:36
           global route         17:32
           detailed route       started 17:32

The way
-------

The way's sign-off ran on this build with ``--record`` (from the Makefile's
rule), and then with ``--release`` from a fresh clone of ``3dfa76b``, the
commit that records its figures, on the same build folder::

  SIGNOFF PASS ste_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ste_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` the record check passed 24 of 24 items. Every layout
figure equals release 1.1's (setup +5.7 ps, hold +5.3 ps, cell area
2,972.9 um2, wire length 348,500 um, 13,171 cells after synthesis). The
figures that moved are the bench's: the sustained rate 805 (814), the four
new figures of the delete-stream checks, and the way's workload power,
60.80 mW (60.84 mW), since the bench's traffic changed.

The top's global route
----------------------

The first global route had no overflow on any layer (M6 at 7.7% of its
capacity, the bands taken out). On its parasitics 1,079 endpoints missed the
repair's 20 ps margin, the worst by 71.7 ps (``u_displace.path_bank[10]``),
where release 1.1's global route began at -26.4 ps (run ``top_r16``). The
repair took 1,486 resizes and 244 buffers and ended at -1.1 ps on 63
endpoints, and the stage's own report reads::

  wns_ps -1.9
  tns_ps -2.2
  hold_ps 10.0
  cells 56862
  slvt_pct 12.6

against -26.4 / +9.6 ps before repair and +1.5 / +6.4 ps after it in
``top_r16``. The worst path is ``evt_ready`` into the event FIFO's head, a
port path. The cause of the worse start was not worked out: the RTL change
moves the spine's placement as well as the bands, and no run separates the
two.

The top's detailed route
------------------------

The router ran all of its 20 passes in 2 h 0 min (17:32 to 19:32, against
81 min in release 1.1's runs) and ended with 5 faults. The passes left
18,746, 14,405, 2,656, 282, 197, 169, 130, 121, 104, 60, 13, 13, 6, 6, 6 and
then 5 faults; after the seventh, 98 of the 130 were M6 shorts. The five
left (``reports/route_drc.rpt``, in ``runs/excerpts/rebuild_0456cd9_top_route.txt``):

=============  ===========================================  ==========================
Layer          Where (um)                                   Fault
=============  ===========================================  ==========================
M6             (225.21, 222.59), spine, north band 2        net ``_07189_`` shorts the
                                                            band's blockage
M6             (253.48, 138.82), spine, south band 4        net ``net11352`` shorts
                                                            the band's blockage
M3             (224.14, 166.03) and (224.14, 166.57)        ``net8504`` shorts ``VDD``
M3             (223.74, 166.34)                             ``net1784`` too close to
                                                            ``VSS``
=============  ===========================================  ==========================

Two wires therefore reach into a band, which ``check-m6-bands-ste`` must
fail on, and the three M3 faults, against the supply, lie in the spine at
the height of north band 0 (163.0 to 172.6 um). On the routed wires the flow's own report reads::

  wns_ps -41.4
  tns_ps -2237.1
  hold_ps -2.0

against -1.9 / +10.0 ps at global route. The worst path is
``u_collect.col_echo[41]`` into ``u_response.head_data[24]``, the decision
logic from the collect register in the middle of the spine to the response
register in the south strip, with 70 to 104 ps on single wires of fanout 1
(``_46293_``, ``_46320_``, ``_65758_``) where the global route had
estimated far less. The routed wires therefore detour much more than the
global route planned, and the longer router run points the same way; with a
third of M6 closed over the spine, the spine's horizontal wiring has only M2,
M4 and two thirds of M6 left. That is a reading of the reports, not yet
a measured cause: no layer-by-layer congestion comparison with release
1.1's route was made (its build no longer exists), and the faults' nets were
not traced.

The ECO stage (Vt swaps on the routed wires, without routing again, read
against the way's 50 ps model) made 186 setup and 5 hold swaps and left::

  wns_ps -36.5
  tns_ps -36.5
  hold_ps -5.6

so one setup endpoint and one hold endpoint remain. The setup miss is the
output ``test_scan_out[9]``, out of ``u_way0`` (south-west) to the north
edge, with 64.6 and 127.0 ps on its first two repeater stages; in release
1.1 the outputs' worst was +22.1 ps. The hold miss is the scan input
``u_way3/test_scan_in[3]`` at -5.6 ps. The next paths read +2.9, +4.5 and
+5.0 ps. The ECO cannot clear the five route faults. The flow's output budgets are
40 ps tighter than sign-off's (see below).

``check-m6-bands-ste`` on the final DEF finds no supply shape in a band and
every band blocked across the die, but it fails on the two M6 faults::

  _07189_: via VIA56 at (225228 222608)
  net11352: M6 wire (253500 138832) to (253520 138832)
  check-m6-bands-ste: FAIL, 10 bands of 4 ways across the die (x 0.000 to 470.664 um): 7 signal and 0 supply shapes inside them, 0 stretches without blockage; 16713 signal and 5292 supply M6 wires, patches and vias of 57626 nets and 2 special nets read

Both are via stacks from M5 to M7 that the router dropped inside a band, 2.0
and 4.6 um from its edge. Over the spine no net can change between M5 and
M7 at the height of a band, since that takes an M6 pad, so every vertical
net that needs the change must make it in the two thirds of the spine's
height between the bands.

The routed top after the ECO stage, drawn by ``make routed-image-ste`` and
kept as ``doc/images/ste_routed_rebuild_0456cd9.png``, shows the band
blockages (grey) crossing the spine between the ways, with the top's wiring
(tan) between them.

Checks on the final layout
--------------------------

The flow's ECO report times the outputs against the flow's own budgets,
40 ps tighter than sign-off's (``constraints/ste_flow.sdc``), so its
-36.5 ps on ``test_scan_out[9]`` is a miss against the flow's budget only.
Sign-off's run on this layout (``signoff run signoff/ste.toml --record``,
started at 19:40 beside the checks below) had not finished when this record
was written. Of the checks it had run, slack (54 of 54 items), electrical,
parasitics, corners, clocks, power, macros, gatesim and the others passed,
and three failed:

- ``lvs``: ``fail shorts: 1 shorts: VDD to net8504``, the route's M3 fault.
- ``ir``: ``fail drop/VSS: 2.44 % (at most 2), 17.1 mV at delaybuf_5_clk
  (234.036, 205.74)``, with VDD at 1.93%. Release 1.1's top read 1.53% and
  1.62%, 0.4 and 0.8 points less. The worst point is in the spine, 4.3 um
  above north band 1. The grid is the same but for the top's M6 straps
  over the spine, which the bands took out over a third of its height, and
  with them the horizontal spread between its M5 and M7 straps there, so
  that is the likely cause; no run without the RTL change separates it.
  With the way's 0.411%, VSS comes to 2.85% of the engine's 2.5%.

- ``routing``: the five faults of the route, each named (4 of 8 items
  passed).

Its mutant check passed too, and its DRC check had not finished at the
stop. Flat timing across
both levels passes all six runs (``runs/excerpts/rebuild_0456cd9_checks.txt``):
setup +5.0 ps at the slow corner in func and mbist
(``u_ingress.head_entry[128]`` into ``u_hazard.g_rows[16].rows[30]``), hold
+5.3 ps at the fast corner and +7.4 ps in shift, where release 1.1 read
+5.0, +1.1 and +7.4 ps.

The own checks, run one after another on the final netlists: memory paths
at both levels, ``check-sim`` (40 chains of 447 to 762 flops flushed, no
control output unknown), ``check-mbist``, ``check-mbist-fault``,
``check-mbist-macros`` (49 of 49 macros), ``check-floorplan-ste_way`` and
``check-macro-power-ste_way`` pass. ``check-floorplan-ste`` first failed on a
fault of its own new line (``$die getDX`` on an ``odb::Rect``, which has
``dx``), fixed in the commit that adds this record, and then passed,
with every band blocked across the die. ``check-m6-bands-ste`` fails as
above. ``check-macro-power-ste`` and the hand-off need the top's sign-off
run and were not run.

The layout is therefore not signed off on this run, and the bands across the
spine miss two other targets in it: the route faults, and the top's static
drop. The next steps are a scripted fault ECO on the routed database, room
for the spine's horizontal wiring (a wider spine, whose floorplan keeps the
bands, or a global route that counts the bands' loss so that it agrees with
the detailed route), and a spine grid that feeds the rails without M6 at
the bands' heights (wider or denser M5 and M7 straps over the spine, or M6
straps packed between the bands as the way does).

The static drop read again
--------------------------

The cause of the ``ir`` miss given above was a guess, and a reading of
sign-off's voltage map (``build/signoff/ste/ir/VSS.voltage.csv`` and
``VDD.voltage.csv`` of this run) disproves it. The drop is not spread over
the bands' heights: binned by 4.8 um of height over the spine, every bin but
the one that holds the hot spot stays under 7.1 mV (1.0%) on VSS, and the
worst point on VDD away from the SRAM's south edge reads 7.6 mV (1.09%). The one hot spot, 17.1 mV on VSS and 13.5 mV on
VDD, is the rows at y = 205.74 and 206.01 um between x = 233 and 238 um,
along the south edge of the NAT bitmap SRAM (226.8 to 243.5 um by 207.36
to 249.36 um), and the same rows along its north edge read up to 7.6 mV.
The floorplan's ``cut_rows`` keeps rows up to 1 um from the SRAM, while the
SRAM's power grid halo (``-halo {2 2 2 2}`` in ``flow/pdn_ste.tcl``) kept
the core grid's vias out of 2 um around it; in the final DEF the M2 rails at
y = 205.47 to 206.28 um have their V2 vias only at the M5 straps at x =
224.04 and 245.64 um, outside the halo, so the cells in the middle of those
four rows were fed from up to 11 um away along a rail 18 nm wide. The bands
did not cause the miss. Commit ``4feada5`` sets the SRAM grid's halo to
0.5 um, inside the row cut, and its rebuilt grid has V2 vias at all five M5
straps on every rail up to 206.28 um below the SRAM and from 250.56 um above
it. The figures of the run above stand as they were read.
