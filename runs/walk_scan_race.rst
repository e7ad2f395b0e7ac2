A walk's victim missed the sweep check when its READ waited for a grant
======================================================================

During a bulk delete, a displacement walk first sends a SCAN of its victim's
row, then the victim's READ. The SCAN's return tells the walk whether the
victim matches the running sweep, in which case the victim leaves with a
BULK event instead of moving. ``ste_displace`` took that return only in
``WALK_WAIT_READ``, the state after the READ is granted. When refresh writes
of earlier lookups hold the READ back for eight cycles or more, the SCAN
comes back while the walk is still in ``WALK_READ_VICTIM``, and the check
was lost. The victim was then moved, and if its new row had already been
swept it stayed in the table with no event, against the interface's rule
that a displaced session matching a bulk delete leaves with a BULK event.

The case was found while writing bench tests for the mutants that the top's
sign-off run on the sources reported as surviving. It needs a sweep running
through the walks' rows, a queue of stale lookups behind each walking insert
and a table nearly full there, which no earlier test built.

Fix
---

``scan_return`` now holds in ``WALK_READ_VICTIM`` as well as in
``WALK_WAIT_READ``, and both states record the victim's match, block and
generation from it. The SCAN is always granted ahead of the READ, so its
return can come in no other state.

Test
----

``walks_into_swept_rows`` in ``test_bulk`` fills rows 200 to 239 with
sessions that match a bulk delete, starts the sweep, and runs 120 walks
into those rows, each followed by eight lookups of stale sessions at a
varying gap. It checks every session and event against the model and the
occupancy at the end.

====================================  ===================================
RTL                                   ``make bench-bulk`` (seed 1)
====================================  ===================================
before (commit ``497e534``)           fails: ``OCCUPANCY 327, expected
                                      319 to 319``, and 8 sessions "left
                                      the table with no event"
after                                 passes (also seeds 2 and 3)
====================================  ===================================

``make lint``, ``make unit`` and ``make bench`` pass on the new RTL. The
change is in the top's ``ste_displace``; the way is untouched.
