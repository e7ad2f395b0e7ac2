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

The router's passes left 18,746, 14,405, 2,656 and then 282, 197, 169, 130,
121, 104 and 60 faults, most of them M6 shorts (98 of 130 after the seventh
pass), against a limit of 20 passes. When this record was written the
eleventh pass was running with 31 faults left, and the top had not reached
its ECO stage, so it has no sign-off on this run yet.
