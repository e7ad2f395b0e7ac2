Scan steps beside a stream of deletes (run scan_delete_sharing)
==============================================================

A scan step reserves ``BANKS`` = 6 of the 7 event places at once, and a
delete one. In release 1.1 a step waiting with a delete at E2 asked for all
7 places free, while the delete asked for one and took it at issue. Each
delete holds its place for about 12 cycles, until its event has left, so
deletes at one every other cycle kept six or more places taken and the step
never found the places it waited for. Nothing made the deletes give way to a
step that was due, and the step's interval was counted from its start, so
every late step pushed the ones after it back as well.

The fix, in ``rtl/ste_issue.sv`` and ``rtl/ste_scan.sv``:

- Steps come due on a fixed schedule, every ``SCAN_INTERVAL`` (or
  ``SWEEP_INTERVAL``) cycles counted from the last due time. A step still
  waiting when the next one comes due stands for both.
- While a step is due, a delete issues only if it leaves the step its six
  places.
- The first delete after each step may take the one place the step leaves
  it, since a step that issues while such a delete waits needs all 7 places.
  Steps at a short interval therefore let one delete through each.

The walk's place for a bulk victim is unchanged. It is taken in the cycle
the victim's ``SCAN`` returns, ahead of steps and deletes, and never waits.

The bench
---------

The ``aging`` run now includes an aging pass beside a delete stream (5,000
sessions, ``TIMEOUT`` 0, ``SCAN_INTERVAL`` 32, a ``DELETE`` in every second
request, kept off the rows near the scanner), and the delete pace beside
steps at ``SCAN_INTERVAL`` 1 and beside a sweep at ``SWEEP_INTERVAL`` 4. The
``bulk`` run includes a sweep at ``SWEEP_INTERVAL`` 16 beside a ``DELETE`` in
every second request. On the release 1.1 RTL, built from ``git show`` of its
files in a scratch folder with the same bench:

::

  # aging beside deletes: 39 AGED events in the first 10000 cycles of the stream (312 steps due), 456 AGED and 2462 deletes answered OK in 32756 cycles
  ERROR cycle 114861: aging beside deletes: 2035 of 5000 aged sessions still stored 33056 cycles after SCAN_INTERVAL 32 was written, one pass of 1024 steps and 288 cycles of allowance
  FIGURE scan_delete_fewest 115
  FIGURE sweep_delete_fewest 119
  ERROR cycle 364367: sweep beside deletes: SWEEP_INTERVAL 16 sweep still running 33299 cycles after its BULK_DELETE, above 1024 steps and 256 cycles of allowance

With the fix (``make bench``, all 12 runs pass in 9.9 s):

::

  # aging beside deletes: 1391 AGED events in the first 10000 cycles of the stream (312 steps due), 3212 AGED and 1738 deletes answered OK in 32756 cycles
  # aging beside deletes: 0 of 5000 sessions aged at TIMEOUT 0 still stored 33056 cycles after SCAN_INTERVAL 32 was written, last AGED event at 32723
  # deletes beside aging steps at SCAN_INTERVAL 1: 244 answered in 3000 cycles, at least 24 in every 300
  # deletes beside a sweep at SWEEP_INTERVAL 4: 145 answered in 3000 cycles, at least 13 in every 300
  # sweep beside deletes: 742 deletes answered OK and 282 BULK events, sweep seen done 16416 cycles after the BULK_DELETE (limit 16640)
  FIGURE sustained_permille 805
  FIGURE lookup_latency 12

The price is in the deletes. Beside a sweep at the reset ``SWEEP_INTERVAL``
deletes go at one per step, 13 to 15 in every 300 cycles against about 119
before, and the sustained rate of ``test=workload`` is 805 per 1,000 cycles
against 814. The lookup latency stays at 12 edges (limit 13). The delete
pace check's floor of 10 in 300 cycles is close to the 13 measured.

Step starts and the rate at a given load
----------------------------------------

The bench cannot see when a step starts. ``runs/scan_delete_sharing/run.sh``
builds the bench with the probe of ``probe.patch``, which counts the cycles
each step waits from coming due, and runs two tests that exist only there.
``test=lead`` runs the aging stream for 10,000 cycles after 5,000 inserts,
``TIMEOUT`` 0 and ``SCAN_INTERVAL`` 32
(``mode`` 0: ``DELETE`` and absent-key ``LOOKUP`` alternating, 1: ``DELETE``
only, 2: as 0 at ``SCAN_INTERVAL`` 1). ``test=load`` stores a number of
sessions and then offers, on every cycle for 20,000 cycles, 85% lookups of
stored keys, 7.5% inserts of new keys and 7.5% deletes, at reset settings.
Output of the script on the RTL of commit ``e161499`` (3 seeds for the load
runs):

=====================  ======  ============  ===============  ========
Stream                 Steps   Steps late    Latest (cycles)  Deletes
=====================  ======  ============  ===============  ========
mode 0                 312     309           10               1,439
mode 1                 312     312           10               1,693
mode 2 (interval 1)    393     393           27               394
=====================  ======  ============  ===============  ========

==============  =============================  ================================
Sessions        Requests per 1,000 cycles      Latest step start (cycles late)
==============  =============================  ================================
4,096           807, 808, 811                  10
5,300           767, 769, 774                  10 to 47
5,400           742, 746, 766                  12 to 47
5,500           704, 714, 725                  18 to 140
5,600           651, 657, 678                  49 to 90
6,000           270, 325, 340                  98 to 330
==============  =============================  ================================

At 312 steps in 10,000 cycles the schedule keeps exactly to one step every
32 cycles, each starting at most 10 cycles after it came due. In mode 2 the
steps remove sessions, are due back to back and come every 25 cycles on
average, and each lets one delete through. Above about 5,300 stored sessions
most inserts must walk, the walk's locks hold steps back longer, and the
rate falls below 750 from about 5,400 sessions. The release 1.1 figures at
these loads were not measured with this script.

Not checked
-----------

The interface's bound of 16 cycles for a step's start under a delete stream
is the worst case reasoned from the place hold time (about 12 cycles) plus
margin; the probe saw at most 10 cycles, and the bench checks it only through
the aging pass's deadline. The probe reaches inside the design, so it is not
part of the bench or CI.
