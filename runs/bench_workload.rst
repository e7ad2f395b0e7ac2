Workload run: sustained rate and lookup latency
===============================================

The bench's ``test=workload`` run offers one request per cycle with 85%
lookups, 7.5% inserts and 7.5% deletes over a random population, with
``rsp_ready`` and ``evt_ready`` high. It measures the rate over one whole
epoch of 2^17 cycles, from ``NOW`` 0 to 1, so the window holds one epoch
change with its burst of refreshes and the aging removals that follow. The
768 sessions looked up in that epoch put the same refresh load on the engine
as a full table of 6,144 sessions does in the default epoch of 2^20 cycles.

Lines from the run (seed 1, ``BANKS`` = 6, at the commit that adds this
record)::

  FIGURE lookup_latency 12
  # 106321 requests and 8088 events in the window
  FIGURE sustained_permille 811

=============================================  ===========  ===========
Figure                                         Limit        Measured
=============================================  ===========  ===========
Lookup latency, idle engine                    13 edges     12 edges
Requests accepted per 1,000 cycles             750          811
=============================================  ===========  ===========

An earlier form of the run measured 6,000 cycles placed after an epoch change
and left out the refresh burst. With the response FIFO and its credits at 16
it read 765, and 826 to 830 after the walk rework. The whole-epoch window
with 12 credits reads 811, 815, 813, 810 and 812 on seeds 1 to 5. The 12 credits cover the 12-edge round trip at
the sustained rate, so the rate is set by issue slots, as the plan's budget
of 126 slots per 100 requests (0.79) predicts.
