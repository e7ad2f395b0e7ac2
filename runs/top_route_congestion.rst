Top global route congestion
===========================

The top's global routes on M2 to M6 and on M2 to M7 (``top_route_m6``,
``top_route_m7``) were stopped with overflow left, before any overflow
figure was printed. To read the congestion, the M2 to M7 run's database
(after the clock tree, 40 um spine, earlier RTL) was routed again with
congestion allowed and five extra iterations, with the flow's own layer
settings (25% kept back on M2 to M5, none on M6 and M7). It took 13.6 minutes
at four threads. The tool's own summary (``runs/excerpts/top_route_congestion_probe.txt``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              751130        171250           22.80%             2 /  1 / 19
  M3              948917        308056           32.46%             1 /  1 / 97
  M4              723857        110963           15.33%             2 /  0 / 21
  M5              706884        193836           27.42%             0 /  2 / 118
  M6              675566         54400            8.05%             2 /  0 / 11
  M7              685282        116088           16.94%             0 /  1 / 13
  Total          4491636        954593           21.25%             7 /  5 / 279

Usage is low on the whole die; the overflow is local. The congestion report
lists 178 global-route cells over capacity, each by one or two tracks:

* 133 of them lie in the spine between y = 142 and 165 um, across its whole
  width, with vertical demand one or two over a capacity of 19 to 31. This is
  the level of the way pins, where the plan puts hazard, issue and collect,
  and where the command and return buses of all four ways meet.
* 36 lie at the south end of the spine's west edge (x = 207 to 208 um,
  y = 0 to 14 um), horizontal, where the request and response buses leave the
  south I/O strip for the spine.
* 45 are cells of zero capacity on the ways' spine edges, each crossed by one
  net that reaches a way pin there (for example ``ret_valid_vec[20]`` and
  ``bist_fail_addr[17]``). The global-route cell straddles the edge of the
  way's abstract. These were not read further.

Fix carried into the next run: the spine is widened from the planned 40 um to
48 um (``TOP_SPINE_WIDTH``), which gives the middle of the spine a fifth more
vertical tracks, about 100 where one or two were missing per cell. The zero
capacity cells at the way edges are not addressed by this change; whether
they clear is read from the next global route.
