Design review
=============

The plan was reviewed against the statement of work before design work
started, by working concrete cases through it. A second review added the
cases R1 to R6. Each row gives the failing case as found, its severity, the fix
now in the specification, and the test or run that covers it. Bench runs are
named by their plusargs (``test=displace``), ordering models by their file
under ``model/murphi``, and layout checks by their script.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lookup and a delete of one key back to back: the lookup's ``TOUCH``
       waited on the delete's lock while the delete's ``CLEAR`` was queued
       behind it, so the first epoch change stopped the engine.
     - serious
     - Completion commands (``WRITE``, ``CLEAR``, ``READ``, walk moves,
       ``TOUCH``) never check locks and issue first. ``TOUCH`` takes no lock
       and writes only where the key still matches.
     - ``ste_pipeline.m``; bench ``test=epoch``
   * - 2
     - A walk moved a victim into a free slot that a concurrent insert, whose
       rows it did not share, also saw and wrote, so the victim was lost.
     - serious
     - The walk locks each victim's rows in reserved entries before probing
       them, and treats a row held by anyone else as unusable.
     - ``ste_pipeline.m``; bench ``test=displace``
   * - 3
     - A bulk delete missed a matching session that a walk moved into a row
       the sweep had already passed.
     - serious
     - Generation bit in the key word, flipped at issue of the bulk delete.
       ``SCAN`` matches only the old generation, and a walk removes a
       matching old-generation victim with an event.
     - ``ste_pipeline.m``; bench ``test=bulk``
   * - 4
     - The return latency was given as both nine edges and E2 to E10.
     - minor
     - Eight edges, issued at E2 and collected at E10.
     - bench ``test=basic`` (passed in run ``clean_d7a4217``): its refresh
       burst checks the edge of every refresh's issue slot, nine slots after
       its lookup's issue, so a return at any other edge than E10 fails it.
       ``test=workload`` reads a lookup latency of 12 edges in run
       ``clean_d7a4217`` but checks it only against the limit of 13, and
       ``ste_pipeline.m`` models the round trip as a three-cycle pipe, so
       neither checks the eight edges.
   * - 5
     - A walk step blocked at E2 by another insert's lock held up that
       insert's ``WRITE`` queued behind it.
     - serious
     - Blocked starting commands wait in their own unit. A walk step never
       waits. An insert waiting for the walk keeps its locks.
     - ``ste_pipeline.m``; bench ``test=displace``
   * - 6
     - A four-step walk needs 16 lock entries, so with one more waiting
       insert the table ran out and the engine hung.
     - serious
     - 16 entries for requests and scan steps, and 4 reserved for the walk.
       A full request table stalls only write-class requests.
     - bench ``test=displace`` and ``test=bulk``
   * - 7
     - A hash-secret write took effect after later requests had been hashed,
       so a session was stored under the old secret and lost.
     - serious
     - The write waits at the ingress until nothing is in flight, takes
       effect at E1, and is refused unless the table is empty.
     - bench ``test=config``
   * - 8
     - With ``evt_ready`` low, a scan step's ``CLEAR`` issued with no place
       for its event, so a session left silently.
     - serious
     - A scan step covers one way-row and reserves ``BANKS`` event places
       before it issues, holding no lock while it waits.
     - ``ste_pipeline.m``; bench ``test=bulk``
   * - 9
     - Ports kept handshaking for a cycle after reset was sampled.
     - minor
     - ``req_ready``, ``rsp_valid`` and ``evt_valid`` are gated by the
       registered reset. A request taken at the edge where reset is first
       sampled is dropped.
     - bench ``test=reset``
   * - 10
     - The static drop budget added macro power on top of the macros' own
       Liberty power.
     - serious
     - No macro power is added. Bumps on a 40 um pitch per rail, each given as
       feed points under its pad.
     - ``signoff`` ir at both levels in run ``clean_d7a4217``: the way
       0.436% against its 0.5% share, the top 1.62% against 2.0%
   * - 11
     - Touches were missing from the throughput budget, and with an epoch of
       one sweep the rate fell to 0.64 requests per cycle.
     - serious
     - Epoch of 2^20 cycles, touches counted, lookups stall only on a lock
       that holds all four of their rows.
     - bench ``test=workload`` (``sustained_permille``) and ``test=aging``
   * - 12
     - The way's 53% utilization was sized on synthesized area.
     - minor
     - Utilization is measured on the placed way, and the outline is
       recomputed from the first placed run.
     - ``flow/check_floorplan.tcl`` on the placed way
   * - 13
     - Holding each insert's key and word at the top overfilled its scan
       chains.
     - minor
     - A ``PROBE`` return echoes the probed key and word.
     - ``flow/check_floorplan.tcl`` (chain lengths)

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one generation bit, a second bulk delete skipped sessions that
       survived the first, since survivors kept the old bit.
     - serious
     - During a sweep every surviving old-generation entry is rewritten with
       the new generation (``READ`` and ``WRITE_KEY`` under the row lock), and
       a walk writes moved survivors with the new generation.
     - ``ste_pipeline.m``; bench ``test=bulk`` (second bulk delete)
   * - R2
     - A walk took as victim a session that a scan step was removing and
       wrote it back after its removal event.
     - serious
     - Rows held by others are neither destinations nor victim sources. The
       walk never waits, and answers ``FULL`` when no candidate is left.
     - ``ste_pipeline.m``; bench ``test=displace``
   * - R3
     - A walk that removes a bulk victim had no event place, so it either
       lost the event or waited with locks held.
     - serious
     - The walk has an event place of its own in the FIFO. While a sweep
       runs it takes an insert only once that place is free, so it never
       waits with locks held, and it always removes a matching victim and
       uses its slot.
     - ``ste_pipeline.m`` (fault 6); bench ``test=bulk`` (walks meeting sweep
       victims); unit ``ste_fifo_tb``
   * - R4
     - A lookup's refresh was lost when the session was moved, because the
       walk copied the stamp read before the ``TOUCH``.
     - minor
     - The walk reads each moved session again after its last search probe
       returns, so every earlier ``TOUCH`` is ahead of that read.
     - ``ste_pipeline.m``
   * - R5
     - A single-key delete left no event, though deleted sessions must leave
       on the event channel.
     - serious
     - A delete reserves an event place at issue and emits a ``DELETED``
       event on a hit.
     - bench ``test=basic``
   * - R6
     - Inserts waiting for the walk could need more storage than the top's
       scan chains hold.
     - minor
     - At most four inserts between issue and final write; a fifth stalls at
       E2 before it locks. The walk holds one insert, and waiting inserts
       probe their own locked rows again instead of being stored.
     - ``flow/check_floorplan.tcl`` and the scan flush of ``check-sim``
       (40 chains of 447 to 762 flops against 800 in run
       ``clean_d7a4217``); bench ``test=displace``

