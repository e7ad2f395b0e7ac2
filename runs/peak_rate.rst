Peak rate: 11 response places
=============================

The bench had no measure of the peak rate. Run ``basic`` now ends with
four bursts of 1,024 cycles after a restart and 64 sessions loaded, each on
its own row in every way, with ``rsp_ready`` and ``evt_ready`` high and a
lookup offered at every edge. It checks every response (status and result
word), prints ``FIGURE peak_permille``, and fails below 1000. Three more
bursts check the exact edges at which ``req_ready`` falls while aging steps,
a sweep and 16 refreshes take issue slots, against a model of the issue
slots, and print their own figures.

On the RTL as frozen the uncontended burst read 910::

  FIGURE peak_permille 910

``req_ready`` was low at burst edge 13 and every 11th edge after it, and at
each of those 92 edges ``response_free`` in ``ste_issue`` was low with no
internal command in flight. A request takes one of the ``RESPONSE_PLACES``
response places when it leaves E1 and gives it back 11 edges later, when its
response is transferred, so 10 places carried 10 requests in 11 cycles. The
plan had taken 0.91 a cycle as enough for the 0.79 of the throughput budget,
which it is, but the statement of work asks for one request per cycle at
peak.

``RESPONSE_PLACES`` is now 11: one more 96-bit entry in the response FIFO
and 96 more scan flops in the top, whose chains stay under 800. Run
``basic`` and the whole bench, seed 1:

==========================  ==============  ==============
Figure                      10 places       11 places
==========================  ==============  ==============
``peak_permille``           910             1000
``peak_aging_permille``     906             968
``peak_sweep_permille``     875             936
``peak_touch_permille``     907             984
``sustained_permille``      790             814
``lookup_latency``          12              12
==========================  ==============  ==============

The check was seen to fail on bad inputs once each, on a scratch copy of
the bench: with ``rsp_ready`` held low for four edges inside the burst it
printed ``peak rate 996 per 1000 cycles, below 1000: req_ready low at burst
edges 502 503 504 505`` and BENCH FAIL, and with ``SCAN_INTERVAL`` written
as 31 where the check expects 32 the aging check named the edges that
differ. On the 10-place RTL the committed bench fails run ``basic`` on the
peak check.

The bursts do not measure the slot costs of steps that remove or rewrite
sessions, or of inserts, deletes and walks; doc/interface.rst gives those
from the RTL. The aging check takes its phase from the first step it sees,
and the sweep check relies on the scanner being near row 10 when the burst
starts, so a change there makes the check fail rather than pass.
