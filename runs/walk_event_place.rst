The walk's own event place (run walk_event_place)
=================================================

A walk that meets a victim of the running sweep must remove it with a
``BULK`` event and use its slot (doc/interface.rst, Displacement). Up to
``c28323b`` the walk reserved one of the 7 shared event places in the one
cycle the victim's ``SCAN`` came back, and without a free place the insert
answered ``FULL`` with the table unchanged. Since scan steps share the places
fairly with deletes (``e161499``), a sweep step that falls behind its
schedule takes its six places as soon as they come back and the first delete
after it the seventh, so while a sweep removes sessions that cycle rarely had
a place. The insert was refused although the table had room for it.

The fix (``6e711ca``) gives the walk an eighth place of its own. Its event
carries a tag bit through the FIFO, so its transfer frees the walk's place
and not a shared one. While a sweep runs the walk takes its next insert only
once that place is free, so it never waits for a place while it holds locks,
and the victim is always removed. Steps and deletes share their 7 places as
before. With ``evt_ready`` high the place is back a few cycles after the
removal; with a stalled consumer an insert that needs a walk waits for it.
The eighth place costs 134 flops (1,008 in ``ste_event`` after synthesis in
run ``top_r18``, against 874 worked out for 7 places).

The bench
---------

``test=bulk`` gained twelve rounds in which four rows, one per way, are full
of sessions that a running bulk delete matches, while inserts with those
rows come as every 100th request of a stream on every cycle (``899b010``).
Two older parts of the run had been written for the ``FULL`` answer: they
waited for insert answers while events were held in a sweep whose victims
the walks meet, and ran into the watchdog on the repaired RTL. Both now wait
fixed times while events are held, then release the consumer, and require
``OK`` (``e8feaf1``).

==================================================  ===================  ===================
Check, seed 1                                       ``c28323b``          ``3dc2729``
==================================================  ===================  ===================
Walks meeting sweep victims, ``FULL`` answers       8 of 48              0 of 48
Walks while events are held, rounds failing         3 of 6               0 of 6
Walks behind a sweep, inserts answered ``FULL``     5 of 6               0 of 6
Sustained rate, ``test=workload``                   805 per 1,000        805 per 1,000
Lookup latency                                      12 edges             12 edges
Deletes in 300 cycles beside steps / beside sweep   at least 24 / 13     at least 24 / 13
Sweep beside deletes at ``SWEEP_INTERVAL`` 16       16,416 cycles        16,406 cycles
==================================================  ===================  ===================

The ``c28323b`` column of the three walk checks comes from the new tests run
on that commit's RTL; the others are from run ``rebuild_0456cd9``. The new
column is a debug build (``-O0``) of the bench with all 12 runs passing; the
new rounds also pass at seeds 2 and 3. ``make bench`` with the makefile's own
build passed all 12 runs on ``e8feaf1``, whose RTL differs from ``3dc2729``
only in the head register below (bulk 8.1 s, all runs 17 s).

The pipeline model follows the RTL, and its fault 6, a walk that starts while
its place is taken, is caught once a start state may hold an earlier sweep's
event in that place. ``tests/unit/ste_fifo_tb.sv`` drives the walk's pushes;
with the walk's place freed by any transfer it fails with 5,415 errors.

Sign-off's function checks on the top's sources of ``3dc2729``
(``signoff run signoff/ste.toml --only lock,design,bench,mutants,coverage``)
pass: the bench's 15 runs, coverage 99.6% of lines and 99.4% of branches,
and mutants 30 of 30 and 16 of 20 in control logic (85% and 70% needed). The
control draw has one survivor more than before, 105, the ``WALK_WAIT_READ``
arm of the walk's state machine taken in every state in the logic of
``free_way``. Applied by hand it passes every bench run, and by reading it
changes nothing, since the walk's victim ``READ`` only returns while the walk
waits for it in that state (doc/checks.rst, Surviving mutants).

What it cost at layout
----------------------

The first global route of the top with the new FIFO (run ``top_r18``) read
-30.3 ps and -2,139.7 ps of total slack, all on ``evt_ready`` into
``u_event.head_data``, against -21.3 and -161.1 ps in ``top_r17``::

  480.0  956.9 ^ input external delay
   51.4 1008.3 ^ evt_ready (in)
  ...           AND2x4, NOR2x2, five buffers of the select tree
   27.3 1221.9 v _61301_/Y (OR3x1_ASAP7_75t_SL)
   36.8 1258.8 v _61302_/Y (OA211x2_ASAP7_75t_SL)
   14.0 1272.7 ^ _61303_/Y (AOI21x1_ASAP7_75t_SL)

Every cell on the path was already SLVT, so no Vt swap could recover it.
Synthesis had kept the head's two loads apart, so the late transfer met three
gates after its select tree on every bit. The head now loads one word, the
push or the oldest body entry chosen by ``body_empty``, and ``evt_ready`` only
enables the load (``3dc2729``); the top was laid out again from synthesis as
run ``top_r19``.