Review of the timing-margin plan
--------------------------------

A third review read the plan for a release that raises the timing margins on
one way model. That release is deferred, so its fixes are not built and the
runs that would cover findings 14 to 17 have not been made. Finding 18 is
about how a release is recorded, and the release procedure follows it in
part, as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The flow times both corners in one session, so its port-budget
       reference read 37 ps later than sign-off's at global route and 13 ps
       later on final wires, and ``flow/mode_timing.tcl`` reads the SDC
       before parasitics, with the flow's own SPEF and no typical corner.
     - serious
     - The flow's timing reports time one corner a session, read the SDC
       after the parasitics and, at the end, read sign-off's SPEF at every
       corner.
     - not covered: deferred with the timing-margin release
   * - 15
     - A Vt-only ECO cannot bring slew 20 ps under the limit. The ECO left
       25 pins over 300 ps whose drivers were at the fastest Vt or were
       ports, and a net read under 320 ps at global route came out at 326 ps
       routed.
     - serious
     - Slew target 10 ps under 320 ps, repaired at global route to a tighter
       target and read on the routed database before the ECO.
     - not covered: deferred with the timing-margin release
   * - 16
     - Margins of +15 ps setup and +5 ps flat hold need a new way layout and
       every top stage from placement again, so top results from before the
       way closes are void.
     - serious
     - The way closes first at its own targets, its views are frozen, and
       the top starts from them.
     - not covered: deferred with the timing-margin release
   * - 17
     - Sign-off picks the port-budget reference itself, per corner, so moving
       that register's clock branch moves the reference too.
     - serious
     - Port paths are worked on the capture registers' clock latency, within
       the port-skew limit read on routed wires with 10 ps in hand.
     - not covered: deferred with the timing-margin release
   * - 18
     - ``make signoff`` records with ``--record``, which rewrites
       ``runs/signoff.csv`` once figures move, so the hand-off manifest reads
       a dirty tree and the release commit differs from the built commit in
       a file sign-off reads.
     - serious
     - The recorded figures are committed first, and ``signoff run
       --release`` and the hand-off then run from a fresh clone of that
       commit on the same build.
     - followed for the way in runs ``rebuild_0456cd9`` and ``top_r20``:
       the figures were committed in ``3dfa76b`` and ``15a7018``, and
       ``signoff run --release`` ran from a fresh clone of each on the same
       build (SIGNOFF PASS, record 24 of 24 and 26 of 26); not yet for the
       top, which is not signed off on today's RTL
